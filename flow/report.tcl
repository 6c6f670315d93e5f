# -----------------------------------------------------------------------------
# report.tcl              Placement reports of one mode
# -----------------------------------------------------------------------------

# The mode comes from SIGNOFF_MODE, as in sign-off. The func session also
# reports congestion and utilization and draws the picture.
set stage_input 3_place.odb
source flow/common.tcl

set mode    [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set reports $build/reports
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------

set timing $reports/place_timing_$mode.txt
puts "Timing of mode $mode into $timing"
check_setup > $timing
report_checks -path_delay max -scenes slow -group_path_count 1 -format end >> $timing
report_checks -path_delay min -scenes fast -group_path_count 1 -format end >> $timing
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_tns >> $timing
report_wns >> $timing
report_worst_slack -max >> $timing
report_worst_slack -min >> $timing

if {$mode eq "func"} {

    # -----------------------------------------------------------------------------
    # Utilization and congestion
    # -----------------------------------------------------------------------------

    utl::teeFileBegin $reports/place_area.txt
    report_design_area
    utl::teeFileEnd

    foreach {layer adjustment} $layer_adjust {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    utl::teeFileBegin $reports/place_global_route.txt
    global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt -verbose
    utl::teeFileEnd

    # -----------------------------------------------------------------------------
    # Picture
    # -----------------------------------------------------------------------------

    # cells and macros; the grid would hide them
    save_image -resolution 2.5 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
        $build/place.png
}
