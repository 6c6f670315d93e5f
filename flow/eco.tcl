# -----------------------------------------------------------------------------
# eco.tcl                 Timing ECO on the routed database
# -----------------------------------------------------------------------------

# Each round starts from the one before and reads its own extraction. The
# port budgets hang on the clock tree and cannot be read twice in a session,
# so the shift and capture modes each get a round of their own after the
# flow's two.
set eco_round [expr {[info exists ::env(FMUX_ECO_ROUND)] ? $::env(FMUX_ECO_ROUND) : 1}]
lassign [dict get {
    1 {5_route 5_3_eco flow}
    2 {5_3_eco 5_4_eco flow}
    3 {5_4_eco 5_5_eco shift}
    4 {5_5_eco 5_6_eco capture}
} [expr {min($eco_round, 4)}]] eco_input eco_output eco_mode

# closing passes name their own databases and mode
if {[info exists ::env(FMUX_ECO_INPUT)]} {
    set eco_input  $::env(FMUX_ECO_INPUT)
    set eco_output $::env(FMUX_ECO_OUTPUT)
    set eco_mode   $::env(FMUX_ECO_MODE)
}
set eco_electrical [expr {$eco_round == 1 || [info exists ::env(FMUX_ECO_ELECTRICAL)]}]
if {$eco_mode ne "flow"} {
    set ::SIGNOFF_MODE $eco_mode
}
set stage_input $eco_input.odb
source flow/common.tcl

set reports $build/reports
set_routing_layers -signal $signal_layers -clock $clock_layers

# Extracted in a session of its own, with each corner's RC. The port budgets
# take their reference pins from the clock arrivals when the SDC is read, so
# the parasitics come first. Read the other way round, a scan input's hold
# was judged 23 ps better than sign-off read it (run r11).
foreach corner $corners {
    read_spef -corner $corner $build/${eco_input}_$corner.spef
}
set ::clock_tree_built 1
read_sdc constraints/fmux.sdc
set_propagated_clock [all_clocks]

puts "Routed, $eco_mode mode"
report_worst_slack -max
report_worst_slack -min
report_tns

# -----------------------------------------------------------------------------
# Net fingerprints
# -----------------------------------------------------------------------------

# Every net whose pins change or move gets its wires destroyed, so that the
# router builds it afresh from the incremental global route.
set block [ord::get_db_block]

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lassign [$inst getLocation] x y
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@$x,$y,[$inst getOrient]"
    }
    return [lsort $pins]
}

proc fingerprints {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        dict set found [$net getName] [net_pins $net]
    }
    return $found
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

remove_fillers
set eco_before [fingerprints]

