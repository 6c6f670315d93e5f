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
