# ------------------------------------------------------------------------------
# fmux4.toml              Sign-off configuration of the four-channel FMUX
# ------------------------------------------------------------------------------

include  = ["signoff/fmux4.limits.toml", "signoff/common.toml"]
design   = "designs/fmux4.json"
patience = 4

[files]
synth = "build/fmux4/1_synth.v"
odb   = "build/fmux4/6_final.odb"
gds   = "build/fmux4/6_final.gds"

# ------------------------------------------------------------------------------
# Hand-off views (make views LEVEL=fmux4 builds them)
# ------------------------------------------------------------------------------

[[rebuilt]]
committed = "views/fmux4.lef"
built     = "build/fmux4/views/fmux4.lef"

[[rebuilt]]
committed = "views/fmux4_pins.txt"
built     = "build/fmux4/views/fmux4_pins.txt"

[[rebuilt]]
committed = "views/fmux4_*.sdc"
built     = "build/fmux4/views/fmux4_*.sdc"

[[rebuilt]]
committed = "views/fmux4_*.lib"
built     = "build/fmux4/views/fmux4_*.lib"

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

# Survivors 16 and 22 of the mutant check, the same two mutants as survivors
# 15 and 22 of fmux. Neither reaches a port: 16 keeps channel 1's clk_samp gate
# open while the channel is disabled, and 22 makes channel 0's request to the
# shared arithmetic in the one cycle in which its disable lands, which the ports
# cannot tell from a disable a cycle later. The mutant check runs the bench,
# which may not look inside the design, on a flattened netlist without the
# internal names, and strips assertions from the RTL, so no check of the bench
# can catch them. The idle check of this level runs the bench's disable and
# workload runs with a checker on the clock gates and the requests, and fails
# on each. The gate patch changes rtl/fmux.v, so the level top is written again
# from it.
[[fault]]
patch   = "tests/mutants/request_enable_stuck.patch"
command = "env FMUX_LEVEL=fmux4 BUILD_DIR=build/fmux4/idle_check tests/idle/run.sh"
says    = "IDLE CHECK FAIL: request rule, disabled channel 0 requested the shared arithmetic"

[[fault]]
patch   = "tests/mutants/samp_gate_reset_inverted.patch"
build   = "scripts/make_level_top fmux4"
command = "env FMUX_LEVEL=fmux4 BUILD_DIR=build/fmux4/idle_check tests/idle/run.sh"
says    = "IDLE CHECK FAIL: gate rule, clk_samp gate of disabled channel 1 passed an edge"
