# -----------------------------------------------------------------------------
# scan_stitch.tcl         Scan chains stitched by location
# -----------------------------------------------------------------------------

# Sourced by the global placement stage, with the design placed and the flow
# SDC read, so that each flop's clock comes from the timer.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Chain plan
# -----------------------------------------------------------------------------

# Chains by domain (the level's chain_plan), numbered in the order of their
# pins along the south edge from the west: the capture enables beside the
# controllers at the southwest corner, then clk_cell (west logic), pclk (APB,
# south centre) and clk_samp (centre and east).
set max_chain_length 300
set scan_buffer      sg13g2_buf_4
set scan_tie         sg13g2_tielo

set chains 0
foreach {clock count} $chain_plan {
    incr chains $count
}
set ports 0
foreach bterm [$block getBTerms] {
    if {[string match {scan_in\[*\]} [$bterm getName]]} {
        incr ports
    }
}
if {$ports != $chains} {
    utl::error FLW 110 "The chain plan has $chains chains, the design $ports scan_in ports"
}

# -----------------------------------------------------------------------------
# Flops by domain
# -----------------------------------------------------------------------------

# The clock controllers' own flops (synchronizer, state, select) run on the
# raw clocks ahead of their gates and stay out of the chains. Only their
# capture-enable flops are scanned.
proc is_controller_flop {name} {
    return [expr {([string match u_occ_* $name] || [string match u_pclk_gate.* $name]) &&
                  ![string match *.u_capture_enable $name]}]
}

set domain_of {}
foreach {clock count} $chain_plan {
    foreach register [all_registers -clock $clock -edge_triggered] {
        set inst [sta::sta_to_db_inst $register]
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            continue
        }
        if {[dict exists $domain_of $inst]} {
            utl::error FLW 111 "Flop [$inst getName] is clocked by both [dict get $domain_of $inst] and $clock"
        }
        dict set domain_of $inst $clock
    }
}

set unscanned {}
set scanned   {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    if {[is_controller_flop [$inst getName]]} {
        lappend unscanned $inst
    } elseif {![dict exists $domain_of $inst]} {
        utl::error FLW 112 "Flop [$inst getName] has none of the chain plan's clocks"
    } else {
        lappend scanned $inst
    }
}

# -----------------------------------------------------------------------------
# Synchronizer pairs
# -----------------------------------------------------------------------------

# A synchronizer's first stage is chained right before its second stage,
# which its Q already feeds. No chain can then end on a first stage, and the
# first stage still feeds only the next flop.
proc second_stage {inst} {
    set stages {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[$load getMaster] getName]]} {
            lappend stages $load
        }
    }
    if {[llength $stages] != 1} {
        utl::error FLW 113 "Synchronizer stage [$inst getName] feeds [llength $stages] flops"
    }
    return [lindex $stages 0]
}

proc is_first_stage {inst} {
    return [expr {[string match *sync_meta* [$inst getName]] || [string match *reset_meta* [$inst getName]]}]
}

set paired {}
set units  {}
foreach inst $scanned {
    if {[is_first_stage $inst]} {
        set second [second_stage $inst]
        if {[dict get $domain_of $second] ne [dict get $domain_of $inst]} {
            utl::error FLW 114 "Synchronizer [$inst getName] and its second stage lie in different domains"
        }
        dict set paired $second 1
        lappend units [list $inst $second]
    }
}
foreach inst $scanned {
    if {![dict exists $paired $inst] && ![is_first_stage $inst]} {
        lappend units [list $inst]
    }
}

# -----------------------------------------------------------------------------
# Order by location
# -----------------------------------------------------------------------------

# Each domain's flops are cut into equal stripes from west to east, one for
# each of its chains. A chain runs north through the west half of its stripe
# and back south through the east half, so that both of its ends lie near
# its pins on the south edge. Within a half it snakes across in bands.
set band_height 20.0

