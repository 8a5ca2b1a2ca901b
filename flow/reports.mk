# Excerpts for the record of a sign-off run, after flow/route.mk
# The clock report times the final layout with the hand-off parasitics. The path excerpts,
# IR drop and DRC and LVS counts come from the sign-off run in SIGNOFF_RUN.

SIGNOFF_RUN ?= $(SIGNOFF_OUT)/$(OUTLINE)
SIGNOFF_LAYOUT ?= $(LAYOUT_BUILD)/final.def
REPORT_CORNERS := slow typical fast
SETUP_CORNER := ss_100C_1v60
HOLD_CORNER := ff_n40C_1v95
REPORT_LOGS = $(LAYOUT_REPORTS)/logs

$(foreach corner,$(REPORT_CORNERS),$(eval REPORT_SPEF_$(corner) ?= $(HANDOFF_DIR)/rsc_$(corner).spef))

# Clock insertion delay and skew at each mode and corner
define clock_report
$(LAYOUT_REPORTS)/clock_$(1)_$(2).txt: flow/clock_report.tcl $(LAYOUT_BUILD)/final.odb $(REPORT_SPEF_$(2)) $(CORNER_COMMON) $(SDC_ALL)
	@mkdir -p $(REPORT_LOGS)
	$(LAYOUT_ENV) MODE=$(1) CORNER=$(2) MODE_SDC=$(mode_sdc_$(1)) SPEF=$(REPORT_SPEF_$(2)) REPORT=$$@ \
		$(PNR) -exit flow/clock_report.tcl > $(REPORT_LOGS)/clock_$(1)_$(2).log 2>&1 \
		|| { tail -5 $(REPORT_LOGS)/clock_$(1)_$(2).log; exit 1; }
	@grep -h "^Clock report" $(REPORT_LOGS)/clock_$(1)_$(2).log
endef

$(foreach mode,$(MODES),$(foreach corner,$(REPORT_CORNERS),$(eval $(call clock_report,$(mode),$(corner)))))

CLOCK_REPORTS := $(foreach mode,$(MODES),$(foreach corner,$(REPORT_CORNERS),$(LAYOUT_REPORTS)/clock_$(mode)_$(corner).txt))

.PHONY: clock-reports
clock-reports: $(CLOCK_REPORTS)

# Worst setup paths at the slow corner and hold paths at the fast one, by class
define path_excerpts
$(LAYOUT_REPORTS)/paths_$(1)_$(2).txt: flow/path_excerpts.tcl $(SIGNOFF_RUN)/timing/$(1)/$(3)/sta.tcl $(SIGNOFF_RUN)/timing/$(1)/$(3)/sta.tsv
	@mkdir -p $(REPORT_LOGS)
	SIGNOFF_RUN=$(SIGNOFF_RUN) MODE=$(1) CORNER=$(3) SIDE=$(2) REPORT=$$@ \
		$(OPENROAD) -no_init -no_splash -exit flow/path_excerpts.tcl > $(REPORT_LOGS)/paths_$(1)_$(2).log 2>&1 \
		|| { grep -v "^\[WARNING" $(REPORT_LOGS)/paths_$(1)_$(2).log | tail -10; exit 1; }
	@grep -h "^Path excerpts" $(REPORT_LOGS)/paths_$(1)_$(2).log
endef

$(foreach mode,$(MODES),$(eval $(call path_excerpts,$(mode),setup,$(SETUP_CORNER))))
$(foreach mode,$(MODES),$(eval $(call path_excerpts,$(mode),hold,$(HOLD_CORNER))))

PATH_EXCERPTS := $(foreach mode,$(MODES),$(foreach side,setup hold,$(LAYOUT_REPORTS)/paths_$(mode)_$(side).txt))

# Worst setup and hold of each clock at each mode and corner
SIGNOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

define clock_slacks
$(LAYOUT_REPORTS)/clock_slacks_$(1)_$(2).tsv: flow/clock_slacks.tcl flow/signoff_session.tcl $(SIGNOFF_RUN)/timing/$(1)/$(2)/sta.tcl $(SIGNOFF_RUN)/report.json
	@mkdir -p $(REPORT_LOGS)
	SIGNOFF_RUN=$(SIGNOFF_RUN) MODE=$(1) CORNER=$(2) REPORT=$$@ \
		$(OPENROAD) -no_init -no_splash -exit flow/clock_slacks.tcl > $(REPORT_LOGS)/clock_slacks_$(1)_$(2).log 2>&1 \
		|| { grep -v "^\[WARNING" $(REPORT_LOGS)/clock_slacks_$(1)_$(2).log | tail -10; exit 1; }
	@grep -h "^Clock slacks" $(REPORT_LOGS)/clock_slacks_$(1)_$(2).log
