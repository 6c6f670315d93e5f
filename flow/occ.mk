# -----------------------------------------------------------------------------
# occ.mk                  Capture pulse simulation of the final netlist
# -----------------------------------------------------------------------------

OCC_NETLIST   ?= $(BUILD)/6_final.v
OCC_CHAINS    ?= $(dir $(OCC_NETLIST))reports/scan_chains.txt
OCC_THREADS   ?= 2
OCC_SIMULATOR ?= verilator
OCC_RUN       := FMUX_LEVEL=$(LEVEL) OCC_THREADS=$(OCC_THREADS) OCC_SIMULATOR=$(OCC_SIMULATOR) tests/occ_netlist/run.sh
OCC_CASES     := $(BUILD)/occ_netlist_cases

.PHONY: occ-sim-final test-occ-sim-final

# OCC_NETLIST picks another netlist, with the chain report of its database,
# and OCC_SIMULATOR=icarus the kit's own cell models.
occ-sim-final:
	@mkdir -p $(BUILD)/reports
	BUILD_DIR=$(BUILD)/occ_netlist OCC_NETLIST=$(OCC_NETLIST) OCC_CHAINS=$(OCC_CHAINS) $(OCC_RUN) \
	    2>&1 | tee $(BUILD)/reports/occ_sim_$(basename $(notdir $(OCC_NETLIST))).txt

# A stuck gate enable and a wrong chain order must both fail the run.
test-occ-sim-final:
	tests/occ_netlist/bad_inputs.sh $(OCC_NETLIST) $(OCC_CHAINS) $(OCC_CASES)
	! BUILD_DIR=$(OCC_CASES)/gate OCC_NETLIST=$(OCC_CASES)/gate_stuck.v OCC_CHAINS=$(OCC_CHAINS) $(OCC_RUN) \
	    >$(OCC_CASES)/gate_stuck.txt 2>&1
	tail -n 1 $(OCC_CASES)/gate_stuck.txt
	grep -q "^OCC NETLIST SIM FAIL: [0-9]* errors, first: [0-9.]* ns: cell:" $(OCC_CASES)/gate_stuck.txt
	! BUILD_DIR=$(OCC_CASES)/chain OCC_NETLIST=$(OCC_NETLIST) OCC_CHAINS=$(OCC_CASES)/chains_swapped.txt $(OCC_RUN) \
	    >$(OCC_CASES)/chains_swapped.txt.log 2>&1
	tail -n 1 $(OCC_CASES)/chains_swapped.txt.log
	grep -q "^OCC NETLIST SIM FAIL: [0-9]* errors, first:" $(OCC_CASES)/chains_swapped.txt.log
