# -----------------------------------------------------------------------------
# eco_extract.tcl         Parasitics of the routed database for the ECO
# -----------------------------------------------------------------------------

# Extraction rewrites the router's patches in the session's database, so it
# runs in a session of its own and the ECO reads its SPEF.
set eco_round [expr {[info exists ::env(FMUX_ECO_ROUND)] ? $::env(FMUX_ECO_ROUND) : 1}]
set eco_input [dict get {1 5_route 2 5_3_eco 3 5_4_eco 4 5_5_eco} $eco_round]
set stage_input $eco_input.odb
source flow/common.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/$eco_input.spef
