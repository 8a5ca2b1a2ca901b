# Ilhabela-RSC: technology set-up, synthesis and layout

BUILD := build
STAMPS := $(BUILD)/stamps
SIGNOFF_OUT := $(BUILD)/signoff

# Level: rsc_lp is release 4.0 on release 2.0's 46% outline, rsc_lp_compact release 4.0
# on release 3.0's compact outline, rsc_narrow release 5.0, the narrow derivative, on its
# own outline, and rsc_fast release 6.0, release 4.0's block at the 10.0 ns grade on the
# 46% outline. Each has its own sign-off configuration and layout folder. The two release
# 4.0 levels share one synthesis. LAYOUT_OUTLINE is the outline that a level's layout
# scripts see, and FLOW_BUILD (flow/flow.mk) the folder of its stages. Releases 3.1, 3.0
# and 2.0 are built from their own commit (README).
OUTLINES := rsc_lp rsc_lp_compact rsc_narrow rsc_fast
OUTLINE ?= rsc_lp
ifeq ($(filter $(OUTLINE),$(OUTLINES)),)
$(error OUTLINE is '$(OUTLINE)', not one of $(OUTLINES))
endif
layout_outline_rsc_lp := rsc
layout_outline_rsc_lp_compact := rsc_compact
layout_outline_rsc_narrow := rsc_narrow
layout_outline_rsc_fast := rsc_fast
LAYOUT_OUTLINE := $(layout_outline_$(OUTLINE))
OUTLINE_BUILD := $(BUILD)/$(OUTLINE)
STAGE_BUILD := $(OUTLINE_BUILD)
LAYOUT_STAMPS := $(STAGE_BUILD)/stamps
LAYOUT_BUILD := $(OUTLINE_BUILD)/flow
PYTHON ?= python3
PDK_ROOT ?= /opt/pdk

