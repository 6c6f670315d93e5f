# -----------------------------------------------------------------------------
# Makefile                Build of the FMUX block
# -----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

# LEVEL is fmux (three channels, as released) or fmux4, the four-channel
# derivative, whose top rtl/levels/fmux4.v changes only fmux's parameters.
LEVEL       ?= fmux
BUILD_DIR   ?= build/$(LEVEL)
THREADS     ?= 4
ifeq ($(LEVEL),fmux)
FMUX_RTL    ?= $(wildcard rtl/*.v)
else
FMUX_RTL    ?= rtl/levels/$(LEVEL).v $(filter-out rtl/fmux.v,$(wildcard rtl/*.v))
endif

BUILD       := $(abspath $(BUILD_DIR))
ORFS        := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
               DESIGN_CONFIG=$(abspath flow/config.mk) \
               WORK_HOME=$(BUILD)/orfs \
               NUM_CORES=$(THREADS) \
               FMUX_LEVEL=$(LEVEL) \
               FMUX_RTL="$(abspath $(FMUX_RTL))"
ORFS_OUT    := $(BUILD)/orfs/results/ihp-sg13g2/$(LEVEL)/base
OPENROAD    := FMUX_BUILD=$(BUILD) FMUX_LEVEL=$(LEVEL) QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads $(THREADS)
MODES       := func shift capture
STAGE_LOG    = 2>&1 | tee $(BUILD)/logs/$(basename $(notdir $@)).log

.PHONY: all synth floorplan place ci-place check-floorplan clean-flow FORCE

all: place

# -----------------------------------------------------------------------------
# Stage stamps
# -----------------------------------------------------------------------------

# A stage is redone when the content of its inputs changes, not their dates.
# Each stage depends on a stamp that holds the sha256 sums of its inputs
# (scripts, SDC, RTL list, previous database), and the stamp is rewritten
# only when they differ.
STAMPS := $(BUILD)/stamps

$(STAMPS)/%: FORCE
	@mkdir -p $(STAMPS) $(BUILD)/logs $(BUILD)/reports
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# -----------------------------------------------------------------------------
# Synthesis (ORFS)
# -----------------------------------------------------------------------------

synth: $(BUILD)/1_synth.odb

$(STAMPS)/1_synth: $(FMUX_RTL) flow/config.mk

$(BUILD)/1_synth.odb: $(STAMPS)/1_synth
	$(ORFS) synth 2>&1 | tee $(BUILD)/logs/1_synth.log
	cp $(ORFS_OUT)/1_2_yosys.v $(BUILD)/1_synth.v
	cp $(ORFS_OUT)/1_synth.odb $@
	cp $(BUILD)/orfs/reports/ihp-sg13g2/$(LEVEL)/base/synth_stat.txt $(BUILD)/reports/synth_stat.txt

# -----------------------------------------------------------------------------
# Floorplan, pins, scan, spare cells and power grid
# -----------------------------------------------------------------------------

FLOW_COMMON := flow/settings.tcl flow/common.tcl flow/levels/$(LEVEL).tcl

floorplan: $(BUILD)/2_floorplan.odb

$(STAMPS)/2_1_floorplan: $(BUILD)/1_synth.odb flow/floorplan.tcl flow/macros.tcl $(FLOW_COMMON)
$(STAMPS)/2_2_pins:      $(BUILD)/2_1_floorplan.odb flow/pins.tcl $(FLOW_COMMON)
$(STAMPS)/2_3_scan:      $(BUILD)/2_2_pins.odb flow/scan.tcl $(FLOW_COMMON)
$(STAMPS)/2_4_spares:    $(BUILD)/2_3_scan.odb flow/spares.tcl $(FLOW_COMMON)
$(STAMPS)/2_floorplan:   $(BUILD)/2_4_spares.odb flow/pdn.tcl $(FLOW_COMMON)

$(BUILD)/2_1_floorplan.odb: $(STAMPS)/2_1_floorplan
	$(OPENROAD) flow/floorplan.tcl $(STAGE_LOG)

$(BUILD)/2_2_pins.odb: $(STAMPS)/2_2_pins
	$(OPENROAD) flow/pins.tcl $(STAGE_LOG)

$(BUILD)/2_3_scan.odb: $(STAMPS)/2_3_scan
	$(OPENROAD) flow/scan.tcl $(STAGE_LOG)

$(BUILD)/2_4_spares.odb: $(STAMPS)/2_4_spares
	$(OPENROAD) flow/spares.tcl $(STAGE_LOG)

$(BUILD)/2_floorplan.odb: $(STAMPS)/2_floorplan
	$(OPENROAD) flow/pdn.tcl $(STAGE_LOG)

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

place: $(BUILD)/3_place.odb $(BUILD)/reports/place.done

# Global placement also stitches the scan chains and writes
# reports/scan_chains.txt.
$(STAMPS)/3_1_global_place: $(BUILD)/2_floorplan.odb flow/global_place.tcl flow/scan_stitch.tcl \
                            $(FLOW_COMMON) constraints/fmux.sdc
$(STAMPS)/3_place:          $(BUILD)/3_1_global_place.odb flow/detail_place.tcl $(FLOW_COMMON) constraints/fmux.sdc
$(STAMPS)/place_reports:    $(BUILD)/3_place.odb flow/report.tcl $(FLOW_COMMON) constraints/fmux.sdc

$(BUILD)/3_1_global_place.odb: $(STAMPS)/3_1_global_place
	$(OPENROAD) flow/global_place.tcl $(STAGE_LOG)

$(BUILD)/3_place.odb: $(STAMPS)/3_place
	$(OPENROAD) flow/detail_place.tcl $(STAGE_LOG)

# timing in every mode; congestion, utilization and the picture with func
$(BUILD)/reports/place.done: $(STAMPS)/place_reports
	for mode in $(MODES); do \
	    SIGNOFF_MODE=$$mode $(OPENROAD) flow/report.tcl 2>&1 | tee $(BUILD)/logs/3_report_$$mode.log || exit 1; \
	done
	touch $@

# -----------------------------------------------------------------------------
# CI: flow through global placement, then its checks
# -----------------------------------------------------------------------------

# Every mode is checked before the verdict. The floorplan check also holds
# the stitched chains and the routing layers to their targets.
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

# -----------------------------------------------------------------------------
# Tests and CI
# -----------------------------------------------------------------------------

.PHONY: ci ci-rtl ci-flow ci-rtl-fmux4 ci-flow-fmux4 test-python level-tops test-level-checks occ-sim reset-xcheck test-reset-xcheck bench early

test-python:
	python3 -m pytest -q tests

# The derivative's top must be what its generator makes of rtl/fmux.v.
level-tops:
	scripts/make_level_top fmux4 --check

occ-sim:
	BUILD_DIR=$(BUILD)/occtest tests/occ/run.sh

reset-xcheck:
	FMUX_LEVEL=$(LEVEL) BUILD_DIR=$(BUILD)/reset_xcheck scripts/reset_xcheck

# a bench whose ports do not match the level's top must fail the check
test-reset-xcheck:
	FMUX_LEVEL=$(LEVEL) tests/xcheck/bad_width.sh $(BUILD)/xcheck_bad_width

# signoff's own checks of the sources; its verdict is its last line
BENCH_CHECKS ?= lock,design,bench,coverage,mutants

bench:
	signoff run signoff/$(LEVEL).toml --only $(BENCH_CHECKS) --out $(BUILD)/signoff-bench

early: $(BUILD)/3_1_global_place.odb
	signoff run signoff/$(LEVEL).toml --early $(BUILD)/3_1_global_place.odb --out $(BUILD)/signoff-early

ci-rtl: test-python level-tops conformance occ-sim reset-xcheck test-reset-xcheck idle-check bench

# the floorplan, placement and clock checks on another level's database and
# on an unknown level, each of which must fail
test-level-checks: $(BUILD)/3_1_global_place.odb
	FMUX_LEVEL=$(LEVEL) tests/layout/level_cases.sh $(BUILD)/3_1_global_place.odb $(BUILD)/level_cases

ci-flow: ci-place early test-level-checks
	$(MAKE) --no-print-directory scan-sim SCAN_ODB=$(BUILD)/3_1_global_place.odb

# fmux4's sources get signoff's lock, design and bench checks in CI; its
# coverage and mutants run in the release run.
ci-rtl-fmux4:
	$(MAKE) --no-print-directory LEVEL=fmux4 bench BENCH_CHECKS=lock,design,bench

ci-flow-fmux4:
	$(MAKE) --no-print-directory LEVEL=fmux4 ci-flow

# The sources' checks and both levels' flows run side by side.
ci:
	$(MAKE) --no-print-directory -j4 --output-sync=target ci-rtl ci-flow ci-rtl-fmux4 ci-flow-fmux4

include flow/checks.mk
include flow/occ.mk
include flow/backend.mk
include flow/views.mk
include flow/conformance.mk
include flow/release.mk

# -----------------------------------------------------------------------------
# Whole sign-off
# -----------------------------------------------------------------------------

.PHONY: signoff

# Every stage to GDS, then the project's own checks of the final layout and
# signoff's whole run. Hours of work; it does not run in CI.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv. The hand-off views are
# built before signoff starts, because its rebuilt check compares them with
# the committed ones in views/.
signoff: final gds view-files
	@mkdir -p $(BUILD)/logs
	signoff run signoff/$(LEVEL).toml --out $(BUILD)/signoff $(SIGNOFF_FLAGS) > $(BUILD)/logs/signoff.log 2>&1 & \
	command=$$!; \
	status=0; \
	$(SUBMAKE) scan-sim SCAN_ODB=$(BUILD)/6_final.odb || status=1; \
	$(SUBMAKE) tm2-spacing || status=1; \
	$(SUBMAKE) views check-layout || status=1; \
	$(SUBMAKE) occ-sim reset-xcheck idle-check || status=1; \
	$(SUBMAKE) occ-sim-final || status=1; \
	$(SUBMAKE) clock-report || status=1; \
	wait $$command || status=1; \
	tail -n 40 $(BUILD)/logs/signoff.log; \
	exit $$status
