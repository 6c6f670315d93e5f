# -----------------------------------------------------------------------------
# checks.mk               Scan shift, TopMetal2, idle channels, LVS shorts
# -----------------------------------------------------------------------------

SCAN_ODB     ?= $(BUILD)/3_place.odb
SCAN_CHAINS  ?= $(dir $(SCAN_ODB))reports/scan_chains.txt
SCAN_THREADS ?= 2
TM2_GDS      ?= $(BUILD)/6_final.gds
IDLE_THREADS ?= 2
IDLE_CASES   := $(BUILD)/idle_cases
LVS_REPORT   ?= $(BUILD)/signoff-release/report.json
LVS_GDS      ?= $(BUILD)/6_final.gds
LVS_CASES    := $(BUILD)/lvs_via_merge_cases

.PHONY: abc-buffers test-abc-buffers scan-sim test-scan-sim tm2-spacing test-tm2-spacing idle-check test-idle-check lvs-via-merge test-lvs-via-merge

# -----------------------------------------------------------------------------
# Buffers that ABC writes into the synthesized netlist
# -----------------------------------------------------------------------------

abc-buffers: $(BUILD)/1_synth.odb
	@mkdir -p $(BUILD)/reports
	python3 scripts/abc_buffers.py $(BUILD)/1_synth.v 2>&1 | tee $(BUILD)/reports/abc_buffers.txt

# a netlist without cells must fail
test-abc-buffers:
	! python3 scripts/abc_buffers.py tests/synth/no_cells.v
	! python3 scripts/abc_buffers.py tests/synth/missing.v

# -----------------------------------------------------------------------------
# Scan shift through every chain
# -----------------------------------------------------------------------------

# SCAN_ODB picks the database, the placed one by default and
# $(BUILD)/6_final.odb at sign-off.
scan-sim:
	@mkdir -p $(BUILD)/reports
	FMUX_LEVEL=$(LEVEL) BUILD_DIR=$(BUILD)/scan_sim SCAN_ODB=$(SCAN_ODB) SCAN_CHAINS=$(SCAN_CHAINS) SCAN_THREADS=$(SCAN_THREADS) \
	    scripts/scan_shift_sim 2>&1 | tee $(BUILD)/reports/scan_sim_$(basename $(notdir $(SCAN_ODB))).txt

# bad chain reports and another level's database, each of which must fail
test-scan-sim:
	FMUX_LEVEL=$(LEVEL) SCAN_THREADS=$(SCAN_THREADS) tests/scan/bad_inputs.sh $(SCAN_ODB) $(SCAN_CHAINS) $(BUILD)/scan_cases

# -----------------------------------------------------------------------------
# TopMetal2 spacing (TM2.bR)
# -----------------------------------------------------------------------------

tm2-spacing:
	@mkdir -p $(BUILD)/reports
	$(PYTHON_EXE) scripts/tm2_spacing.py --top $(LEVEL) $(TM2_GDS) 2>&1 | tee $(BUILD)/reports/tm2_spacing.txt

# The check must pass the legal case and fail the others.
test-tm2-spacing:
	$(PYTHON_EXE) tests/tm2/tm2_cases.py $(BUILD)/tm2_cases
	$(PYTHON_EXE) scripts/tm2_spacing.py $(BUILD)/tm2_cases/tm2_pass.gds
	! $(PYTHON_EXE) scripts/tm2_spacing.py $(BUILD)/tm2_cases/tm2_fail.gds >$(BUILD)/tm2_cases/tm2_fail.txt
	cat $(BUILD)/tm2_cases/tm2_fail.txt
	grep -q "FAIL: 3 violations" $(BUILD)/tm2_cases/tm2_fail.txt
	! $(PYTHON_EXE) scripts/tm2_spacing.py $(BUILD)/tm2_cases/tm2_no_layer.gds

# -----------------------------------------------------------------------------
# Idle channels on the testbench's runs
# -----------------------------------------------------------------------------

idle-check:
	@mkdir -p $(BUILD)/reports
	FMUX_LEVEL=$(LEVEL) BUILD_DIR=$(BUILD)/idle_check IDLE_THREADS=$(IDLE_THREADS) tests/idle/run.sh 2>&1 | tee $(BUILD)/reports/idle_check.txt