endef

$(foreach mode,$(MODES),$(foreach corner,$(SIGNOFF_CORNERS),$(eval $(call clock_slacks,$(mode),$(corner)))))

$(LAYOUT_REPORTS)/clock_slacks.tsv: $(foreach mode,$(MODES),$(foreach corner,$(SIGNOFF_CORNERS),$(LAYOUT_REPORTS)/clock_slacks_$(mode)_$(corner).tsv))
	{ printf 'mode\tcorner\tclock\tsetup_ns\thold_ns\n'; cat $^; } > $@
	@column -t $@

.PHONY: clock-slacks
clock-slacks: $(LAYOUT_REPORTS)/clock_slacks.tsv

# Power, IR drop, DRC and LVS from the run's own reports
$(LAYOUT_REPORTS)/ir_worst.txt: flow/path_excerpts.py $(SIGNOFF_RUN)/report.json
	@mkdir -p $(LAYOUT_REPORTS)
	$(PYTHON) flow/path_excerpts.py ir --run $(SIGNOFF_RUN) --out $@

$(LAYOUT_REPORTS)/drc_lvs.txt: flow/path_excerpts.py $(SIGNOFF_RUN)/report.json
	@mkdir -p $(LAYOUT_REPORTS)
	$(PYTHON) flow/path_excerpts.py checks --run $(SIGNOFF_RUN) --out $@

# Placement density
$(LAYOUT_REPORTS)/placement_density.png: flow/picture_density.tcl $(FLOW_BUILD)/11_placed.odb
	@mkdir -p $(REPORT_LOGS)
	$(FLOW_ENV) PICTURE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture_density.tcl \
		> $(REPORT_LOGS)/picture_density.log 2>&1 || { tail -20 $(REPORT_LOGS)/picture_density.log; exit 1; }

# Placement density with the globally routed stage's overflowed gcells
$(LAYOUT_REPORTS)/congestion.png: flow/picture_congestion.tcl $(FLOW_BUILD)/13_grt.odb
	@mkdir -p $(REPORT_LOGS)
	$(FLOW_ENV) PICTURE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init -exit flow/picture_congestion.tcl \
		> $(REPORT_LOGS)/picture_congestion.log 2>&1 || { tail -20 $(REPORT_LOGS)/picture_congestion.log; exit 1; }
	@test -s $@ || { echo "no picture at $@"; exit 1; }

# Text for the run record
RUN_EXCERPTS := $(CLOCK_REPORTS) $(PATH_EXCERPTS) $(LAYOUT_REPORTS)/ir_worst.txt $(LAYOUT_REPORTS)/drc_lvs.txt \
	$(LAYOUT_REPORTS)/placement_density.png

$(LAYOUT_REPORTS)/run_excerpts.rst: flow/path_excerpts.py $(RUN_EXCERPTS)
	$(PYTHON) flow/path_excerpts.py record --run $(SIGNOFF_RUN) --reports $(LAYOUT_REPORTS) \
		--modes $(MODES) --corners $(REPORT_CORNERS) --layout $(SIGNOFF_LAYOUT) --out $@

.PHONY: run-excerpts
run-excerpts: $(LAYOUT_REPORTS)/run_excerpts.rst

# Pin tables of the integration notes, committed as doc/pins.rst, doc/pins_rsc_compact.rst
# and doc/pins_rsc_narrow.rst
PIN_TABLE_DOC := doc/$(if $(filter rsc rsc_fast,$(LAYOUT_OUTLINE)),pins,pins_$(LAYOUT_OUTLINE)).rst

.PHONY: pin-table
pin-table: flow/pin_table.py $(LAYOUT_BUILD)/final.def
	$(PYTHON) flow/pin_table.py --def $(LAYOUT_BUILD)/final.def --out $(PIN_TABLE_DOC) --source "final layout"

# Global-route congestion, with any overflowed edges and the window's select logic
$(LAYOUT_REPORTS)/hotspot.png: flow/picture_hotspot.tcl $(FLOW_BUILD)/13_grt.odb
	@mkdir -p $(REPORT_LOGS)
	$(FLOW_ENV) PICTURE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init -exit flow/picture_hotspot.tcl \
		> $(REPORT_LOGS)/picture_hotspot.log 2>&1 || { tail -20 $(REPORT_LOGS)/picture_hotspot.log; exit 1; }
