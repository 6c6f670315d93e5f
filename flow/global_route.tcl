# -----------------------------------------------------------------------------
# global_route.tcl        Global routing, repair and antenna diodes
# -----------------------------------------------------------------------------

set stage_input 4_cts.odb
source flow/common.tcl

set reports $build/reports
set ::clock_tree_built 1
read_sdc constraints/fmux.sdc
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------

# Signals run from Metal2 to TopMetal1 and reach the cells' Metal1 pins
# through vias. TopMetal2 carries only the chip's supply. Metal2 and Metal3
# are held back most, which spreads the load upwards and speeds detailed
# routing.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjust {
    set_global_routing_layer_adjustment $layer $adjustment
}

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

global_route -congestion_report_file $reports/congestion.rpt -verbose

# -----------------------------------------------------------------------------
# Clock balance
# -----------------------------------------------------------------------------

# The legalizer that places inserted cells needs its grid, which the first
# detailed_placement of a session builds. A cell inserted or removed leaves a
# net without a route until the incremental route ends, and such a net reads
# early, so the balance is run a second time on the routed changes.
foreach pass {1 2} {
    estimate_parasitics -global_routing
    global_route -start_incremental
    detailed_placement
    source flow/clock_balance.tcl
    detailed_placement
    global_route -end_incremental
}

estimate_parasitics -global_routing
puts "Timing at global route, before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# -----------------------------------------------------------------------------
# Repair on routed parasitics
# -----------------------------------------------------------------------------

set setup_margin 0.05
set hold_margin  0.05

repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10 -verbose
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10 -verbose

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------

repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose
check_antennas -report_file $reports/antenna_grt.log

global_connect

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

estimate_parasitics -global_routing
puts "Timing at global route, after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $build/5_1_grt.odb
