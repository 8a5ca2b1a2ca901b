# Synthesis with gatesyn; the router (laypnr), the simulator (poppy) and eqcheck are named here too

SYNTHESIS := gatesyn
ROUTER := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

# The tree builder spends skew on timing unless bounded
CTS_ARGS := -max_skew 0.3
PNR := $(ROUTER)

# Commands of the router's own that the layout scripts call through procs
ROUTER_HOOKS := tools/router_hooks.tcl

# The router's log line that names a global route's tightest area
ROUTER_TIGHTEST_LINE := GRT-9011
OPENROAD := openroad

# Each RTL variant and grade has its own synthesis: release 4.0's in synth, the narrow
# derivative's in synth_narrow and release 6.0's, at the 10.0 ns grade, in synth_fast
SYNTH_DIR := $(BUILD)/synth$(VARIANT_SUFFIX)$(GRADE_SUFFIX)
SYNTH_NETLIST := $(SYNTH_DIR)/rsc.v
SYNTH_NETLISTS := $(BUILD)/synth/rsc.v $(BUILD)/synth_narrow/rsc.v $(BUILD)/synth_fast/rsc.v
synth_common = constraints/rsc_common.sdc $(1) $(SDC_SHIFT) tools/synth.tcl \
	$(addprefix $(TECH_DIR)/,kit.tcl rc_max.tcl margins.tcl dont_use_synthesis.txt)

# $(1) folder, $(2) sources, $(3) stamp name, $(4) define or empty, $(5) SRAM macro, $(6) functional SDC
define synthesis
$(STAMPS)/$(3).sha256: $(TECH_DIR)/kit.tcl FORCE
	$$(call content_stamp,$(2) $(call synth_common,$(6)) $(TECH_DIR)/sram/$(5)*,H_TAPS=$(H_TAPS) $(4) $$(shell $(SYNTHESIS) --version))

$(1)/rsc.v: $(STAMPS)/$(3).sha256
	rm -rf $(1)
	mkdir -p $(1)
	$(SYNTHESIS) tools/synth.tcl tech=$(TECH_DIR) out=$(1) sdc=$(6) macro=$(5) $(if $(4),define=$(4)) \
		$(if $(H_TAPS),H_TAPS=$(H_TAPS)) $(2) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(1)/synth.log
	@cat $(1)/units.txt
endef

$(eval $(call synthesis,$(BUILD)/synth,$(RTL),synth,,$(call macro_of,rsc),$(call sdc_func_of,)))
$(eval $(call synthesis,$(BUILD)/synth_narrow,$(RTL),synth_narrow,$(rtl_define_rsc_narrow),$(call macro_of,rsc_narrow),$(call sdc_func_of,)))
$(eval $(call synthesis,$(BUILD)/synth_fast,$(RTL),synth_fast,,$(call macro_of,rsc_fast),$(call sdc_func_of,_fast)))

