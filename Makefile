# -----------------------------------------------------------------------------
# Makefile                Build of the FMUX block
# -----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD_DIR   ?= build/fmux
THREADS     ?= 4
FMUX_RTL    ?= $(wildcard rtl/*.v)

BUILD       := $(abspath $(BUILD_DIR))
ORFS        := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
               DESIGN_CONFIG=$(abspath flow/config.mk) \
               WORK_HOME=$(BUILD)/orfs \
               NUM_CORES=$(THREADS) \
               FMUX_RTL="$(abspath $(FMUX_RTL))"
ORFS_OUT    := $(BUILD)/orfs/results/ihp-sg13g2/fmux/base
OPENROAD    := FMUX_BUILD=$(BUILD) QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads $(THREADS)
MODES       := func shift capture
STAGE_LOG    = 2>&1 | tee $(BUILD)/logs/$(basename $(notdir $@)).log

.PHONY: all synth floorplan place ci-place check-floorplan clean-flow

all: place

# -----------------------------------------------------------------------------
# Synthesis (ORFS)
# -----------------------------------------------------------------------------

synth: $(BUILD)/1_synth.odb

$(BUILD)/1_synth.odb: $(FMUX_RTL) flow/config.mk
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(ORFS) synth 2>&1 | tee $(BUILD)/logs/1_synth.log
	cp $(ORFS_OUT)/1_2_yosys.v $(BUILD)/1_synth.v
	cp $(ORFS_OUT)/1_synth.odb $@
	cp $(BUILD)/orfs/reports/ihp-sg13g2/fmux/base/synth_stat.txt $(BUILD)/reports/synth_stat.txt

# -----------------------------------------------------------------------------
# Floorplan, pins, scan and power grid
# -----------------------------------------------------------------------------

FLOW_COMMON := flow/settings.tcl flow/common.tcl

floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/2_1_floorplan.odb: $(BUILD)/1_synth.odb flow/floorplan.tcl flow/macros.tcl $(FLOW_COMMON)
	$(OPENROAD) flow/floorplan.tcl $(STAGE_LOG)

$(BUILD)/2_2_pins.odb: $(BUILD)/2_1_floorplan.odb flow/pins.tcl $(FLOW_COMMON)
	$(OPENROAD) flow/pins.tcl $(STAGE_LOG)

$(BUILD)/2_3_scan.odb: $(BUILD)/2_2_pins.odb flow/scan.tcl $(FLOW_COMMON)
	$(OPENROAD) flow/scan.tcl $(STAGE_LOG)

$(BUILD)/2_floorplan.odb: $(BUILD)/2_3_scan.odb flow/pdn.tcl $(FLOW_COMMON)
	$(OPENROAD) flow/pdn.tcl $(STAGE_LOG)

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

place: $(BUILD)/3_place.odb $(BUILD)/reports/place.done

$(BUILD)/3_1_global_place.odb: $(BUILD)/2_floorplan.odb flow/global_place.tcl $(FLOW_COMMON) constraints/fmux.sdc
	$(OPENROAD) flow/global_place.tcl $(STAGE_LOG)

$(BUILD)/3_place.odb: $(BUILD)/3_1_global_place.odb flow/detail_place.tcl $(FLOW_COMMON) constraints/fmux.sdc
	$(OPENROAD) flow/detail_place.tcl $(STAGE_LOG)

# timing in every mode; congestion, utilization and the picture with func
$(BUILD)/reports/place.done: $(BUILD)/3_place.odb flow/report.tcl $(FLOW_COMMON) constraints/fmux.sdc
	for mode in $(MODES); do \
	    SIGNOFF_MODE=$$mode $(OPENROAD) flow/report.tcl 2>&1 | tee $(BUILD)/logs/3_report_$$mode.log || exit 1; \
	done
	touch $@

# -----------------------------------------------------------------------------
# CI: flow through global placement, then its checks
# -----------------------------------------------------------------------------

# every mode is checked before the verdict
ci-place: $(BUILD)/3_1_global_place.odb
	status=0; \
	for mode in $(MODES); do \
	    SIGNOFF_MODE=$$mode $(OPENROAD) scripts/check_place.tcl 2>&1 | tee $(BUILD)/logs/check_place_$$mode.log || status=1; \
	done; \
	FMUX_ODB=$(BUILD)/3_1_global_place.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check_floorplan.log || status=1; \
	exit $$status

check-floorplan: $(BUILD)/3_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check_floorplan.log

clean-flow:
	rm -rf $(BUILD)
