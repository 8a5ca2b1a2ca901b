# Layout after placement, GDS and our own checks, after flow/flow.mk
# CTS_ARGS, the tree builder's skew bound, comes from tools/tools.mk.

KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
HANDOFF_DIR := $(OUTLINE_BUILD)/handoff
FLOW_REPORTS := $(FLOW_BUILD)/reports
ROUTE_ENV := $(FLOW_ENV) HANDOFF_DIR=$(HANDOFF_DIR) CTS_ARGS="$(CTS_ARGS)" ROUTER_HOOKS=$(ROUTER_HOOKS)
ROUTE_COMMON := $(FLOW_COMMON) flow/slack.tcl $(ROUTER_HOOKS) $(TECH_DIR)/decap.tsv
CORNER_COMMON := flow/corner.tcl flow/settings.tcl flow/outline_$(LAYOUT_OUTLINE).tcl flow/tech_files.tcl $(TECH_DIR)/kit.tcl
CORNERS := slow fast
STAGE_TIME := /usr/bin/time -f "Runtime: %e s wall, %M kB peak"
MODES := func shift

# Hand-off views, clock and path reports and sign-off read the released layout in
# LAYOUT_BUILD.
LAYOUT_REPORTS := $(LAYOUT_BUILD)/reports
LAYOUT_ENV := $(ROUTE_ENV) FLOW_BUILD=$(LAYOUT_BUILD)

# Stage, script, previous stage
ROUTE_STAGES := \
	12_cts:clock_tree:11_placed \
	13_grt:global_route:12_cts \
	14_drt:detail_route:13_grt \
	15_antenna:antenna_eco:14_drt \
	final:finish:15_antenna

define route_stage
$(LAYOUT_STAMPS)/flow_$(1).sha256: FORCE $(TECH_DIR)/kit.tcl
	$$(call content_stamp,flow/$(2).tcl $(ROUTE_COMMON),$(CTS_ARGS))

$(FLOW_BUILD)/$(1).odb: $(LAYOUT_STAMPS)/flow_$(1).sha256 $(FLOW_BUILD)/$(3).odb
	@mkdir -p $(FLOW_BUILD)/logs
	$(ROUTE_ENV) $(STAGE_TIME) $(PNR) -exit flow/$(2).tcl > $(FLOW_BUILD)/logs/$(1).log 2>&1 \
		|| { tail -20 $(FLOW_BUILD)/logs/$(1).log; exit 1; }
	@grep -h "^Runtime\|^Clock tree:\|^After repair\|^Global route:\|^After antenna\|^Total  \|$(ROUTER_TIGHTEST_LINE)\|^Router violations\|^Antenna violations\|^Global route overflow\|^Before antenna ECO\|^Antenna ECO" \
		$(FLOW_BUILD)/logs/$(1).log || true
endef

$(foreach stage,$(ROUTE_STAGES),$(eval $(call route_stage,$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))),$(word 3,$(subst :, ,$(stage))))))

# Decap capacitance by cell, simulated from the kit's netlists
DECAP_INPUTS := flow/tech/decap_cap.py $(KIT_CELLS)/spice/sky130_fd_sc_hd.spice $(KIT)/libs.tech/combined/sky130.lib.spice

$(STAMPS)/decap.sha256: FORCE
	$(call content_stamp,$(DECAP_INPUTS),PDK_ROOT=$(PDK_ROOT))

$(TECH_DIR)/decap.tsv: $(STAMPS)/decap.sha256
	@mkdir -p $(TECH_DIR)
	$(PYTHON) flow/tech/decap_cap.py --pdk-root $(PDK_ROOT) --out $@

$(foreach stage,$(ROUTE_STAGES),$(LAYOUT_STAMPS)/flow_$(word 1,$(subst :, ,$(stage))).sha256): $(TECH_DIR)/decap.tsv

# Antenna check on a routed stage's DEF, in OpenROAD
ANTENNA_CHECK_FILES := flow/antenna_check.tcl flow/settings.tcl flow/outline_$(LAYOUT_OUTLINE).tcl flow/tech_files.tcl $(TECH_DIR)/kit.tcl

$(LAYOUT_STAMPS)/flow_antenna_check.sha256: FORCE $(TECH_DIR)/kit.tcl
	$(call content_stamp,$(ANTENNA_CHECK_FILES),)

define antenna_check
	$(FLOW_ENV) STAGE=$(1) $(PNR) -exit flow/antenna_check.tcl > $(FLOW_BUILD)/logs/antenna_check_$(1).log 2>&1 \
		|| { tail -20 $(FLOW_BUILD)/logs/antenna_check_$(1).log; exit 1; }
	@grep -h "^Antenna check" $(FLOW_BUILD)/logs/antenna_check_$(1).log
