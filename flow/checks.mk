# -----------------------------------------------------------------------------
# checks.mk               Scan shift simulation and TopMetal2 spacing
# -----------------------------------------------------------------------------

SCAN_ODB     ?= $(BUILD)/3_place.odb
SCAN_CHAINS  ?= $(dir $(SCAN_ODB))reports/scan_chains.txt
SCAN_THREADS ?= 2
TM2_GDS      ?= $(BUILD)/6_final.gds

.PHONY: scan-sim tm2-spacing test-tm2-spacing

# -----------------------------------------------------------------------------
# Scan shift through every chain
# -----------------------------------------------------------------------------

# SCAN_ODB picks the database, the placed one by default and
# $(BUILD)/6_final.odb at sign-off.
scan-sim:
	@mkdir -p $(BUILD)/reports
	BUILD_DIR=$(BUILD)/scan_sim SCAN_ODB=$(SCAN_ODB) SCAN_CHAINS=$(SCAN_CHAINS) SCAN_THREADS=$(SCAN_THREADS) \
	    scripts/scan_shift_sim 2>&1 | tee $(BUILD)/reports/scan_sim_$(basename $(notdir $(SCAN_ODB))).txt

# -----------------------------------------------------------------------------
# TopMetal2 spacing (TM2.bR)
# -----------------------------------------------------------------------------

tm2-spacing:
	@mkdir -p $(BUILD)/reports
	$(PYTHON_EXE) scripts/tm2_spacing.py $(TM2_GDS) 2>&1 | tee $(BUILD)/reports/tm2_spacing.txt

# The check must pass the legal case and fail the others.
test-tm2-spacing:
	$(PYTHON_EXE) tests/tm2/tm2_cases.py $(BUILD)/tm2_cases
	$(PYTHON_EXE) scripts/tm2_spacing.py $(BUILD)/tm2_cases/tm2_pass.gds
	! $(PYTHON_EXE) scripts/tm2_spacing.py $(BUILD)/tm2_cases/tm2_fail.gds >$(BUILD)/tm2_cases/tm2_fail.txt
	cat $(BUILD)/tm2_cases/tm2_fail.txt
	grep -q "FAIL: 3 violations" $(BUILD)/tm2_cases/tm2_fail.txt
	! $(PYTHON_EXE) scripts/tm2_spacing.py $(BUILD)/tm2_cases/tm2_no_layer.gds