set eco_masters {}
foreach inst [$block getInsts] {
    dict set eco_masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# Routed, the SRAM clock pins and the upper-layer branches come out faster
# than the global route estimated, so the first round runs the clock balance
# again on the extracted parasitics, then the slew repair behind its delay
# cells and the repair of slew and capacitance on signal nets. The cells that
# it inserts read early until they are routed, so the later rounds leave the
# tree alone and only repair timing.
if {$eco_round == 1} {
    source flow/clock_balance.tcl
    source flow/clock_slew.tcl

    # repair_design sizes its buffers on wire-load models here, so only the
    # buffers of drive 4 and up are left to it. Routed, a drive-1 buffer that
    # it had put on a long net drove 0.35 pF in 1.6 ns, and with drive 1 and
    # 2 barred it took a delay cell.
    set small_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
    set_dont_use $small_buffers
    repair_design -slew_margin 10 -cap_margin 10 -verbose
    unset_dont_use $small_buffers
}
if {$eco_electrical} {

    # repair_design times on wire-load models in this session, because the
    # extraction is read into the timer only. A design limit of 0.88 of a
    # drive-1 cell's 300 fF lists the drivers near their limit on the slow
    # corner's extraction, and each buffer or inverter among them over 0.88
    # of its own limit (300 fF per unit of drive) is sized up. Any other
    # driver in the list, such as a flop whose scan connection crosses the
    # core, gets a buffer beside it for its loads beyond 50 um.
    set cap_sizes {1 2 4 8 16}
    set split {}
    set_max_capacitance 0.264 [current_design]
    for {set round 0} {$round < 3} {incr round} {
        sta::with_output_to_variable report {report_check_types -max_capacitance -violators -digits 4}
        set resized 0
        foreach line [split $report "\n"] {
            if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name load]} {
                continue
            }
            # An input port has no cell to size or split here; signoff's
            # electrical check judges its load with the port's driving cell.
            set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
            if {![llength $pin]} {
                puts [format "Capacitance: port %s %.3f pF, left as it is" $name $load]
                continue
            }
            set inst   [get_cells -of_objects $pin]
            set master [get_property $inst ref_name]
            if {![regexp {^(sg13g2_(?:buf|inv))_([0-9]+)$} $master -> family size]} {

                # the old net keeps its extracted wire until it is routed
                if {[dict exists $split $name]} {
                    continue
                }
                dict set split $name 1
                set net [get_nets -of_objects $pin]
                set sinks [get_pins -of_objects $net -filter "direction==input"]
                lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
                set far {}
                foreach sink $sinks {
                    lassign [[sta::sta_to_db_pin $sink] getAvgXY] found sink_x sink_y
                    if {abs($sink_x - $x) + abs($sink_y - $y) > 50000} {
                        lappend far $sink
                    }
                }
                if {![llength $far]} {
                    set far $sinks
                }
                insert_buffer -net [get_full_name $net] -load_pins $far -buffer_cell sg13g2_buf_4 \
                    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
                    -buffer_name load_split -net_name load_split_net
                puts [format "Capacitance: %s %.3f pF, %s, buffer for %d of %d loads" $name $load $master \
                    [llength $far] [llength $sinks]]
                incr resized
                continue
            }
            set step [lsearch $cap_sizes $size]
            if {$load <= 0.88 * 0.3 * $size || $step < 0 || $step == [llength $cap_sizes] - 1} {
                continue
            }
            set cell ${family}_[lindex $cap_sizes [expr {$step + 1}]]
            replace_cell $inst $cell
            puts [format "Capacitance: %s %.3f pF, %s -> %s" $name $load $master $cell]
            incr resized
        }
        if {!$resized} {
            break
        }
    }
    set_max_capacitance 100 [current_design]

    # The SRAMs' inputs allow 0.595 ns (their Liberty's max_transition), and
    # the P1 buffers' enables and addresses come from the sample path's
    # scheduler, up to 350 um away. Each SRAM input over 90% of its limit on
    # the extraction gets its driver sized up, or a buffer beside the pin
    # where the driver is not a buffer or inverter, or is not a cell's pin.
    set sram_slew [expr {0.9 * 0.5952}]
    for {set round 0} {$round < 4} {incr round} {
        set resized 0
        foreach macro [$block getInsts] {
            if {![[$macro getMaster] isBlock]} {
                continue
            }
            foreach pin [get_pins -of_objects [get_cells [$macro getName]] -filter "direction==input"] {
                set slew [get_property $pin slew_max]
                if {$slew <= $sram_slew} {
                    continue
                }
                set name   [get_full_name $pin]
                set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
                set master port
                if {[llength $driver] == 1} {
                    set inst   [get_cells -of_objects $driver]
                    set master [get_property $inst ref_name]
                }
                if {[regexp {^(sg13g2_(?:buf|inv))_([0-9]+)$} $master -> family size]} {
                    set step [lsearch $cap_sizes $size]
                    if {$step < 0 || $step == [llength $cap_sizes] - 1} {
                        continue
                    }
                    set cell ${family}_[lindex $cap_sizes [expr {$step + 1}]]
                    replace_cell $inst $cell
                    puts [format "SRAM slew: %s %.3f ns, %s -> %s" $name $slew $master $cell]
                } else {
                    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
                    insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin \
                        -buffer_cell sg13g2_buf_4 -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
                        -buffer_name sram_slew -net_name sram_slew_net
                    puts [format "SRAM slew: %s %.3f ns, buffer beside the pin" $name $slew]
                }
                incr resized
            }
        }
        if {!$resized} {
            break
        }
        sta::worst_slack_cmd max
    }
}

# Cells that this round adds have no parasitics until they are routed, so
# the later rounds keep more hold margin.
set setup_margin 0.02
set hold_margin  [expr {$eco_round == 1 ? 0.02 : 0.05}]

