# -----------------------------------------------------------------------------
# route.tcl               Detailed routing and antenna repair
# -----------------------------------------------------------------------------

set stage_input 5_2_fill.odb
source flow/common.tcl

set reports $build/reports
set_routing_layers -signal $signal_layers -clock $clock_layers

# -----------------------------------------------------------------------------
# Detailed routing
# -----------------------------------------------------------------------------

# The layer range comes from set_routing_layers, the guides from the global
# route stage's database.
if {![grt::have_routes]} {
    utl::error FLW 302 "$stage_input holds no global route"
}
set route_args [list -output_drc $reports/route_drc.rpt -output_maze $build/logs/maze.log \
    -drc_report_iter_step 5 -verbose 1]

detailed_route {*}$route_args

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------

# A diode needs a free site, so the fill around each offender is taken out
# for the repair and put back afterwards.
for {set round 0} {$round < 3} {incr round} {
    if {![check_antennas -report_file $reports/antenna_route_$round.log]} {
        break
    }
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route {*}$route_args
}

check_antennas -report_file $reports/antenna_route.log
if {![design_is_routed]} {
    utl::error FLW 301 "Nets are left unrouted"
}
report_design_area

write_db $build/5_route.odb
