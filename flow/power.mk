# Power of the released layout at the workload's activity, and the static IR drop it gives,
# after tools/tools.mk and flow/handoff.mk, before flow/reports.mk

POWER_DIR ?= $(LAYOUT_BUILD)/power
POWER_LAYOUT ?= $(LAYOUT_BUILD)
POWER_NETLIST ?= $(SCAN_NETLIST)
POWER_SPEF_DIR ?= $(HANDOFF_DIR)
POWER_VCD := $(POWER_DIR)/workload.vcd
LIMITS := signoff/rsc.limits.toml

# Window of clk_pix cycles 20000 to 24999, inside the first frame at 2x, where two
# pixels leave every cycle and the input runs in bursts between lines
POWER_START_NS := 220000
POWER_LENGTH_NS := 55000
POWER_MIN_ANNOTATED_PCT := 95

# Gate-level workload on the final netlist, with the bench derived for the 11.0 ns clk_pix
# (the simulator's rule is in tools/tools.mk)
$(eval $(call power_workload,$(POWER_VCD),$(POWER_NETLIST),$(POWER_DIR),$(POWER_START_NS),$(POWER_LENGTH_NS)))

# Typical corner and functional mode; the limit and the SRAMs' power are the specification's
$(POWER_DIR)/power.txt: flow/power_estimate.tcl $(CORNER_COMMON) $(SDC_ALL) $(LIMITS) $(POWER_VCD) \
		$(POWER_LAYOUT)/final.odb $(POWER_SPEF_DIR)/rsc_typical.spef
	ir_limit=$$($(PYTHON) -c 'import tomllib; print(tomllib.load(open("$(LIMITS)", "rb"))["limits"]["ir_drop_pct"])') && \
	sram_mw=$$($(PYTHON) -c 'import tomllib; print(tomllib.load(open("$(LIMITS)", "rb"))["power"]["macro_mw"]["sky130_sram_2kbyte_1rw1r_32x512_8"])') && \
	$(LAYOUT_ENV) FLOW_BUILD=$(POWER_LAYOUT) HANDOFF_DIR=$(POWER_SPEF_DIR) POWER_DIR=$(POWER_DIR) MODE_SDC=$(SDC_FUNC) \
		POWER_VCD=$(POWER_VCD) POWER_SCOPE=rsc_ratio_tb/dut POWER_START_NS=$(POWER_START_NS) \
		POWER_LENGTH_NS=$(POWER_LENGTH_NS) POWER_MIN_ANNOTATED_PCT=$(POWER_MIN_ANNOTATED_PCT) \
		POWER_SRAM_MW=$$sram_mw IR_LIMIT_PCT=$$ir_limit \
		$(PNR) -exit flow/power_estimate.tcl > $(POWER_DIR)/power_estimate.log 2>&1 \
		|| { tail -20 $(POWER_DIR)/power_estimate.log; exit 1; }
	@grep -E "^(window|clk_pix|pins|Total|SRAMs|power for|IR drop|POWER)" $@

.PHONY: power-estimate
power-estimate: $(POWER_DIR)/power.txt