# Equivalence of the placed netlist with the RTL
EQUIV_DIR := $(OUTLINE_BUILD)/equiv
EQUIV_LIBS = $(KIT_CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(wildcard $(TECH_DIR)/sram/$(SRAM_MASTER)_*.lib)

$(EQUIV_DIR)/placed.v: flow/write_netlist.tcl $(LAYOUT_BUILD)/11_placed.odb
	@mkdir -p $(EQUIV_DIR)
	OUTLINE=$(LAYOUT_OUTLINE) STAGE=11_placed NETLIST=$@ FLOW_BUILD=$(LAYOUT_BUILD) TECH_DIR=$(TECH_DIR) $(ROUTER) -exit flow/write_netlist.tcl \
		> $(EQUIV_DIR)/write_netlist.log 2>&1 || { tail -5 $(EQUIV_DIR)/write_netlist.log; exit 1; }

.PHONY: equiv
equiv: $(EQUIV_DIR)/placed.v $(SYNTH_NETLIST)
	$(PYTHON) tools/equiv.py --netlist $< --rtl $(RTL) --libs $(EQUIV_LIBS) $(if $(RTL_DEFINE),--define $(RTL_DEFINE)) \
		--hints $(SYNTH_DIR)/stages --work $(EQUIV_DIR)/work

# ---------------------------------------------------------------------------
# Latency, scan shift and four-state benches in the simulator
# Each run's log is in $(BENCH_DIR); a run passes only when the simulator exits 0
# and the log holds BENCH PASS and no BENCH FAIL.

BENCH_DIR := $(abspath $(BUILD))/benches$(VARIANT_SUFFIX)$(GRADE_SUFFIX)
LAYOUT_BENCH_DIR := $(abspath $(OUTLINE_BUILD))/benches
KIT_VERILOG := $(KIT_CELLS)/verilog
CELL_MODELS := -DFUNCTIONAL -DUNIT_DELAY= -v $(KIT_VERILOG)/primitives.v -v $(KIT_VERILOG)/sky130_fd_sc_hd.v
SRAM_MODEL := tb/sram_model.sv $(if $(RTL_DEFINE),tb/sram_1kbyte_model.sv)
SIM_RUN = $(SIMULATOR) sim $(CELL_MODELS) $(if $(RTL_DEFINE),-D$(RTL_DEFINE)) --seed 1

# Gate-level run that dumps every signal: $(1) top, $(2) dump file
gate_sim_vcd = $(SIM_RUN) -nospecify -vcd $(2) --top $(1)

# $(1) log, $(2) lines to show from it
define bench_verdict
	@grep -v "warning" $(1) | grep -E "$(2)" || true
	@grep -q "^BENCH PASS$$" $(1) && ! grep -q "BENCH FAIL" $(1) || { echo "$(1): no BENCH PASS"; exit 1; }
endef

LATENCY_VECTORS := tests/cases/latency_stream.hex tests/cases/latency_expect.hex

$(LATENCY_VECTORS) &: tests/gen_latency_cases.py tests/gen_cases.py model/rsc_model.py model/packets.py
	$(PYTHON) tests/gen_latency_cases.py

.PHONY: latency scan-sim xprop xprop-final reset-phase
# With the halftoner always ready, then with random ready stalls
latency: $(RTL) tb/rsc_latency_tb.sv $(SRAM_MODEL) $(LATENCY_VECTORS)
	@mkdir -p $(BENCH_DIR)
	$(SIM_RUN) tb/rsc_latency_tb.sv $(SRAM_MODEL) $(RTL) --top rsc_latency_tb > $(BENCH_DIR)/latency.log 2>&1 \
		|| { grep -v "warning" $(BENCH_DIR)/latency.log | tail -20; exit 1; }
	$(call bench_verdict,$(BENCH_DIR)/latency.log,^[0-9.]+x|path outputs|newest column|FIGURE|BENCH)
	$(SIM_RUN) tb/rsc_latency_tb.sv $(SRAM_MODEL) $(RTL) --top rsc_latency_tb +stalls \
		> $(BENCH_DIR)/latency_stalls.log 2>&1 || { grep -v "warning" $(BENCH_DIR)/latency_stalls.log | tail -20; exit 1; }
	$(call bench_verdict,$(BENCH_DIR)/latency_stalls.log,credit|newest column|FIGURE|BENCH)

# Scan shift on the released layout's netlist, with the chain lengths traced from it
SCAN_DIR := $(OUTLINE_BUILD)/scan_sim
SCAN_NETLIST ?= $(SCAN_DIR)/final.v

$(SCAN_DIR)/final.v: flow/write_netlist.tcl $(LAYOUT_BUILD)/final.odb
	@mkdir -p $(SCAN_DIR)
	OUTLINE=$(LAYOUT_OUTLINE) STAGE=final NETLIST=$@ FLOW_BUILD=$(LAYOUT_BUILD) TECH_DIR=$(TECH_DIR) $(ROUTER) -exit flow/write_netlist.tcl \
		> $(SCAN_DIR)/write_netlist.log 2>&1 || { tail -5 $(SCAN_DIR)/write_netlist.log; exit 1; }

scan-sim: flow/scan_chains.py $(SCAN_NETLIST) tb/rsc_scan_tb.sv $(SRAM_MODEL)
	@mkdir -p $(LAYOUT_BENCH_DIR)
	$(PYTHON) flow/scan_chains.py $(SCAN_NETLIST) --out $(LAYOUT_BENCH_DIR)/scan_chains.hex
	$(SIM_RUN) -nospecify tb/rsc_scan_tb.sv $(SRAM_MODEL) $(SCAN_NETLIST) --top rsc_scan_tb \
		+chains=$(LAYOUT_BENCH_DIR)/scan_chains.hex > $(LAYOUT_BENCH_DIR)/scan_sim.log 2>&1 \
		|| { grep -v "warning" $(LAYOUT_BENCH_DIR)/scan_sim.log | tail -30; exit 1; }
	$(call bench_verdict,$(LAYOUT_BENCH_DIR)/scan_sim.log,^chain|shifted|BENCH)

# Four-state start of the RTL and of its synthesized netlist, and of the released layout's
xprop: $(RTL) $(SYNTH_NETLIST) tb/rsc_xprop_tb.sv $(SRAM_MODEL) $(CASE_DIR)/sizes_stream.hex
	@mkdir -p $(BENCH_DIR)
	$(SIM_RUN) tb/rsc_xprop_tb.sv $(SRAM_MODEL) $(RTL) --top rsc_xprop_tb +cases=$(CASE_DIR)/ > $(BENCH_DIR)/xprop_rtl.log 2>&1 \
		|| { grep -v "warning" $(BENCH_DIR)/xprop_rtl.log | tail -30; exit 1; }
	$(call bench_verdict,$(BENCH_DIR)/xprop_rtl.log,taken|BENCH)
	$(SIM_RUN) -nospecify tb/rsc_xprop_tb.sv $(SRAM_MODEL) $(SYNTH_NETLIST) --top rsc_xprop_tb +cases=$(CASE_DIR)/ \
		> $(BENCH_DIR)/xprop_synth.log 2>&1 || { grep -v "warning" $(BENCH_DIR)/xprop_synth.log | tail -30; exit 1; }
	$(call bench_verdict,$(BENCH_DIR)/xprop_synth.log,taken|BENCH)

xprop-final: $(SCAN_NETLIST) tb/rsc_xprop_tb.sv $(SRAM_MODEL) $(CASE_DIR)/sizes_stream.hex
	@mkdir -p $(LAYOUT_BENCH_DIR)
	$(SIM_RUN) -nospecify tb/rsc_xprop_tb.sv $(SRAM_MODEL) $(SCAN_NETLIST) --top rsc_xprop_tb +cases=$(CASE_DIR)/ \
		> $(LAYOUT_BENCH_DIR)/xprop_final.log 2>&1 || { grep -v "warning" $(LAYOUT_BENCH_DIR)/xprop_final.log | tail -30; exit 1; }
	$(call bench_verdict,$(LAYOUT_BENCH_DIR)/xprop_final.log,taken|BENCH)

# Fabric resets that land on the flush of a pixel reset, with s_ready held to the flush
# timing rules at every clk_fab edge. Only with clk_pix slower than clk_fab can the pixel
# request's return set the s_ready edge, so it runs at 13.0 ns, at sign-off's 11.0 ns and
# at release 6.0's 10.0 ns.
# Registers start at zero, as in sign-off's bench runs, so that a register left unreset
# shows in the behaviour and not as an unknown; the four-state starts are the xprop runs'.
RESET_PHASE_PERIODS := 13.0 11.0 10.0

.PHONY: $(addprefix reset-phase-,$(RESET_PHASE_PERIODS))
reset-phase: $(addprefix reset-phase-,$(RESET_PHASE_PERIODS))

$(addprefix reset-phase-,$(RESET_PHASE_PERIODS)): reset-phase-%: $(RTL) tb/rsc_flush_model.sv tb/rsc_reset_bench.svh tb/rsc_reset_phase_tb.sv $(SRAM_MODEL)
	@mkdir -p $(BENCH_DIR)
	$(SIM_RUN) tb/rsc_flush_model.sv tb/rsc_reset_phase_tb.sv $(SRAM_MODEL) $(RTL) --top rsc_reset_phase_tb --x-initial 0 +pix_period_ns=$* \
		> $(BENCH_DIR)/reset_phase_$*.log 2>&1 || { grep -v "warning" $(BENCH_DIR)/reset_phase_$*.log | tail -20; exit 1; }
	$(call bench_verdict,$(BENCH_DIR)/reset_phase_$*.log,clk_pix|cases|BENCH)

# Each reset alone and both, swept over the phase of the clocks and the times of the reset
# pins at each period. The model's census at 200 phases of clk_pix picks the cases of the
# full sweep (make signoff), a census at 40 phases those of the short one (make ci).
RESET_SWEEP_full := +census_phases=200 +dut_stride=40
RESET_SWEEP_short := +census_phases=40 +dut_stride=400
RESET_SWEEPS := $(foreach depth,full short,$(addprefix reset-sweep-$(depth)-,$(RESET_PHASE_PERIODS)))

.PHONY: reset-sweep reset-sweep-short $(RESET_SWEEPS)
reset-sweep: $(filter reset-sweep-full-%,$(RESET_SWEEPS))
reset-sweep-short: $(filter reset-sweep-short-%,$(RESET_SWEEPS))

$(RESET_SWEEPS): reset-sweep-%: $(RTL) tb/rsc_flush_model.sv tb/rsc_reset_bench.svh tb/rsc_reset_sweep_tb.sv $(SRAM_MODEL) tests/cases/reset_pix_stream.hex
	@mkdir -p $(BENCH_DIR)
	$(SIM_RUN) tb/rsc_flush_model.sv tb/rsc_reset_sweep_tb.sv $(SRAM_MODEL) $(RTL) --top rsc_reset_sweep_tb --x-initial 0 \
		+pix_period_ns=$(lastword $(subst -, ,$*)) $(RESET_SWEEP_$(firstword $(subst -, ,$*))) \
		> $(BENCH_DIR)/reset_sweep_$*.log 2>&1 || { grep -v "warning" $(BENCH_DIR)/reset_sweep_$*.log | tail -20; exit 1; }
	$(call bench_verdict,$(BENCH_DIR)/reset_sweep_$*.log,clk_pix|census|window|most edges|BENCH)

# Clock gates of the line buffers and of both FIFOs, one bench per unit: writes and reads
# against a scoreboard across enable changes, resets, capture and shift. Each run's stimulus
# comes from +seed (1 unless given), in the simulator four-state and in Verilator two-state
# from random registers.
GATING_UNITS := linebuf input output
GATING_COMMON := tb/rsc_gating_tb.sv
GATING_VERILATOR_DIR := $(abspath $(BUILD))/gating_verilator$(VARIANT_SUFFIX)

.PHONY: gating gating-verilator $(addprefix gating-,$(GATING_UNITS))
gating: $(addprefix gating-,$(GATING_UNITS))

$(addprefix gating-,$(GATING_UNITS)): gating-%: $(RTL) $(GATING_COMMON) tb/rsc_gating_%_tb.sv $(SRAM_MODEL)
	@mkdir -p $(BENCH_DIR)
	$(SIM_RUN) $(GATING_COMMON) tb/rsc_gating_$*_tb.sv $(SRAM_MODEL) $(RTL) --top rsc_gating_$*_tb \
		> $(BENCH_DIR)/gating_$*.log 2>&1 || { grep -v "warning" $(BENCH_DIR)/gating_$*.log | tail -20; exit 1; }
	$(call bench_verdict,$(BENCH_DIR)/gating_$*.log,at least|BENCH)

# The same benches built by the simulator as Verilator builds them, where a gated register
# that took its ungated source's new value at the same edge would show as a lost word
gating-verilator: $(RTL) $(GATING_COMMON) $(foreach unit,$(GATING_UNITS),tb/rsc_gating_$(unit)_tb.sv) $(SRAM_MODEL)
	@mkdir -p $(BENCH_DIR)
	@for unit in $(GATING_UNITS); do \
		rm -rf $(GATING_VERILATOR_DIR)/$$unit; \
		$(SIMULATOR) verilate --poppy-as-verilator --binary --timing -j 3 --x-assign unique --x-initial unique -Wno-fatal \
			$(CELL_MODELS) $(GATING_COMMON) tb/rsc_gating_$${unit}_tb.sv $(SRAM_MODEL) $(RTL) \
			--top-module rsc_gating_$${unit}_tb -Mdir $(GATING_VERILATOR_DIR)/$$unit \
			> $(BENCH_DIR)/gating_verilator_$${unit}_build.log 2>&1 \
			|| { tail -20 $(BENCH_DIR)/gating_verilator_$${unit}_build.log; exit 1; }; \
		$(GATING_VERILATOR_DIR)/$$unit/Vrsc_gating_$${unit}_tb +verilator+rand+reset+2 +verilator+seed+1 \
			> $(BENCH_DIR)/gating_verilator_$$unit.log 2>&1 || { tail -20 $(BENCH_DIR)/gating_verilator_$$unit.log; exit 1; }; \
		grep -q "^BENCH PASS$$" $(BENCH_DIR)/gating_verilator_$$unit.log && ! grep -q "BENCH FAIL" $(BENCH_DIR)/gating_verilator_$$unit.log \
			|| { echo "$$unit: no BENCH PASS"; exit 1; }; \
		echo "$$unit: BENCH PASS"; \
	done

# The top-level bench's runs in the simulator, four-state, as signoff runs them in Verilator
BENCH_RUNS := workload reset_pix reset_fab reset_both config config_cut malformed sizes stalls unmatched \
	unmatched_tag

.PHONY: bench-sim
bench-sim: $(RTL) tb/rsc_tb.sv $(SRAM_MODEL) $(CASES)
	@mkdir -p $(BENCH_DIR)
	@for run in $(BENCH_RUNS); do \
		case " $(if $(RTL_DEFINE),$(NARROW_RUNS)) " in *" $$run "*) cases=+cases=$(CASE_DIR)/;; *) cases=;; esac; \
		$(SIM_RUN) tb/rsc_tb.sv $(SRAM_MODEL) $(RTL) --top rsc_tb +test=$$run $$cases +period_ns=13.0 \
			> $(BENCH_DIR)/bench_$$run.log 2>&1 || { grep -v "warning" $(BENCH_DIR)/bench_$$run.log | tail -20; exit 1; }; \
		grep -q "^BENCH PASS$$" $(BENCH_DIR)/bench_$$run.log && ! grep -q "BENCH FAIL" $(BENCH_DIR)/bench_$$run.log \
			|| { echo "$$run: no BENCH PASS"; exit 1; }; \
		echo "$$run: BENCH PASS"; \
	done