# Each patch in tests/mutants/ is applied to its own copy of rtl/, and the
# check must fail with the message on the patch's "idle check:" line.
test-idle-check:
	rm -rf $(IDLE_CASES)
	count=0; \
	for patch in tests/mutants/*.patch; do \
	    copy=$(IDLE_CASES)/$$(basename $$patch .patch); \
	    expected=$$(sed -n 's/^idle check: //p' $$patch); \
	    [ -n "$$expected" ] || { echo "$$patch has no idle check line"; exit 1; }; \
	    mkdir -p $$copy && cp -r rtl scripts $$copy/ && patch -s -p1 -F0 -d $$copy < $$patch || exit 1; \
	    if [ "$(LEVEL)" = fmux ]; then \
	        files="$$(ls $$copy/rtl/*.v)"; \
	    else \
	        (cd $$copy && scripts/make_level_top $(LEVEL) >/dev/null) || exit 1; \
	        files="$$copy/rtl/levels/$(LEVEL).v $$(ls $$copy/rtl/fmux_*.v)"; \
	    fi; \
	    FMUX_LEVEL=$(LEVEL) BUILD_DIR=$$copy/build IDLE_THREADS=$(IDLE_THREADS) DUT_FILES="$$files" \
	        tests/idle/run.sh > $$copy.txt; \
	    status=$$?; \
	    cat $$copy.txt; \
	    [ $$status -ne 0 ] && grep -qF "IDLE CHECK FAIL: $$expected" $$copy.txt || \
	        { echo "$$patch: no failure with \"$$expected\""; exit 1; }; \
	    count=$$((count + 1)); \
	done; \
	echo "idle check failed as expected on $$count patches"

# -----------------------------------------------------------------------------
# Shorts of signoff's LVS against the drawn layout
# -----------------------------------------------------------------------------

# Each short in LVS_REPORT must be two nets apart in the drawn layout that
# the kit's Magic via rules join through two cuts at minimum spacing.
lvs-via-merge:
	@mkdir -p $(BUILD)/reports
	$(PYTHON_EXE) scripts/lvs_via_merge.py --report $(LVS_REPORT) --gds $(LVS_GDS) 2>&1 | \
	    tee $(BUILD)/reports/lvs_via_merge.txt

# The merged case passes, and a drawn bridge, cuts beyond the merge, a
# miscounted or misplaced short and a missing check fail.
test-lvs-via-merge:
	rm -rf $(LVS_CASES)
	$(PYTHON_EXE) tests/lvs_via_merge/via_merge_cases.py $(LVS_CASES)
	$(PYTHON_EXE) scripts/lvs_via_merge.py --report $(LVS_CASES)/short.json --gds $(LVS_CASES)/merged.gds | \
	    grep -q "^LVS VIA MERGE PASS: 1 of 1 shorts"
	$(PYTHON_EXE) scripts/lvs_via_merge.py --report $(LVS_CASES)/clean.json --gds $(LVS_CASES)/merged.gds | \
	    grep -q "^LVS VIA MERGE PASS: signoff reported no short"
	set -e; for case in bridged:short:"joined in the drawn layout" apart:short:"apart in the drawn layout and under" \
	        merged:miscounted:"2 shorts reported, 1 parsed" merged:unplaced:"no label of u_b/A" \
	        merged:no_lvs:"holds no lvs check"; do \
	    gds=$${case%%:*}; rest=$${case#*:}; report=$${rest%%:*}; expected=$${rest#*:}; \
	    ! $(PYTHON_EXE) scripts/lvs_via_merge.py --report $(LVS_CASES)/$$report.json \
	        --gds $(LVS_CASES)/$$gds.gds > $(LVS_CASES)/$$gds.$$report.txt; \
	    cat $(LVS_CASES)/$$gds.$$report.txt; \
	    grep -q "$$expected" $(LVS_CASES)/$$gds.$$report.txt || { echo "no \"$$expected\""; exit 1; }; \
	done
	@echo "via merge check failed as expected on 5 cases"
