# -----------------------------------------------------------------------------
# shift_hold.tcl          Hold repair in shift mode
# -----------------------------------------------------------------------------

# The flow's own mode runs every register on its functional clock. In shift
# mode tclk reaches the fast domains through their clock muxes and the pclk
# domain through its test gate, so paths between the domains, which are
# bounded crossings in func, become paths of one clock with a hold check, and
# the trees' insertion differs between the domains. This stage repairs hold
# with the shift mode's constraints, after the flow's own repair.

set ::SIGNOFF_MODE     shift
set ::clock_tree_built 1
set stage_input 4_2_repair.odb
source flow/common.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "Shift mode, before repair"
report_worst_slack -min
report_tns -min
report_checks -path_delay min -group_path_count 5 -format end

# The shift mode's setup is timed on tclk at 40 ns, so the repair cannot see
# the functional setup paths; only the endpoints that miss hold are touched.
set hold_margin 0.05
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5 -verbose

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
puts "Shift mode, after repair"
report_worst_slack -min
report_tns -min

write_db $build/4_cts.odb