proc unit_location {unit} {
    global dbu
    lassign [[lindex $unit 0] getLocation] x y
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc snake {units north} {
    global band_height
    set keyed {}
    foreach unit $units {
        lassign [unit_location $unit] x y
        set band [expr {int(floor($y / $band_height))}]
        if {!$north} {
            set band [expr {-$band}]
        }
        set across [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $across $unit]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

proc flop_count {units} {
    set count 0
    foreach unit $units {
        incr count [llength $unit]
    }
    return $count
}

set chain_flops {}
set chain_clock {}
set chain 0
foreach {clock count} $chain_plan {
    set domain_units {}
    foreach unit $units {
        if {[dict get $domain_of [lindex $unit 0]] eq $clock} {
            lassign [unit_location $unit] x y
            lappend domain_units [list $x $unit]
        }
    }
    set domain_units [lmap entry [lsort -real -index 0 $domain_units] {lindex $entry 1}]
    set total [flop_count $domain_units]

    set start 0
    set taken 0
    for {set stripe 0} {$stripe < $count} {incr stripe} {
        set goal [expr {round($total * ($stripe + 1) / double($count))}]
        set end  $start
        while {$end < [llength $domain_units] && ($taken < $goal || $stripe == $count - 1)} {
            incr taken [llength [lindex $domain_units $end]]
            incr end
        }
        set members [lrange $domain_units $start [expr {$end - 1}]]
        set start $end

        set half   [expr {[llength $members] / 2}]
        set ordered [concat [snake [lrange $members 0 [expr {$half - 1}]] 1] \
                            [snake [lrange $members $half end] 0]]
        set flops [concat {*}$ordered]
        if {[llength $flops] > $max_chain_length} {
            utl::error FLW 115 "Chain $chain ($clock) has [llength $flops] flops, more than $max_chain_length"
        }
        dict set chain_flops $chain $flops
        dict set chain_clock $chain $clock
        incr chain
    }
}

# -----------------------------------------------------------------------------
# Connections
# -----------------------------------------------------------------------------

# scan_en reaches the chains behind its port buffer; repair at detailed
# placement builds the tree below it.
set scan_enable [[$block findBTerm scan_en] getNet]
set port_loads  [$scan_enable getITerms]
if {[llength $port_loads] == 1 && [string match sg13g2_buf_* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
    set scan_enable [[[[lindex $port_loads 0] getInst] findITerm X] getNet]
}

proc add_cell {master_name name x y} {
    global db block dbu
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc pin_x {bterm} {
    global dbu
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}

# Port buffers go just inside the core below their pins.
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu) + 1.0}]

foreach chain [dict keys $chain_flops] {
    set flops [dict get $chain_flops $chain]

    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set buffer   [add_cell $scan_buffer scan_in_buffer_$chain [pin_x $scan_in] $core_bottom]
    set previous [odb::dbNet_create $block scan_chain_in_$chain]
    [$buffer findITerm A] connect [$scan_in getNet]
    [$buffer findITerm X] connect $previous

    foreach inst $flops {
        [$inst findITerm SCD] connect $previous
        [$inst findITerm SCE] connect $scan_enable
        set previous [[$inst findITerm Q] getNet]
    }

    # The RTL ties scan_out low until now.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$scan_out getNet]
    foreach iterm [$port_net getITerms] {
        set tie [$iterm getInst]
        if {[[$tie getMaster] getName] ne $scan_tie} {
            utl::error FLW 116 "scan_out\[$chain\] is driven by [$tie getName], not a tie cell"
        }
        odb::dbInst_destroy $tie
    }
    set buffer [add_cell $scan_buffer scan_out_buffer_$chain [pin_x $scan_out] $core_bottom]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $port_net
}

# Unscanned flops hold their scan inputs low, each with a tie cell beside it.
set index 0
foreach inst $unscanned {
    lassign [unit_location [list $inst]] x y
    set tie [add_cell $scan_tie scan_tie_$index $x $y]
    incr index
    # The net's name differs from the cell's, so that written netlists stay legal.
    set net [odb::dbNet_create $block "[$tie getName]_low"]
    [$tie findITerm L_LO] connect $net
    [$inst findITerm SCD] connect $net
    [$inst findITerm SCE] connect $net
}

# -----------------------------------------------------------------------------
# Chain report
# -----------------------------------------------------------------------------

set report [open $build/reports/scan_chains.txt w]
puts $report [format "%-6s %-9s %6s  %-72s %s" chain domain flops first last]
foreach chain [dict keys $chain_flops] {
    set flops [dict get $chain_flops $chain]
    puts $report [format "%-6d %-9s %6d  %-72s %s" $chain [dict get $chain_clock $chain] [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report
puts [exec cat $build/reports/scan_chains.txt]
puts "Scan chains: [llength $scanned] flops in $chains chains, [llength $unscanned] controller flops tied off"