if {$eco_mode eq "flow"} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10 -verbose
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2 -verbose

    # Shift mode, as far as a flow-mode session can see it: only what moves
    # hold is switched, test_mode and the clock muxes' arcs, as the shift
    # mode of the constraints sets them. tclk then reaches every domain, and
    # paths between domains get hold checks. The shift mode's port budgets
    # come in round 3.
    set fast_muxes [get_cells {u_occ_samp.u_mux.u_cell u_occ_cell.u_mux.u_cell}]
    set pclk_mux   [get_cells u_pclk_gate.u_mux.u_cell]
    unset_disable_timing -from A0 -to X $fast_muxes
    unset_disable_timing -from A1 -to X $pclk_mux
    set_disable_timing -from A1 -to X $fast_muxes
    set_disable_timing -from A0 -to X $pclk_mux
    set_case_analysis 1 [get_ports test_mode]
    puts "Routed, shift mode"
    report_worst_slack -min
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2 -verbose
} else {

    # Test modes: hold only. Hold repair keeps the mode's setup slack, and
    # the flow's rounds have already repaired func, whose fast-clock setup
    # capture shares. A closing pass repairs setup too where it is missed.
    report_tns -min
    if {[sta::worst_slack_cmd max] < 0} {
        repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10 -verbose
    }

    # Hold repair leaves the paths from input ports alone (scan_in[0] to the
    # first capture enable in capture), so each endpoint of such a path that
    # misses gets delay cells in front of it. This comes first, because the
    # repair below times on its own wire estimates instead of the extraction.
    # The delay cells' slack is judged before they are routed, so these paths
    # keep 0.03 ns more margin.
    set port_margin [expr {$hold_margin + 0.03}]
    for {set round 0} {$round < 3} {incr round} {
        set misses {}
        foreach path [find_timing_paths -path_delay min -slack_max $port_margin -group_path_count 50 -endpoint_path_count 1] {
            set start [get_full_name [get_property $path startpoint]]
            if {[llength [get_ports -quiet $start]]} {
                lappend misses $start [get_full_name [get_property $path endpoint]] [get_property $path slack]
            }
        }
        set added 0
        foreach {start end slack} $misses {
            lassign [[sta::sta_to_db_pin [get_pins $end]] getAvgXY] found x y
            insert_buffer -net [get_full_name [get_nets -of_objects [get_pins $end]]] -load_pins [get_pins $end] \
                -buffer_cell sg13g2_dlygate4sd1_1 -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
                -buffer_name port_hold -net_name port_hold_net
            puts [format "Port hold: %s to %s, %.3f ns" $start $end $slack]
            incr added
        }
        if {!$added} {
            break
        }
        sta::worst_slack_cmd min
    }
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2 -verbose
    puts "Repaired, $eco_mode mode"
    report_worst_slack -min
}

# The cells that kept their master stay where they are; only new and
# resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $eco_masters $name]
        && [dict get $eco_masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of every changed net; the names of the balance script's own
# variables are kept apart from these
set eco_after [fingerprints]
set changed 0
dict for {name pins} $eco_after {
    if {![dict exists $eco_before $name] || [dict get $eco_before $name] ne $pins} {
        set net [$block findNet $name]
        foreach wire [list [$net getWire]] {
            if {$wire ne "NULL" && $wire ne ""} {
                odb::dbWire_destroy $wire
            }
        }
        incr changed
    }
}
puts "ECO: $changed nets changed"

global_route -end_incremental -congestion_report_file $reports/congestion_$eco_output.rpt

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

set route_args [list -output_drc $reports/${eco_output}_drc.rpt -verbose 1]
if {$changed} {
    detailed_route {*}$route_args
}
for {set round 0} {$round < 3} {incr round} {
    if {![check_antennas -report_file $reports/antenna_${eco_output}_$round.log]} {
        break
    }
    repair_antennas sg13g2_antennanp -iterations 1
    detailed_route {*}$route_args
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_antennas -report_file $reports/antenna_$eco_output.log
if {![design_is_routed]} {
    utl::error FLW 501 "Nets are left unrouted after the ECO"
}
report_design_area

write_db $build/$eco_output.odb