# The top-level bench at sign-off's clk_pix periods, 11.0 ns and release 6.0's 10.0 ns, is
# generated from tb/rsc_tb.sv and committed. ratio-bench-check makes each again and fails
# if one differs. bench-ratio holds the workload's line overhead at each scale, which
# sign-off's figure gives only as the worst of them, at each period of the RTL variant.
ratio_bench_11.0 := tb/rsc_ratio_tb.sv
ratio_bench_10.0 := tb/rsc_fast_tb.sv
RATIO_PERIODS := 11.0 10.0
VARIANT_PERIODS := 11.0 $(if $(RTL_DEFINE),,10.0)
RATIO_PERIOD_NS := $(PIXEL_PERIOD)
RATIO_BENCH := $(ratio_bench_$(RATIO_PERIOD_NS))

.PHONY: ratio-bench-check bench-ratio $(addprefix bench-ratio-,$(RATIO_PERIODS))
ratio-bench-check: tests/ratio_bench.py tb/rsc_tb.sv
	@mkdir -p $(BENCH_DIR)/ratio
	@for period in $(RATIO_PERIODS); do \
		case $$period in 11.0) bench=$(ratio_bench_11.0);; 10.0) bench=$(ratio_bench_10.0);; esac; \
		$(PYTHON) tests/ratio_bench.py generate --period-ns $$period --out $(BENCH_DIR)/ratio/remade_$$period.sv || exit 1; \
		cmp $(BENCH_DIR)/ratio/remade_$$period.sv $$bench && echo "$$bench: equal to the bench made again" \
			|| { diff $(BENCH_DIR)/ratio/remade_$$period.sv $$bench | head -20; echo "$$bench differs from the bench made again"; exit 1; }; \
	done

bench-ratio: $(addprefix bench-ratio-,$(VARIANT_PERIODS))

$(addprefix bench-ratio-,$(RATIO_PERIODS)): bench-ratio-%: ratio-bench-check $(RTL) $(SRAM_MODEL) $(CASES)
	@mkdir -p $(BENCH_DIR)
	@start=$$(date +%s); \
	$(SIM_RUN) $(ratio_bench_$*) $(SRAM_MODEL) $(RTL) --top rsc_ratio_tb +test=workload $(call cases_arg,workload) +period_ns=$* \
		> $(BENCH_DIR)/ratio_workload_$*.log 2>&1 || { grep -v "warning" $(BENCH_DIR)/ratio_workload_$*.log | tail -20; exit 1; }; \
	echo "workload at $* ns: simulated in $$(( $$(date +%s) - start )) s"
	$(PYTHON) tests/ratio_bench.py check --period-ns $* --rate $(BENCH_DIR)/ratio_workload_$*.log