# Sources
RTL := rtl/rsc_pkg.sv $(filter-out rtl/rsc_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# RTL variant of a level: the narrow derivative's line buffers are 256 words deep
rtl_define_rsc_narrow := RSC_NARROW
RTL_DEFINE := $(rtl_define_$(OUTLINE))
VARIANT_SUFFIX := $(if $(RTL_DEFINE),_narrow)

# Pixel clock grade of a level; release 6.0 runs at 10.0 ns, every other level at 11.0 ns
pixel_period_rsc_fast := 10.0
PIXEL_PERIOD := $(or $(pixel_period_$(OUTLINE)),11.0)
GRADE_SUFFIX := $(if $(filter 10.0,$(PIXEL_PERIOD)),_fast)

# The SRAM macro of each outline, from its settings
macro_of = $(shell sed -n 's/^set sram_master \([a-z0-9_]*\)$$/\1/p' flow/outline_$(1).tcl)
SRAM_MASTER := $(call macro_of,$(LAYOUT_OUTLINE))
ALL_MACROS := $(sort $(foreach outline,$(sort $(foreach level,$(OUTLINES),$(layout_outline_$(level)))),$(call macro_of,$(outline))))
ifneq ($(words $(SRAM_MASTER)),1)
$(error flow/outline_$(LAYOUT_OUTLINE).tcl names no SRAM macro)
endif

# Constraints of each mode at the level's grade
sdc_func_of = constraints/rsc$(1)_func.sdc
SDC_FUNC := $(call sdc_func_of,$(GRADE_SUFFIX))
SDC_SHIFT := constraints/rsc_shift.sdc
SDC_ALL := constraints/rsc_common.sdc $(SDC_FUNC) $(SDC_SHIFT)
mode_sdc_func := $(SDC_FUNC)
mode_sdc_shift := $(SDC_SHIFT)

CASES := $(sort $(wildcard tests/cases/*.hex))
NARROW_CASES := $(sort $(wildcard tests/cases/narrow/*.hex))

# A level whose cases differ from the common ones names their folder with +cases=. The
# narrow level's workload, configuration, malformed and sizes cases have counterparts in
# tests/cases/narrow, and its other runs read the common ones.
CASE_DIR := tests/cases$(if $(RTL_DEFINE),/narrow)
NARROW_RUNS := workload config config_cut malformed sizes
cases_arg = $(if $(and $(RTL_DEFINE),$(filter $(1),$(NARROW_RUNS))),+cases=$(CASE_DIR)/)

# Horizontal taps; empty keeps the RTL's default
H_TAPS ?=

# Layout variant: outline aspect ratio, starting utilization and the line parity of the
# north macro row (even or odd). Empty keeps flow/settings.tcl, and a variant needs its
# own BUILD folder.
DIE_ASPECT ?=
START_UTILIZATION ?=
NORTH_LINES ?=

.PHONY: all tech synth clean FORCE
.DELETE_ON_ERROR:

all: synth

# Content stamps
# A stamp holds the SHA-256 of a stage's inputs and settings, and is rewritten only when that changes.
# Its date then moves with the content alone, so a stage is redone for a changed input, not a touched one.
# The scratch file is named by the shell's process, since both outlines' makes can check a
# shared stamp at once.
define content_stamp
	@mkdir -p $(@D); new=$@.$$$$.new; sha256sum $(1) > $$new && echo '$(2)' >> $$new; \
	if cmp -s $@ $$new; then rm $$new; else mv $$new $@; echo "$@: inputs changed"; fi
endef

FORCE:

# Technology set-up
TECH_DIR := $(BUILD)/tech
KIT := $(PDK_ROOT)/sky130A
KIT_CELLS := $(KIT)/libs.ref/sky130_fd_sc_hd
KIT_FILES := $(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95,$(KIT_CELLS)/lib/sky130_fd_sc_hd__$(corner).lib) \
	$(KIT_CELLS)/lef/sky130_fd_sc_hd.lef $(KIT_CELLS)/techlef/sky130_fd_sc_hd__nom.tlef \
	$(foreach rc,min nom max,$(KIT)/libs.tech/openlane/rules.openrcx.sky130A.$(rc).calibre) \
	$(foreach macro,$(ALL_MACROS),$(wildcard $(KIT)/libs.ref/sky130_sram_macros/lib/$(macro)_TT_*.lib) \
		$(KIT)/libs.ref/sky130_sram_macros/lef/$(macro).lef)
TECH_INPUTS := flow/tech/setup.py flow/tech/cell_rules.tsv flow/tech/stage_margins.tsv $(KIT_FILES)

$(STAMPS)/tech.sha256: FORCE
	$(call content_stamp,$(TECH_INPUTS),PDK_ROOT=$(PDK_ROOT) $(ALL_MACROS))

$(TECH_DIR)/kit.tcl: $(STAMPS)/tech.sha256
	$(PYTHON) flow/tech/setup.py --pdk-root $(PDK_ROOT) $(addprefix --macro ,$(ALL_MACROS)) --out $(TECH_DIR)

tech: $(TECH_DIR)/kit.tcl

# Synthesis, by the rules in tools/
include tools/tools.mk

synth: $(SYNTH_NETLISTS)

# Floorplan, placement and later stages
-include flow/flow.mk
-include flow/route.mk
-include flow/handoff.mk
-include flow/power.mk
-include flow/reports.mk

clean:
	rm -rf $(STAMPS) $(TECH_DIR) $(dir $(SYNTH_NETLISTS))

# Sign-off
SIGNOFF_CONFIG := signoff/$(OUTLINE).toml
SIGNOFF_JOBS ?= 8
EARLY_OUT := $(SIGNOFF_OUT)/early_$(OUTLINE)

.PHONY: ci model-test function early signoff signoff-outline base-layout

# Reference model's own tests
model-test:
	$(PYTHON) -m unittest discover -s model -p "test_*.py"

# Sign-off's function checks on an RTL variant and grade: release 4.0's, which both of its
# outlines share, the narrow derivative's (make OUTLINE=rsc_narrow function) or release
# 6.0's at 10.0 ns (make OUTLINE=rsc_fast function)
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
FUNCTION_CONFIG := signoff/$(if $(filter rsc_lp_compact,$(OUTLINE)),rsc_lp,$(OUTLINE)).toml

function:
	signoff run $(FUNCTION_CONFIG) --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) \
		--out $(SIGNOFF_OUT)/function$(VARIANT_SUFFIX)$(GRADE_SUFFIX)

# Sign-off's constraint and tap checks on the placed design, in both modes
early: $(FLOW_BUILD)/11_placed.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/11_placed.def -j $(SIGNOFF_JOBS) --out $(EARLY_OUT)

# Landing checks: the flow through placement with its checks, equivalence of the placed
# netlist and the sign-off runs above, for each level in turn, the narrow RTL's function
# checks and benches, and the 10.0 ns bench of release 6.0. Its RTL and bench source are
# release 4.0's, whose coverage and mutants run at 11.0 ns. The reset sweep runs short here
# and in full under make signoff.
LAYOUT_CI := place placed-checks flow-check port-registers-placed equiv early
NARROW_CI := function bench-sim reset-phase reset-sweep-short gating gating-verilator

ci: model-test ratio-bench-check function bench-sim reset-phase reset-sweep-short gating gating-verilator
	$(MAKE) OUTLINE=rsc_lp $(LAYOUT_CI)
	$(MAKE) OUTLINE=rsc_lp_compact $(LAYOUT_CI)
	$(MAKE) OUTLINE=rsc_narrow $(NARROW_CI) $(LAYOUT_CI)
	$(MAKE) OUTLINE=rsc_fast FUNCTION_CHECKS=lock,design,bench function $(LAYOUT_CI)

# Whole sign-off from a clean checkout. After set-up and synthesis, each outline's layout,
# hand-off views, own checks and sign-off run go side by side, each logged in the sign-off
# folder, while the RTL's benches run here. The checks of our own are the 13.0 ns bench,
# the committed 11.0 and 10.0 ns benches against their generator with the line overhead at
# each scale, the reset phases and the full reset sweep, latency and the four-state start
# of the RTL and of each synthesized netlist, then for each layout the stage margins and
# correlation, clock-tree slew, floorplan and scan targets, port registers, scan shift,
# the four-state start of the final netlist, clock reports and pins.
SIGNOFF_FLAGS ?=
OUTLINE_JOBS ?= 4
RTL_CHECKS := bench-sim bench-ratio reset-phase reset-sweep latency xprop gating gating-verilator
LAYOUT_CHECKS := route-checks placed-checks flow-check port-registers scan-sim xprop-final clock-reports pins-check

signoff: tech synth $(TECH_DIR)/decap.tsv
	@mkdir -p $(SIGNOFF_OUT)
	status=0; pids=""; \
	for outline in $(OUTLINES); do \
		$(MAKE) OUTLINE=$$outline SIGNOFF_JOBS=$(OUTLINE_JOBS) signoff-outline > $(SIGNOFF_OUT)/$$outline.log 2>&1 & \
		pids="$$pids $$!"; \
	done; \
	$(MAKE) -k $(RTL_CHECKS) || status=1; \
	$(MAKE) -k OUTLINE=rsc_narrow $(RTL_CHECKS) || status=1; \
	$(MAKE) -k OUTLINE=rsc_fast xprop || status=1; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for outline in $(OUTLINES); do \
		grep -h "^SIGNOFF [A-Z]* " $(SIGNOFF_OUT)/$$outline.log || echo "$$outline: no sign-off verdict"; \
		grep -h "^make.*Error\|^FAIL" $(SIGNOFF_OUT)/$$outline.log || true; \
	done; \
	exit $$status

# Four sign-off runs at once outgrew the machine's 47 GB, and the out-of-memory killer
# stopped a routing check, so each level waits for its slot and two run at a time.
signoff_slot_rsc_lp := a
signoff_slot_rsc_lp_compact := a
signoff_slot_rsc_fast := b
signoff_slot_rsc_narrow := b

signoff-outline: handoff $(LAYOUT_BUILD)/final.png
	@mkdir -p $(SIGNOFF_OUT)
	status=0; \
	$(MAKE) -k $(LAYOUT_CHECKS) || status=1; \
	flock $(SIGNOFF_OUT)/slot_$(signoff_slot_$(OUTLINE)).lock \
		signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k run-excerpts clock-slacks || status=1; \
	exit $$status
