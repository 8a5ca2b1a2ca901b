# Synthesis with gatesyn; the router (laypnr), the simulator (poppy) and eqcheck are named here too

SYNTHESIS := gatesyn
ROUTER := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

# The tree builder spends skew on timing unless bounded
CTS_ARGS := -max_skew 0.3
PNR := $(ROUTER)
OPENROAD := openroad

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

# Equivalence of the placed netlist with the RTL
EQUIV_DIR := $(BUILD)/equiv
EQUIV_LIBS = $(KIT_CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(wildcard $(TECH_DIR)/sram/*.lib)

$(EQUIV_DIR)/placed.v: flow/write_netlist.tcl $(BUILD)/flow/11_placed.odb
	@mkdir -p $(EQUIV_DIR)
	STAGE=11_placed NETLIST=$@ FLOW_BUILD=$(BUILD)/flow TECH_DIR=$(TECH_DIR) $(ROUTER) -exit flow/write_netlist.tcl \
		> $(EQUIV_DIR)/write_netlist.log 2>&1 || { tail -5 $(EQUIV_DIR)/write_netlist.log; exit 1; }

.PHONY: equiv
equiv: $(EQUIV_DIR)/placed.v $(SYNTH_NETLIST)
	$(PYTHON) tools/equiv.py --netlist $< --rtl $(RTL) --libs $(EQUIV_LIBS) \
		--hints $(SYNTH_DIR)/stages --work $(EQUIV_DIR)/work
