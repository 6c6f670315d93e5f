# ------------------------------------------------------------------------------
# fmux.toml               Sign-off configuration of the FMUX
# ------------------------------------------------------------------------------

include  = ["signoff/fmux.limits.toml", "signoff/common.toml"]
design   = "design.json"
patience = 4

[files]
synth = "build/fmux/1_synth.v"
odb   = "build/fmux/6_final.odb"
gds   = "build/fmux/6_final.gds"

# ------------------------------------------------------------------------------
# Hand-off views (make views builds them, make update-views commits them)
# ------------------------------------------------------------------------------

[[rebuilt]]
committed = "views/fmux.lef"
built     = "build/fmux/views/fmux.lef"

[[rebuilt]]
committed = "views/fmux_pins.txt"
built     = "build/fmux/views/fmux_pins.txt"

[[rebuilt]]
committed = "views/fmux_*.sdc"
built     = "build/fmux/views/fmux_*.sdc"

[[rebuilt]]
committed = "views/fmux_*.lib"
built     = "build/fmux/views/fmux_*.lib"

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

# Survivors 15 and 22 of the mutant check. Neither reaches a port: 15 keeps
# channel 1's clk_samp gate open while the channel is disabled, and 22 makes
# channel 0's request to the shared arithmetic in the one cycle in which its
# disable lands, which the ports cannot tell from a disable a cycle later. The
# mutant check runs the bench, which may not look inside the design, on a
# flattened netlist without the internal names, and strips assertions from the
# RTL, so no check of the bench can catch them. The idle check runs the
# bench's disable and workload runs with a checker on the clock gates and the
# requests, and fails on each.
[[fault]]
patch   = "tests/mutants/request_enable_stuck.patch"
command = "make idle-check"
says    = "IDLE CHECK FAIL: request rule, disabled channel 0 requested the shared arithmetic"

[[fault]]
patch   = "tests/mutants/samp_gate_reset_inverted.patch"
command = "make idle-check"
says    = "IDLE CHECK FAIL: gate rule, clk_samp gate of disabled channel 1 passed an edge"
