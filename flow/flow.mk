# Layout stages through detailed placement, included by the top Makefile
# PNR runs the layout scripts and OPENROAD draws the picture; tools/tools.mk names them.

PNR ?= $(ROUTER)
OPENROAD ?= openroad

FLOW_BUILD := $(STAGE_BUILD)/flow

# Variant settings that are set, as NAME=VALUE, for the environment and the stage stamps.
# H_TAPS reaches the stages through the netlist.
FLOW_VARIANT := $(strip $(foreach name,DIE_ASPECT START_UTILIZATION NORTH_LINES,$(if $($(name)),$(name)=$($(name)))))
ifneq ($(FLOW_VARIANT),)
ifeq ($(abspath $(BUILD)),$(abspath build))
$(error $(FLOW_VARIANT) needs its own BUILD folder, not the main layout's)
endif
endif

FLOW_ENV := $(strip OUTLINE=$(LAYOUT_OUTLINE) FLOW_BUILD=$(FLOW_BUILD) TECH_DIR=$(TECH_DIR) SYNTH_NETLIST=$(SYNTH_NETLIST) FLOW_SDC=$(SDC_FUNC) $(FLOW_VARIANT))
FLOW_COMMON := flow/settings.tcl flow/outline_$(LAYOUT_OUTLINE).tcl flow/load.tcl flow/tech_files.tcl $(TECH_DIR)/kit.tcl $(SDC_ALL) flow/pins_release_1_1.tsv

# Stage, script, previous stage
FLOW_STAGES := \
	01_floorplan:floorplan: \
	02_macros:macros:01_floorplan \
	03_pins:pins:02_macros \
	04_ties:ties:03_pins \
	05_scan_swap:scan_swap:04_ties \
	06_taps:taps:05_scan_swap \
	07_power_grid:power_grid:06_taps \
	08_global_place:global_place:07_power_grid \
	09_scan_stitch:scan_stitch:08_global_place \
	10_resize:resize:09_scan_stitch \
	11_placed:detail_place:10_resize

# A stage depends on a content stamp of its script and the shared files, so that a fresh
# checkout over a kept build folder redoes only the stages whose inputs changed.
define flow_stage
$(LAYOUT_STAMPS)/flow_$(1).sha256: FORCE $(TECH_DIR)/kit.tcl
	$$(call content_stamp,flow/$(2).tcl $(FLOW_COMMON),$(LAYOUT_OUTLINE) $(FLOW_VARIANT))

$(FLOW_BUILD)/$(1).odb: $(LAYOUT_STAMPS)/flow_$(1).sha256 $(if $(3),$(FLOW_BUILD)/$(3).odb,$(SYNTH_NETLIST))
	@mkdir -p $(FLOW_BUILD)/logs
	$(FLOW_ENV) $(PNR) -exit flow/$(2).tcl > $(FLOW_BUILD)/logs/$(1).log 2>&1 \
		|| { tail -20 $(FLOW_BUILD)/logs/$(1).log; exit 1; }
endef

$(foreach stage,$(FLOW_STAGES),$(eval $(call flow_stage,$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))),$(word 3,$(subst :, ,$(stage))))))

# Placed timing, utilization and congestion
$(FLOW_BUILD)/reports/placed.txt: flow/report_placed.tcl $(FLOW_BUILD)/11_placed.odb $(FLOW_COMMON)
	@mkdir -p $(FLOW_BUILD)/reports
	$(FLOW_ENV) $(PNR) -exit flow/report_placed.tcl > $(FLOW_BUILD)/logs/report_placed.log 2>&1 \
		|| { tail -20 $(FLOW_BUILD)/logs/report_placed.log; exit 1; }
	grep -h "^Placed setup\|^Starting utilization\|^Design area\|^Total  \|$(ROUTER_TIGHTEST_LINE)" \
		$(FLOW_BUILD)/logs/06_taps.log $(FLOW_BUILD)/logs/report_placed.log > $@
	@cat $@

# Placed setup slack of clk_pix by path class
$(FLOW_BUILD)/reports/path_classes_placed.tsv: flow/path_classes.tcl $(FLOW_BUILD)/11_placed.odb $(FLOW_COMMON)
	@mkdir -p $(FLOW_BUILD)/reports
	$(FLOW_ENV) STAGE=11_placed REPORT=$@ $(PNR) -exit flow/path_classes.tcl \
		> $(FLOW_BUILD)/logs/path_classes_placed.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/path_classes_placed.log; exit 1; }
	@sort -t '	' -k 2 -g $@ | head -12 | cut -f 1-4

$(FLOW_BUILD)/placed.png: flow/picture.tcl $(FLOW_BUILD)/11_placed.odb
	$(FLOW_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl \
		> $(FLOW_BUILD)/logs/picture.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/picture.log; exit 1; }

# Registers at the stream and halftoner ports against their edges, placed and final; an
# outline with a reach set fails beyond it.
define port_registers
$(1)/reports/port_registers_%.txt: flow/port_registers.tcl $(1)/%.odb $(FLOW_COMMON)
	@mkdir -p $(1)/reports
	$(FLOW_ENV) FLOW_BUILD=$(1) STAGE=$$* REPORT=$$@.new $(PNR) -exit flow/port_registers.tcl > $(1)/logs/port_registers_$$*.log 2>&1 \
		|| { cat $$@.new; tail -3 $(1)/logs/port_registers_$$*.log; exit 1; }
	@mv $$@.new $$@
	@cat $$@
	@tail -1 $(1)/logs/port_registers_$$*.log
endef

$(foreach folder,$(sort $(FLOW_BUILD) $(LAYOUT_BUILD)),$(eval $(call port_registers,$(folder))))

.PHONY: floorplan place flow-check placed-checks port-registers port-registers-placed
floorplan: $(FLOW_BUILD)/07_power_grid.odb
place: $(FLOW_BUILD)/reports/placed.txt $(FLOW_BUILD)/reports/path_classes_placed.tsv $(FLOW_BUILD)/placed.png

flow-check: $(FLOW_BUILD)/11_placed.odb
	OUTLINE=$(LAYOUT_OUTLINE) $(FLOW_VARIANT) $(PYTHON) flow/check_floorplan.py --build $(FLOW_BUILD) --tech $(TECH_DIR)

# Landing checks on the placed design; a timer warning for a constraint that matches nothing fails too
$(FLOW_BUILD)/reports/placed_checks.txt: flow/check_placed.tcl $(FLOW_BUILD)/11_placed.odb $(FLOW_COMMON)
	@mkdir -p $(FLOW_BUILD)/reports
	$(FLOW_ENV) $(PNR) -exit flow/check_placed.tcl > $(FLOW_BUILD)/logs/check_placed.log 2>&1 \
		|| { grep -h "^FAIL\|^Placed design" $(FLOW_BUILD)/logs/check_placed.log; exit 1; }
	@if grep -h "WARNING STA-.*not found\|matches no\|no objects" $(FLOW_BUILD)/logs/check_placed.log; then \
		echo "constraints name objects that do not exist"; exit 1; fi
	grep -h "^check_setup\|^Placed design" $(FLOW_BUILD)/logs/check_placed.log > $@
	@cat $@

placed-checks: $(FLOW_BUILD)/reports/placed_checks.txt
port-registers-placed: $(FLOW_BUILD)/reports/port_registers_11_placed.txt
port-registers: $(LAYOUT_BUILD)/reports/port_registers_final.txt
