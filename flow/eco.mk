# Release 3.1: the metal-only ECO on release 3.0's routed layout, after flow/route.mk.
# FLOW_BUILD holds release 3.0's stages and LAYOUT_BUILD the ECO's layout.

ECO_STAMPS := $(OUTLINE_BUILD)/stamps

# Release 3.0's final DEF, as its release notes give it. The stage starts only from that
# layout, so that [frozen] compares with the released one and not with a changed rebuild.
BASE_DEF_SHA256 := 5c7badde7c8756fc426d63e471909ac0fa5d1b2842c0bf56194b09af57e6f29c

$(ECO_STAMPS)/eco.sha256: FORCE $(TECH_DIR)/kit.tcl $(TECH_DIR)/decap.tsv
	$(call content_stamp,flow/eco.tcl $(ROUTE_COMMON),)

# The stage stops on overflow, router or antenna violations and negative slack
$(LAYOUT_BUILD)/final.odb: $(ECO_STAMPS)/eco.sha256 $(FLOW_BUILD)/final.odb
	@mkdir -p $(LAYOUT_BUILD)/logs
	@echo "$(BASE_DEF_SHA256)  $(FLOW_BUILD)/final.def" | sha256sum --check --quiet \
		|| { echo "$(FLOW_BUILD)/final.def is not release 3.0's layout"; exit 1; }
	$(ROUTE_ENV) ECO_BUILD=$(LAYOUT_BUILD) $(STAGE_TIME) $(PNR) -exit flow/eco.tcl \
		> $(LAYOUT_BUILD)/logs/eco.log 2>&1 || { tail -20 $(LAYOUT_BUILD)/logs/eco.log; exit 1; }
	@grep -h "^Runtime\|^ECO\|^Before ECO\|^After ECO\|^Global route overflow\|^Touched nets\|^Router violations\|^Antenna violations" \
		$(LAYOUT_BUILD)/logs/eco.log

# Its GDS and picture follow flow/route.mk's rules
$(LAYOUT_BUILD)/final.def: $(LAYOUT_BUILD)/final.odb ;

.PHONY: eco
eco: $(LAYOUT_BUILD)/final.gds $(LAYOUT_BUILD)/final.png

# The changed cone: worst setup and hold through the moved pins at each corner, on
# release 3.0's layout and on the ECO's, each with its own hand-off parasitics
BASE_HANDOFF_DIR := $(STAGE_BUILD)/handoff
ECO_CHANGES := $(LAYOUT_REPORTS)/eco_changes.tsv
ECO_CONE_CORNERS := slow typical fast

$(ECO_CHANGES): $(LAYOUT_BUILD)/final.odb ;

define eco_cone
$(LAYOUT_REPORTS)/eco_cone_$(1)_$(2).tsv: flow/eco_cone.tcl $(ECO_CHANGES) $(3)/rsc_$(2).spef $(CORNER_COMMON) $(SDC_FUNC)
	$(ROUTE_ENV) FLOW_BUILD=$(4) HANDOFF_DIR=$(3) CORNER=$(2) MODE_SDC=$(SDC_FUNC) ECO_CHANGES=$(ECO_CHANGES) REPORT=$$@ \
		$(PNR) -exit flow/eco_cone.tcl > $(LAYOUT_BUILD)/logs/eco_cone_$(1)_$(2).log 2>&1 \
		|| { tail -5 $(LAYOUT_BUILD)/logs/eco_cone_$(1)_$(2).log; exit 1; }
endef

$(foreach corner,$(ECO_CONE_CORNERS),$(eval $(call eco_cone,before,$(corner),$(BASE_HANDOFF_DIR),$(FLOW_BUILD))))
$(foreach corner,$(ECO_CONE_CORNERS),$(eval $(call eco_cone,after,$(corner),$(HANDOFF_DIR),$(LAYOUT_BUILD))))

$(LAYOUT_REPORTS)/eco_cone.txt: $(foreach side,before after,$(foreach corner,$(ECO_CONE_CORNERS),$(LAYOUT_REPORTS)/eco_cone_$(side)_$(corner).tsv))
	{ printf 'corner\tlayout\tpin\tsetup_ns\tsetup_from\tsetup_to\thold_ns\thold_from\thold_to\n'; \
	for corner in $(ECO_CONE_CORNERS); do for side in before after; do \
		sed "s/^/$$corner\t$$side\t/" $(LAYOUT_REPORTS)/eco_cone_$${side}_$$corner.tsv; done; done; } > $@
	@cut -f 1-4,7 $@ | column -t

.PHONY: eco-cone
eco-cone: $(LAYOUT_REPORTS)/eco_cone.txt

# The ECO layout's cells without signal wires, for the floorplan and scan checks
$(LAYOUT_BUILD)/final_placed.def: flow/eco_placed_view.tcl $(LAYOUT_BUILD)/final.odb
	$(LAYOUT_ENV) $(PNR) -exit flow/eco_placed_view.tcl > $(LAYOUT_BUILD)/logs/eco_placed_view.log 2>&1 \
		|| { tail -5 $(LAYOUT_BUILD)/logs/eco_placed_view.log; exit 1; }

# Layers outside li1 to met4, every cell and instance with base layers, and the supply
# wiring, against release 3.0's GDS and DEF
$(LAYOUT_REPORTS)/eco_base_layers.txt: flow/eco_base_layers.py $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/final.def \
		$(LAYOUT_BUILD)/final.gds $(LAYOUT_BUILD)/final.def
	@mkdir -p $(LAYOUT_REPORTS)
	$(KLAYOUT_PYTHON) flow/eco_base_layers.py --start-gds $(FLOW_BUILD)/final.gds --eco-gds $(LAYOUT_BUILD)/final.gds \
		--start-def $(FLOW_BUILD)/final.def --eco-def $(LAYOUT_BUILD)/final.def --report $@.new \
		|| { tail -1 $@.new; exit 1; }
	@mv $@.new $@
	@grep -v "changed 0$$" $@

.PHONY: eco-base-layers
eco-base-layers: $(LAYOUT_REPORTS)/eco_base_layers.txt

# The ECO's area with the rerouted nets and the cells whose pins moved
$(LAYOUT_BUILD)/eco_area.png: flow/picture_eco.tcl $(LAYOUT_BUILD)/final.def
	$(LAYOUT_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init -exit flow/picture_eco.tcl \
		> $(LAYOUT_BUILD)/logs/picture_eco.log 2>&1 || { tail -20 $(LAYOUT_BUILD)/logs/picture_eco.log; exit 1; }

eco: $(LAYOUT_BUILD)/eco_area.png
