# Power estimates of the layout stages from the workload of the level's sign-off bench, after flow/route.mk
# tools/tools.mk gives the simulator's gate-level run with a dump of every signal (gate_sim_vcd).

POWER_STAGES := 11_placed 12_cts 13_grt final
POWER_SCALES := 1x 1_5x 2x 4x
POWER_RUNS := workload $(POWER_SCALES)
STAGE ?= 13_grt
SCALE ?= workload

# The specification's allowance for each SRAM, on top of its Liberty power, as sign-off adds it
SRAM_MW := 8.0

# The bench's instance of the design, as the dump names it, and a window of the dump in
# its own time steps (ps); empty reads the whole run
POWER_VCD_SCOPE := rsc_ratio_tb/dut
POWER_VCD_BEGIN ?=
POWER_VCD_END ?=

# The workload's frames of each scale alone
SCALE_CASES := $(foreach scale,$(POWER_SCALES),$(foreach kind,stream expect selects,tests/cases/workload_$(scale)_$(kind).hex))

$(SCALE_CASES) &: tests/gen_scale_cases.py tests/gen_cases.py model/rsc_model.py model/packets.py
	$(PYTHON) tests/gen_scale_cases.py

# The final layout lies in the level's own folder, the earlier stages in the stage folder
stage_folder = $(if $(filter final,$(1)),$(LAYOUT_BUILD),$(FLOW_BUILD))
power_folder = $(call stage_folder,$(1))/power
power_run = $(call power_folder,$(1))/run_$(1)_$(2)
# A level's own counterpart of a case where it has one, else the common case
power_case_name = workload$(if $(filter-out workload,$(1)),_$(1))
power_case = $(patsubst %_stream.hex,%,$(firstword $(wildcard $(CASE_DIR)/$(call power_case_name,$(1))_stream.hex) \
	tests/cases/$(call power_case_name,$(1))_stream.hex))

# Netlist of a stage, for its own simulation
define power_netlist
$(call power_folder,$(1))/$(1).v: flow/write_netlist.tcl $(call stage_folder,$(1))/$(1).odb
	@mkdir -p $$(@D)
	OUTLINE=$(LAYOUT_OUTLINE) STAGE=$(1) NETLIST=$$@ FLOW_BUILD=$(call stage_folder,$(1)) \
		TECH_DIR=$(TECH_DIR) $(PNR) -exit flow/write_netlist.tcl > $$(@D)/write_netlist_$(1).log 2>&1 \
		|| { tail -5 $$(@D)/write_netlist_$(1).log; exit 1; }
endef

# One run of a stage: the bench knows the workload run by name alone, so each run gets a
# case folder of its own with its case files under the workload's names. The dump is
# removed once it is read.
define power_estimate
$(call power_folder,$(1))/estimate_$(1)_$(2).txt: flow/power_estimate.tcl $(call power_folder,$(1))/$(1).v \
		$(addprefix $(call power_case,$(2))_,stream.hex expect.hex selects.hex) $(RATIO_BENCH) $(SRAM_MODEL) \
		$(if $(filter final,$(1)),$(HANDOFF_DIR)/rsc_typical.spef)
	rm -rf $(call power_run,$(1),$(2))
	mkdir -p $(call power_run,$(1),$(2))/cases
	for kind in stream expect selects; do cp $(call power_case,$(2))_$$$$kind.hex $(call power_run,$(1),$(2))/cases/workload_$$$$kind.hex; done
	cd $(call power_run,$(1),$(2)) && $$(call gate_sim_vcd,rsc_ratio_tb,dump.vcd) $$(abspath $(RATIO_BENCH) $(SRAM_MODEL) $(call power_folder,$(1))/$(1).v) \
		+test=workload +cases=cases/ +period_ns=$(RATIO_PERIOD_NS) > simulation.log 2>&1 \
		|| { grep -v "warning" simulation.log | tail -20; exit 1; }
	$$(call bench_verdict,$(call power_run,$(1),$(2))/simulation.log,FIGURE cycles|BENCH)
	$(ROUTE_ENV) FLOW_BUILD=$(call stage_folder,$(1)) STAGE=$(1) SRAM_MW=$(SRAM_MW) RUN_NAME=$(2) \
		VCD=$(call power_run,$(1),$(2))/dump.vcd VCD_SCOPE=$(POWER_VCD_SCOPE) \
		VCD_BEGIN=$(POWER_VCD_BEGIN) VCD_END=$(POWER_VCD_END) REPORT=$$@.new \
		INSTANCES=$$(basename $$@)_instances.tsv ACTIVITY=$$(basename $$@)_activity.tsv \
		$(PNR) -exit flow/power_estimate.tcl > $(call power_run,$(1),$(2))/estimate.log 2>&1 \
		|| { tail -5 $(call power_run,$(1),$(2))/estimate.log; exit 1; }
	rm -f $(call power_run,$(1),$(2))/dump.vcd
	mv $$@.new $$@
	@grep -h "^Pins annotated\|^Total power" $$@

$(call power_folder,$(1))/breakdown_$(1)_$(2)/summary.txt: flow/power_breakdown.py $(call power_folder,$(1))/estimate_$(1)_$(2).txt
	$(PYTHON) flow/power_breakdown.py run --instances $(call power_folder,$(1))/estimate_$(1)_$(2)_instances.tsv \
		--activity $(call power_folder,$(1))/estimate_$(1)_$(2)_activity.tsv --netlist $(call power_folder,$(1))/$(1).v \
		--tech $(TECH_DIR) --macro $(SRAM_MASTER) --sram-mw $(SRAM_MW) --out $$(@D) > /dev/null
endef

$(foreach stage,$(sort $(POWER_STAGES)),$(eval $(call power_netlist,$(stage))))
$(foreach stage,$(POWER_STAGES),$(foreach run,$(POWER_RUNS),$(eval $(call power_estimate,$(stage),$(run)))))

# Tables of a sign-off run of this level, whose final layout gives the netlist
POWER_SIGNOFF_RUN ?= $(SIGNOFF_OUT)/$(OUTLINE)

$(call power_folder,final)/breakdown_signoff/summary.txt: flow/power_breakdown.py $(call power_folder,final)/final.v FORCE
	$(PYTHON) flow/power_breakdown.py run $(POWER_SIGNOFF_RUN) --netlist $(call power_folder,final)/final.v \
		--tech $(TECH_DIR) --macro $(SRAM_MASTER) --sram-mw $(SRAM_MW) --out $(@D) > /dev/null

.PHONY: power-estimate power-estimates power-breakdown power-signoff-breakdown power-cases
power-cases: $(SCALE_CASES)

power-estimate: $(call power_folder,$(STAGE))/estimate_$(STAGE)_$(SCALE).txt

power-estimates: $(foreach stage,$(POWER_STAGES),$(foreach run,$(POWER_RUNS),$(call power_folder,$(stage))/estimate_$(stage)_$(run).txt))
	@$(foreach stage,$(POWER_STAGES),$(foreach run,$(POWER_RUNS),\
		printf "%-10s %-9s %s\n" $(stage) $(run) "$$(grep -h '^Total power' $(call power_folder,$(stage))/estimate_$(stage)_$(run).txt)";))

power-breakdown: $(call power_folder,$(STAGE))/breakdown_$(STAGE)_$(SCALE)/summary.txt
	@cat $<

power-signoff-breakdown: $(call power_folder,final)/breakdown_signoff/summary.txt
	@cat $<
