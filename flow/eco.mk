# Release 1.1: the metal-only ECO on release 1.0's routed layout, after flow/route.mk

$(STAMPS)/eco.sha256: FORCE $(TECH_DIR)/kit.tcl $(TECH_DIR)/decap.tsv
	$(call content_stamp,flow/eco.tcl $(ROUTE_COMMON),)

# The stage stops on any router or antenna violation and on overflow of the touched nets
$(LAYOUT_BUILD)/final.odb: $(STAMPS)/eco.sha256 $(FLOW_BUILD)/final.odb
	@mkdir -p $(LAYOUT_BUILD)/logs
	$(ROUTE_ENV) ECO_BUILD=$(LAYOUT_BUILD) $(STAGE_TIME) $(PNR) -exit flow/eco.tcl \
		> $(LAYOUT_BUILD)/logs/eco.log 2>&1 || { tail -20 $(LAYOUT_BUILD)/logs/eco.log; exit 1; }
	@grep -h "^Runtime\|^ECO\|^Before ECO\|^After ECO\|^Global route overflow\|^Touched nets\|^Router violations\|^Antenna violations" $(LAYOUT_BUILD)/logs/eco.log

$(LAYOUT_BUILD)/final.def: $(LAYOUT_BUILD)/final.odb ;

# Picture of the ECO layout with the nets that it routed again
$(LAYOUT_BUILD)/final.png: flow/picture_eco.tcl $(LAYOUT_BUILD)/final.def
	$(FLOW_ENV) ECO_BUILD=$(LAYOUT_BUILD) QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init \
		-exit flow/picture_eco.tcl > $(LAYOUT_BUILD)/logs/picture_eco.log 2>&1 \
		|| { tail -20 $(LAYOUT_BUILD)/logs/picture_eco.log; exit 1; }

.PHONY: eco
eco: $(LAYOUT_BUILD)/final.gds $(LAYOUT_BUILD)/final.png
