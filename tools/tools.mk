# Synthesis with gatesyn; the router (laypnr), the simulator (poppy) and eqcheck are named here too

SYNTHESIS := gatesyn
ROUTER := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/rsc.v
SYNTH_STAMP := $(STAMPS)/$(notdir $(SYNTH_DIR)).sha256
SYNTH_INPUTS := $(RTL) $(SDC_ALL) tools/synth.tcl $(addprefix $(TECH_DIR)/,kit.tcl rc_max.tcl margins.tcl dont_use_synthesis.txt) \
	$(TECH_DIR)/sram/*.lib $(TECH_DIR)/sram/*.lef

$(SYNTH_STAMP): $(TECH_DIR)/kit.tcl FORCE
	$(call content_stamp,$(SYNTH_INPUTS),H_TAPS=$(H_TAPS) $(shell $(SYNTHESIS) --version))

$(SYNTH_NETLIST): $(SYNTH_STAMP)
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIS) tools/synth.tcl tech=$(TECH_DIR) out=$(SYNTH_DIR) sdc=$(SDC_FUNC) $(if $(H_TAPS),H_TAPS=$(H_TAPS)) \
		$(RTL) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/units.txt