endef

# The ECO works from the check of the detailed route, and its own result is checked again.
# Any gate pin still over the limit stops the flow.
$(FLOW_REPORTS)/antenna_14_drt.txt: $(LAYOUT_STAMPS)/flow_antenna_check.sha256 $(FLOW_BUILD)/14_drt.odb
	$(call antenna_check,14_drt)

$(FLOW_BUILD)/15_antenna.odb: $(FLOW_REPORTS)/antenna_14_drt.txt

$(FLOW_REPORTS)/antenna_15_antenna.txt: $(LAYOUT_STAMPS)/flow_antenna_check.sha256 $(FLOW_BUILD)/15_antenna.odb
	$(call antenna_check,15_antenna)
	@if [ -s $@ ]; then cat $@; echo "antenna violations remain after the ECO"; exit 1; fi

$(FLOW_BUILD)/final.odb: $(FLOW_REPORTS)/antenna_15_antenna.txt

# The final stage writes the DEF beside the database; the empty recipe makes make look at its date again.
$(FLOW_BUILD)/final.def: $(FLOW_BUILD)/final.odb ;

# GDS and picture of a routed layout
define final_views
$(1)/final.gds: flow/gds.py $(1)/final.def $(TECH_DIR)/kit.tcl
	$(KLAYOUT_PYTHON) flow/gds.py --def $(1)/final.def --tech $(TECH_DIR) --macro $(SRAM_MASTER) \
		--map $(KIT)/libs.tech/klayout/tech/$(notdir $(KIT)).map --out $$@

$(1)/final.png: flow/picture_final.tcl $(1)/final.def
	$(FLOW_ENV) FLOW_BUILD=$(1) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture_final.tcl \
		> $(1)/logs/picture_final.log 2>&1 || { tail -20 $(1)/logs/picture_final.log; exit 1; }
endef

$(foreach folder,$(sort $(FLOW_BUILD) $(LAYOUT_BUILD)),$(eval $(call final_views,$(folder))))

# Clock tree slew at each mode and corner
define clock_slew
$(LAYOUT_REPORTS)/clock_slew_$(1)_$(2).txt: flow/clock_slew.tcl $(HANDOFF_DIR)/rsc_$(2).spef $(CORNER_COMMON) $(SDC_ALL)
	@mkdir -p $(LAYOUT_REPORTS) $(LAYOUT_BUILD)/logs
	$(LAYOUT_ENV) MODE=$(1) CORNER=$(2) MODE_SDC=$(mode_sdc_$(1)) $(PNR) -exit flow/clock_slew.tcl \
		> $(LAYOUT_BUILD)/logs/clock_slew_$(1)_$(2).log 2>&1 || { tail -5 $(LAYOUT_BUILD)/logs/clock_slew_$(1)_$(2).log; exit 1; }
	@tail -1 $(LAYOUT_BUILD)/logs/clock_slew_$(1)_$(2).log
endef

$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(eval $(call clock_slew,$(mode),$(corner)))))

CLOCK_SLEW_REPORTS := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(LAYOUT_REPORTS)/clock_slew_$(mode)_$(corner).txt))

# Stage margins and correlation from placement to the final stage, against the hand-off
# parasitics of that final stage
$(FLOW_REPORTS)/stage_margins.txt: flow/stage_margins.py flow/stage_slack.tcl $(HANDOFF_DIR)/rsc_slow.spef \
		$(HANDOFF_DIR)/rsc_fast.spef $(addprefix $(FLOW_BUILD)/,11_placed.odb 12_cts.odb 13_grt.odb final.odb) \
		$(TECH_DIR)/margins.json
	$(ROUTE_ENV) $(PYTHON) flow/stage_margins.py --pnr "$(PNR)" --build $(FLOW_BUILD) --tech $(TECH_DIR) \
		--spef $(HANDOFF_DIR)/rsc_slow.spef --fast-spef $(HANDOFF_DIR)/rsc_fast.spef --report $@

.PHONY: cts groute route gds route-checks clock-slew
cts: $(FLOW_BUILD)/12_cts.odb
groute: $(FLOW_BUILD)/13_grt.odb
route: $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.png
gds: $(FLOW_BUILD)/final.gds
route-checks: $(FLOW_REPORTS)/stage_margins.txt $(CLOCK_SLEW_REPORTS)
clock-slew: $(CLOCK_SLEW_REPORTS)
