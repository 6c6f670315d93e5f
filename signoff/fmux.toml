# ------------------------------------------------------------------------------
# fmux.toml               Sign-off configuration of the FMUX
# ------------------------------------------------------------------------------

include  = "signoff/fmux.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/fmux/1_synth.v"
odb   = "build/fmux/6_final.odb"
gds   = "build/fmux/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fmux.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fmux.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/fmux.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after placement"

# ------------------------------------------------------------------------------
# Clocks and ports in the modes that the locked limits leave out
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "tclk"
modes          = ["func"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = "clk_samp*"
modes          = ["shift"]
period_ns      = 9.1146
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = "clk_cell*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.port]]
name      = "cell_ready*"
modes     = ["func", "capture"]
output_ns = [0.0, 5.5]

[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name     = "cell_*"
modes    = ["capture"]
input_ns = [0.0, 4.5]

[[timing.port]]
name      = "ifft_*"
modes     = ["capture"]
input_ns  = [0.0, 3.6]
output_ns = [0.0, 4.1]

[[timing.port]]
name      = "up_*"
modes     = ["capture"]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "apb_*"
modes     = ["capture"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10
