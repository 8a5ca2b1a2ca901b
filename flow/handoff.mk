# Hand-off views of the released layout, after flow/route.mk, which names HANDOFF_DIR and LAYOUT_BUILD

HANDOFF_WORK := $(LAYOUT_BUILD)/handoff
HANDOFF_COMMON := flow/handoff.tcl $(CORNER_COMMON)

# Corner, and the kit's name for it
HANDOFF_CORNERS := slow:ss_100C_1v60 typical:tt_025C_1v80 fast:ff_n40C_1v95
corner_of = $(word 1,$(subst :, ,$(1)))
kit_name_of = $(word 2,$(subst :, ,$(1)))
HANDOFF_CORNER_NAMES := $(foreach corner,$(HANDOFF_CORNERS),$(call corner_of,$(corner)))

TECH_VIEWS := cells.tsv layers.tcl rc_min.tcl rc_nom.tcl rc_max.tcl margins.tcl margins.json

HANDOFF_VIEWS := rsc.gds rsc.lef rsc.v rsc_pg.v \
	$(foreach corner,$(HANDOFF_CORNERS),rsc_$(call corner_of,$(corner)).spef) \
	$(foreach mode,$(MODES),sdc/rsc_$(mode).sdc \
		$(foreach corner,$(HANDOFF_CORNERS),lib/rsc_$(mode)_$(call kit_name_of,$(corner)).lib)) \
	$(addprefix tech/,$(TECH_VIEWS))

# Parasitics, one corner a session
$(HANDOFF_DIR)/rsc_%.spef: flow/extract.tcl $(LAYOUT_BUILD)/final.odb $(CORNER_COMMON)
	@mkdir -p $(HANDOFF_DIR) $(LAYOUT_BUILD)/logs
	$(LAYOUT_ENV) CORNER=$* $(PNR) -exit flow/extract.tcl > $(LAYOUT_BUILD)/logs/extract_$*.log 2>&1 \
		|| { tail -20 $(LAYOUT_BUILD)/logs/extract_$*.log; exit 1; }

# Abstract and netlists
$(HANDOFF_DIR)/rsc.lef $(HANDOFF_DIR)/rsc.v $(HANDOFF_DIR)/rsc_pg.v &: $(HANDOFF_COMMON) $(LAYOUT_BUILD)/final.odb
	@mkdir -p $(HANDOFF_DIR) $(LAYOUT_BUILD)/logs
	$(LAYOUT_ENV) VIEW=abstract $(PNR) -exit flow/handoff.tcl > $(LAYOUT_BUILD)/logs/handoff_abstract.log 2>&1 \
		|| { tail -20 $(LAYOUT_BUILD)/logs/handoff_abstract.log; exit 1; }

# Constraints of each mode, standalone, with the port budgets' clock arrivals resolved on this layout
$(HANDOFF_DIR)/sdc/rsc_%.sdc: $(HANDOFF_COMMON) $(SDC_ALL) $(HANDOFF_DIR)/rsc_slow.spef
	$(LAYOUT_ENV) VIEW=constraints MODE=$* MODE_SDC=$(mode_sdc_$*) $(PNR) -exit flow/handoff.tcl \
		> $(LAYOUT_BUILD)/logs/handoff_sdc_$*.log 2>&1 || { tail -20 $(LAYOUT_BUILD)/logs/handoff_sdc_$*.log; exit 1; }

# The same without port drivers, for the timing models
$(HANDOFF_WORK)/rsc_%_model.sdc: $(HANDOFF_DIR)/sdc/rsc_%.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell /d' $< > $@

# Timing models, one mode and one corner a session. With several corners loaded, the fast
# model would get the slow corner's clock-to-output.
define timing_model
$(HANDOFF_DIR)/lib/rsc_$(1)_$(3).lib: $(HANDOFF_COMMON) $(HANDOFF_DIR)/rsc_$(2).spef $(HANDOFF_WORK)/rsc_$(1)_model.sdc
	$(LAYOUT_ENV) VIEW=model CORNER=$(2) MODEL_SDC=$(HANDOFF_WORK)/rsc_$(1)_model.sdc LIBERTY=$$@ \
		$(PNR) -exit flow/handoff.tcl > $(LAYOUT_BUILD)/logs/handoff_$(1)_$(2).log 2>&1 \
		|| { tail -20 $(LAYOUT_BUILD)/logs/handoff_$(1)_$(2).log; exit 1; }
endef

$(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call timing_model,$(mode),$(call corner_of,$(corner)),$(call kit_name_of,$(corner))))))

# GDS and the technology set-up's files
$(HANDOFF_DIR)/rsc.gds: $(LAYOUT_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(addprefix $(TECH_DIR)/,$(TECH_VIEWS)): $(TECH_DIR)/kit.tcl ;

$(HANDOFF_DIR)/tech/%: $(TECH_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

# Manifest for the release notes
$(HANDOFF_DIR)/manifest.tsv: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))
	cd $(HANDOFF_DIR) && { printf 'view\tbytes\tsha256\n'; for view in $(HANDOFF_VIEWS); do \
		printf '%s\t%s\t%s\n' $$view $$(stat -c %s $$view) $$(sha256sum $$view | cut -c1-64); done; } > manifest.tsv

.PHONY: handoff
handoff: $(HANDOFF_DIR)/manifest.tsv

# Pins of the hand-off LEF. On the 46% outline the block drops in for releases 1.1 and 2.0,
# so its outline and every pin equal release 1.1's. Release 6.0 drops in for release 4.0
# there, so its pins are held to a table made from release 4.0's committed LEF. The compact
# outline's pins are held to release 3.0's generated table, and keep release 1.1's layers,
# sides, order and spacing.
RELEASE_1_1_PINS := flow/pins_release_1_1.tsv
RELEASE_4_0_LEF := handoff/rsc_lp/rsc.lef
pin_reference_rsc := $(RELEASE_1_1_PINS)
pin_reference_rsc_fast := $(OUTLINE_BUILD)/pins_release_4_0.tsv
PIN_REFERENCE := $(or $(pin_reference_$(LAYOUT_OUTLINE)),flow/pins_$(LAYOUT_OUTLINE).tsv)

$(OUTLINE_BUILD)/pins_release_4_0.tsv: flow/check_pins.py $(RELEASE_4_0_LEF)
	@mkdir -p $(@D)
	$(PYTHON) flow/check_pins.py table --lef $(RELEASE_4_0_LEF) --reference $@ --source "release 4.0's LEF on the 46% outline"

.PHONY: pins-check
pins-check: flow/check_pins.py $(HANDOFF_DIR)/rsc.lef $(PIN_REFERENCE) $(RELEASE_1_1_PINS)
	$(PYTHON) flow/check_pins.py check --lef $(HANDOFF_DIR)/rsc.lef --reference $(PIN_REFERENCE)
	$(PYTHON) flow/check_pins.py order --lef $(HANDOFF_DIR)/rsc.lef --reference $(RELEASE_1_1_PINS)


# Committed copies of the small views, which sign-off's rebuilt check compares with these
# Every level shares the technology set-up, which release 2.0's folder holds.
COMMITTED_DIR := handoff/$(OUTLINE)
COMMITTED_VIEWS := rsc.lef $(filter lib/% sdc/%,$(HANDOFF_VIEWS))

.PHONY: handoff-copies
handoff-copies: $(HANDOFF_DIR)/manifest.tsv
	for view in $(COMMITTED_VIEWS); do mkdir -p $(COMMITTED_DIR)/$$(dirname $$view); cp $(HANDOFF_DIR)/$$view $(COMMITTED_DIR)/$$view; done
