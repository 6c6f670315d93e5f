# -----------------------------------------------------------------------------
# cts.tcl                 Clock trunks, trees and branch balancing
# -----------------------------------------------------------------------------

set stage_input 3_place.odb
source flow/common.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc location_of {iterm} {
    global dbu
    lassign [$iterm getAvgXY] found x y
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc output_net {inst_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getNet] getName]
        }
    }
    utl::error FLW 201 "$inst_name drives no net"
}

# the input pin of the buffer that drives a net
proc driver_input {net_name} {
    set driver [[[ord::get_db_block] findNet $net_name] getFirstOutput]
    return "[[$driver getInst] getName]/A"
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc load_iterms {net_name} {
    set found {}
    foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getIoType] eq "INPUT"} {
            lappend found $iterm
        }
    }
    return $found
}

# A buffer that takes over the given loads of a net, placed at a point in um.
# Its net gets a name of its own: a net and an instance of one name make
# the SPEF's coupling entries ambiguous.
proc split_loads {net_name loads cell location name} {
    set pins {}
    foreach iterm $loads {
        lappend pins [get_pins [iterm_name $iterm]]
    }
    set buffer [insert_buffer -net $net_name -load_pins $pins -buffer_cell $cell \
        -location $location -buffer_name $name -net_name ${name}_net]
    return [output_net [get_full_name $buffer]]
}

# The slow corner's late latency of the clock's rising edge at each pin, in
# ns. Only clock paths count: a flop's clock pin also sees data arrivals
# through the gates' enables. A pin behind an inverter sees the clock fall.
proc latencies {pins} {
    sta::worst_slack_cmd max
    set found {}
    foreach name $pins {
        set vertex [lindex [[get_pins $name] vertices] 0]
        set latest ""
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ slow \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
                continue
            }
            set edge [expr {$mark eq "^" ? "rise" : "fall"}]
            set latency [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e9}]
            if {$latest eq "" || $latency > $latest} {
                set latest $latency
            }
        }
        $paths finish
        if {$latest ne ""} {
            lappend found $latest
        }
    }
    return $found
}

proc spread {values} {
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

# The gates and port pins sit at the southwest corner, and the trunk runs
# east, then north, to the middle of each domain's sinks.
set domains {
    samp u_occ_samp.u_gate.u_cell clk_samp
    cell u_occ_cell.u_gate.u_cell clk_cell
    apb  u_pclk_gate.u_gate.u_cell pclk
}
set controllers {
    samp u_occ_samp
    cell u_occ_cell
}

# The tree builder takes a net whose driver is one of its own buffers for a
# finished tree and skips it, so trunks and roots use the largest buffer and
# the trees the smaller ones.
set trunk_buffer     sg13g2_buf_16
set trunk_step       500.0
set root_buffer      sg13g2_buf_16
set tree_buffers     {sg13g2_buf_4 sg13g2_buf_8}
set port_buffer      sg13g2_buf_8
set delay_cells      {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set balance_step     0.08

# fmux builds one tree for each domain's flops. fmux4's logic band is wider
# than one tree can span within the insertion limit, so its fast domains'
# flops are cut into regions of equal flop count (columns by rows), and
# every group of a domain gets a repeated trunk of its own from the first
# trunk buffer, which the kit's fanout limit holds to eight groups (FMUX
# specification, section 14).
set level_regions {
    fmux  {samp {1 1} cell {1 1} apb {1 1}}
    fmux4 {samp {4 1} cell {2 2} apb {1 1}}
}
set clock_regions [dict get $level_regions $level]

# The logic lies below the macro rows and their halo.
set macro_floor 1e9
set macro_top   0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_floor [expr {min($macro_floor, [[$inst getBBox] yMin] / double($dbu))}]
        set macro_top   [expr {max($macro_top, [[$inst getBBox] yMax] / double($dbu))}]
    }
}
set logic_top    [expr {$macro_floor - $macro_halo - 10.0}]
set macro_middle [expr {($macro_floor + $macro_top) / 2.0}]
set macro_top_edge [expr {$macro_top + $macro_halo + 5.0}]

estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Clock port buffers
# -----------------------------------------------------------------------------

set port_nets {}
foreach port {clk_samp clk_cell pclk tclk} {
    set bterm [$block findBTerm $port]
    set bbox  [$bterm getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2.0 / $dbu}]
    set location [list $x 40.0]
    set buffer [insert_buffer -net $port -buffer_cell $port_buffer -location $location \
        -buffer_name ${port}_in -net_name ${port}_in_net]
    dict set port_nets $port [output_net [get_full_name $buffer]]
}

# -----------------------------------------------------------------------------
# Regional trunks
# -----------------------------------------------------------------------------

# Points along a path of straight segments in um: the first repeater at
# first_step from its start, then one every trunk_step at most, the last one
# at its end.
proc path_points {waypoints first_step} {
    global trunk_step
    set lengths {}
    set total 0.0
    foreach from [lrange $waypoints 0 end-1] to [lrange $waypoints 1 end] {
        set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
        lappend lengths $length
        set total [expr {$total + $length}]
    }
    set first [expr {min($first_step, $total / 2.0)}]
    set count [expr {max(1, int(ceil(($total - $first) / $trunk_step)))}]
    set distances [list $first]
    for {set index 1} {$index <= $count} {incr index} {
        lappend distances [expr {$first + ($total - $first) * $index / double($count)}]
    }
    set points {}
    foreach distance $distances {
        set walked 0.0
        foreach from [lrange $waypoints 0 end-1] to [lrange $waypoints 1 end] length $lengths {
            if {$distance <= $walked + $length || $to eq [lindex $waypoints end]} {
                set part [expr {$length > 0 ? min(1.0, ($distance - $walked) / $length) : 0.0}]
                lassign $from x0 y0
                lassign $to x1 y1
                lappend points [list [expr {$x0 + ($x1 - $x0) * $part}] [expr {$y0 + ($y1 - $y0) * $part}]]
                break
            }
            set walked [expr {$walked + $length}]
        }
    }
    return $points
}

# A repeated trunk from a net along the waypoints to a root buffer at the
# last one, which takes over the given loads. Returns the net that feeds the
# root and the root's output net.
proc group_trunk {net loads waypoints name {first_step 100.0}} {
    global trunk_buffer root_buffer
    set index 0
    foreach point [path_points $waypoints $first_step] {
        set net [split_loads $net $loads $trunk_buffer $point ${name}_trunk_$index]
        set loads [load_iterms $net]
        incr index
    }
    set root [split_loads $net $loads $root_buffer [lindex $waypoints end] ${name}_root]
    return [list $net $root]
}

proc centroid {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [location_of $iterm] along up
        set x [expr {$x + $along}]
        set y [expr {$y + $up}]
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# Flops cut into columns of equal count from west to east, each column into
# rows of equal count from south to north.
proc flop_regions {flops columns rows} {
    set keyed {}
    foreach iterm $flops {
        lappend keyed [list {*}[location_of $iterm] $iterm]
    }
    set keyed [lsort -real -index 0 $keyed]
    set regions {}
    for {set column 0} {$column < $columns} {incr column} {
        set first [expr {[llength $keyed] * $column / $columns}]
        set last  [expr {[llength $keyed] * ($column + 1) / $columns - 1}]
        set strip [lsort -real -index 1 [lrange $keyed $first $last]]
        for {set row 0} {$row < $rows} {incr row} {
            set low  [expr {[llength $strip] * $row / $rows}]
            set high [expr {[llength $strip] * ($row + 1) / $rows - 1}]
            lappend regions [lmap entry [lrange $strip $low $high] {lindex $entry 2}]
        }
    }
    return $regions
}

# The widest gap between macro columns, where a trunk can cross the macro
# rows to the north channel.
proc macro_channel_x {} {
    global dbu
    set spans {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend spans [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
        }
    }
    set spans [lsort -real -index 0 $spans]
    set reach [lindex $spans 0 1]
    set best_width 0.0
    set best_x [lindex $spans 0 0]
    foreach span [lrange $spans 1 end] {
        lassign $span low high
        if {$low - $reach > $best_width} {
            set best_width [expr {$low - $reach}]
            set best_x [expr {($low + $reach) / 2.0}]
        }
        set reach [expr {max($reach, $high)}]
    }
    return $best_x
}

# Every group of the domain gets its own trunk from one buffer beside the
# gate: the flop regions, the channel clock gates, the lower row's SRAM
# clock pins, and the north channel, whose trunk crosses the macro rows in
# the widest gap between them.
proc regional_trunks {domain net flops north macros gates gate_x gate_y} {
    global clock_regions trunk_buffer logic_top macro_top_edge tree_nets groups
    lassign [dict get $clock_regions $domain] columns rows
    set start [list [expr {$gate_x + 5.0}] $gate_y]
    set net [split_loads $net [load_iterms $net] $trunk_buffer $start ${domain}_trunk_0]

    set index 0
    foreach loads [flop_regions $flops $columns $rows] {
        lassign [centroid $loads] root_x root_y
        set root_y [expr {min($root_y, $logic_top)}]
        set name ${domain}_region_$index
        lassign [group_trunk $net $loads [list $start [list $root_x [lindex $start 1]] [list $root_x $root_y]] $name] \
            feed root
        lappend tree_nets $root
        dict set groups $domain $name [list $feed [driver_input $root] $loads]
        puts [format "Region %-5s %-14s %5d flops, root at (%.0f, %.0f)" $domain $name [llength $loads] $root_x $root_y]
        incr index
    }

    if {[llength $gates]} {
        lassign [centroid $gates] root_x root_y
        set root_y [expr {min($root_y, $logic_top)}]
        lassign [group_trunk $net $gates [list $start [list $root_x [lindex $start 1]] [list $root_x $root_y]] \
            ${domain}_gate] feed root
        lappend tree_nets $root
        foreach iterm $gates {
            set name  [[$iterm getInst] getName]
            set gated [output_net $name]
            lappend tree_nets $gated
            dict set groups $domain $name [list $feed [iterm_name $iterm] [load_iterms $gated]]
        }
    }

    if {[llength $macros]} {
        set root_x [lindex [centroid $macros] 0]
        lassign [group_trunk $net $macros [list $start [list $root_x [lindex $start 1]] [list $root_x $logic_top]] \
            ${domain}_macro] feed root
        lappend tree_nets $root
        foreach iterm $macros {
            dict set groups $domain [iterm_name $iterm] [list $root [iterm_name $iterm] [list $iterm]]
        }
    }

    # The north sinks are split at the widest gap between macro columns into
    # a west and an east group. Each trunk runs below the macro rows to its
    # root's x and crosses the rows in one unbuffered hop, since no cell can
    # stand in the rows or their halos.
    set channel_x [macro_channel_x]
    set halves {}
    foreach iterm $north {
        dict lappend halves [expr {[lindex [location_of $iterm] 0] < $channel_x ? "north_west" : "north_east"}] $iterm
    }
    foreach half {north_west north_east} {
        if {![dict exists $halves $half]} {
            continue
        }
        set loads [dict get $halves $half]
        lassign [centroid $loads] root_x root_y
        lassign [group_trunk $net $loads [list $start [list $root_x [lindex $start 1]] [list $root_x $logic_top]] \
            ${domain}_${half}_below] feed crossing
        lassign [group_trunk $crossing [load_iterms $crossing] [list [list $root_x $macro_top_edge] [list $root_x $root_y]] \
            ${domain}_$half 0.0] feed root
        lappend tree_nets $root
        dict set groups $domain $half [list $feed [driver_input $root] $loads]
    }
}


# -----------------------------------------------------------------------------
# Trunks
# -----------------------------------------------------------------------------

# Each domain's gate output is split into groups: the flops below the macro
# rows, the lower row's SRAM clock pins, the channel clock gates, and the
# north channel. Each group gets its own root at the trunk's end, so that the
# gated flops see one gate delay, not a whole branch of the tree, ahead of
# their own tree.
set tree_nets {}
set groups    {}
foreach {domain gate port} $domains {
    set net [output_net $gate]
    set loads [load_iterms $net]
    set flops  {}
    set macros {}
    set gates  {}
    set sinks  {}
    set north  {}
    set north_x 0.0
    set north_y 0.0
    foreach iterm $loads {
        set master [[$iterm getInst] getMaster]
        set point  [location_of $iterm]
        if {[$master isBlock] && [lindex $point 1] > $macro_middle} {
            lappend north $iterm
            set north_x [expr {$north_x + [lindex $point 0]}]
            set north_y [expr {$north_y + [lindex $point 1]}]
            continue
        } elseif {[$master isBlock]} {
            lappend macros $iterm
            continue
        } elseif {[string match *lgcp* [$master getName]]} {
            lappend gates $iterm
        } elseif {[lindex $point 1] > $macro_floor} {
            lappend north $iterm
            set north_x [expr {$north_x + [lindex $point 0]}]
            set north_y [expr {$north_y + [lindex $point 1]}]
            continue
        } else {
            lappend flops $iterm
        }
        lappend sinks $point
    }

    # middle of the box of the flops and gates below the macro rows
    set xs {}
    set ys {}
    foreach point $sinks {
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
    }
    lassign [spread $xs] x_low x_high
    lassign [spread $ys] y_low y_high
    set tap_x [expr {($x_low + $x_high) / 2.0}]
    set tap_y [expr {min(($y_low + $y_high) / 2.0, $logic_top)}]

    lassign [location_of [[[ord::get_db_block] findInst $gate] findITerm GCLK]] gate_x gate_y
    puts [format "Trunk %-5s %5d flops %4d north %2d macros %2d gates, from (%.0f, %.0f) to (%.0f, %.0f)" \
        $domain [llength $flops] [llength $north] [llength $macros] [llength $gates] $gate_x $gate_y $tap_x $tap_y]

    lassign [dict get $clock_regions $domain] columns rows
    if {$columns * $rows > 1} {
        regional_trunks $domain $net $flops $north $macros $gates $gate_x $gate_y
        continue
    }

    # repeaters along the path, east first, the first one beside the gate
    set points [list [list [expr {$gate_x + 5.0}] $gate_y]]
    set length [expr {abs($tap_x - $gate_x) + abs($tap_y - $gate_y)}]
    set count  [expr {max(1, int(ceil($length / $trunk_step)))}]
    for {set index 1} {$index <= $count} {incr index} {
        set along [expr {$length * $index / double($count)}]
        set east  [expr {abs($tap_x - $gate_x)}]
        if {$along <= $east} {
            set x [expr {$gate_x + ($tap_x > $gate_x ? 1 : -1) * $along}]
            set y $gate_y
        } else {
            set x $tap_x
            set y [expr {$gate_y + ($tap_y > $gate_y ? 1 : -1) * ($along - $east)}]
        }
        lappend points [list $x $y]
    }
    set index 0
    foreach point $points {
        set net [split_loads $net [load_iterms $net] $trunk_buffer $point ${domain}_trunk_$index]
        incr index
    }

    # group roots at the trunk's end
    set tap [list $tap_x $tap_y]
    if {[llength $flops]} {
        set root [split_loads $net $flops $root_buffer $tap ${domain}_flop_root]
        lappend tree_nets $root
        dict set groups $domain flops [list $net [driver_input $root] $flops]
    }
    # The port registers in the channel north of the macros, and the top
    # macro row whose pins face that channel, get a root of their own there,
    # so that no leaf wire crosses the macro rows.
    if {[llength $north]} {
        set count [llength $north]
        set point [list [expr {$north_x / $count}] [expr {$north_y / $count}]]
        set root [split_loads $net $north $root_buffer $point ${domain}_north_root]
        lappend tree_nets $root
        dict set groups $domain north [list $net [driver_input $root] $north]
    }
    if {[llength $macros]} {
        set root [split_loads $net $macros $root_buffer [list $tap_x $logic_top] ${domain}_macro_root]
        lappend tree_nets $root
        foreach iterm $macros {
            dict set groups $domain [iterm_name $iterm] [list $root [iterm_name $iterm] [list $iterm]]
        }
    }
    if {[llength $gates]} {
        set root [split_loads $net $gates $root_buffer $tap ${domain}_gate_root]
        lappend tree_nets $root
    }
    foreach iterm $gates {
        set name  [[$iterm getInst] getName]
        set gated [output_net $name]
        lappend tree_nets $gated
        dict set groups $domain $name [list $net [iterm_name $iterm] [load_iterms $gated]]
    }
}

# -----------------------------------------------------------------------------
# Trees
# -----------------------------------------------------------------------------

# The kit's fanout limit of 8 binds the clock too, so leaves hold at most 8.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
clock_tree_synthesis -clk_nets [join $tree_nets " "] \
    -buf_list $tree_buffers -root_buf [lindex $tree_buffers end] \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 300 -apply_ndr none -repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts

# -----------------------------------------------------------------------------
# Group balancing
# -----------------------------------------------------------------------------

# Each group's middle is brought up to the latest group's with delay cells in
# front of its root, since the tree builder balances each net on its own.
# The lower row's SRAM clock pins are balanced one by one.
proc group_pins {iterms} {
    set pins {}
    foreach iterm $iterms {
        lappend pins [iterm_name $iterm]
    }
    return $pins
}

proc sink_pins {iterms} {
    set pins {}
    foreach iterm $iterms {
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match *lgcp* $master]} {
            continue
        }
        lappend pins [iterm_name $iterm]
    }
    return $pins
}

proc delay_cell {gap} {
    global delay_cells
    if {$gap > 0.6} {
        return [lindex $delay_cells 0]
    } elseif {$gap > 0.3} {
        return [lindex $delay_cells 1]
    }
    return [lindex $delay_cells end]
}

proc group_middle {pins} {
    lassign [spread [latencies $pins]] low high
    return [expr {($low + $high) / 2.0}]
}

foreach {domain entries} $groups {
    for {set round 0} {$round < 8} {incr round} {
        set middles {}
        dict for {name entry} $entries {
            lassign $entry feed input iterms
            dict set middles $name [group_middle [sink_pins $iterms]]
        }
        # A macro pin is only ever delayed, and never sets the target.
        set references {}
        dict for {name middle} $middles {
            if {![string match */?_CLK $name]} {
                lappend references $middle
            }
        }
        set target [tcl::mathfunc::max {*}$references]
        set changed 0
        dict for {name middle} $middles {
            set gap [expr {$target - $middle}]
            puts [format "Balance %-5s round %d %-40s middle %.3f ns gap %.3f ns" $domain $round $name $middle $gap]
            if {$gap < $balance_step} {
                continue
            }
            lassign [dict get $entries $name] feed input iterms
            set cell [delay_cell $gap]
            set pin [get_pins $input]
            set net [get_full_name [get_nets -of_objects $pin]]
            lassign [location_of [[ord::get_db_block] findITerm $input]] x y
            insert_buffer -net $net -load_pins $pin -buffer_cell $cell -location [list $x $y] \
                -buffer_name ${domain}_balance -net_name ${domain}_balance_net
            set changed 1
        }
        if {!$changed} {
            break
        }
    }
}

# -----------------------------------------------------------------------------
# Controller branches
# -----------------------------------------------------------------------------

# The controllers' own flops run ahead of their gate. They get their own
# branch from the port buffer, delayed to the domain's middle, so that they
# stay within the domain's skew.
foreach {domain controller} $controllers {
    set port [dict get [dict create samp clk_samp cell clk_cell] $domain]
    set net  [dict get $port_nets $port]
    set loads {}
    foreach iterm [load_iterms $net] {
        if {![string match $controller.u_mux.* [[$iterm getInst] getName]]} {
            lappend loads $iterm
        }
    }
    lassign [location_of [lindex $loads 0]] x y
    set branch [split_loads $net $loads $port_buffer [list $x $y] ${domain}_control_root]

    # The kit's fanout limit of 8 holds here too, so the branch ends in two
    # leaf buffers.
    set half [expr {([llength $loads] + 1) / 2}]
    split_loads $branch [lrange $loads 0 [expr {$half - 1}]] $port_buffer [list $x $y] ${domain}_control_leaf
    split_loads $branch [lrange $loads $half end] $port_buffer [list $x $y] ${domain}_control_leaf

    # every sink of the domain, the controller's flops aside
    set domain_pins {}
    dict for {name entry} [dict get $groups $domain] {
        lappend domain_pins {*}[sink_pins [lindex $entry 2]]
    }
    set control_pins [group_pins $loads]
    set control_input [driver_input $branch]

    for {set round 0} {$round < 12} {incr round} {
        set target [group_middle $domain_pins]
        set middle [group_middle $control_pins]
        set gap [expr {$target - $middle}]
        puts [format "Controller %-5s round %d middle %.3f ns target %.3f ns gap %.3f ns" $domain $round $middle $target $gap]
        if {$gap < $balance_step} {
            break
        }
        set cell [delay_cell $gap]
        set pin [get_pins $control_input]
        set net [get_full_name [get_nets -of_objects $pin]]
        insert_buffer -net $net -load_pins $pin -buffer_cell $cell -location [list $x $y] \
            -buffer_name ${domain}_control_delay -net_name ${domain}_control_delay_net
    }
}

# -----------------------------------------------------------------------------
# Test clock branch
# -----------------------------------------------------------------------------

# The capture-enable flops and the pclk gate's pulse flop take tclk straight
# from its port, while in shift every other register takes it through a
# domain's tree. Their branch is delayed to the fast domains' middle, so that
# the ends of the chain that holds them sit near the shift clock's mean
# arrival and need no hold buffers at the scan ports.
set net [dict get $port_nets tclk]
set loads {}
foreach iterm [load_iterms $net] {
    if {![string match sg13g2_mux2* [[[$iterm getInst] getMaster] getName]]} {
        lappend loads $iterm
    }
}
lassign [location_of [lindex $loads 0]] x y
set branch [split_loads $net $loads $port_buffer [list $x $y] test_direct_root]
set direct_pins  [group_pins $loads]
set direct_input [driver_input $branch]

set fast_pins {}
foreach domain {samp cell} {
    dict for {name entry} [dict get $groups $domain] {
        lappend fast_pins {*}[sink_pins [lindex $entry 2]]
    }
}
for {set round 0} {$round < 12} {incr round} {
    set target [group_middle $fast_pins]
    set middle [group_middle $direct_pins]
    set gap [expr {$target - $middle}]
    puts [format "Test clock round %d middle %.3f ns target %.3f ns gap %.3f ns" $round $middle $target $gap]
    if {$gap < $balance_step} {
        break
    }
    set pin [get_pins $direct_input]
    set net [get_full_name [get_nets -of_objects $pin]]
    insert_buffer -net $net -load_pins $pin -buffer_cell [delay_cell $gap] -location [list $x $y] \
        -buffer_name test_direct_delay -net_name test_direct_delay_net
}

# -----------------------------------------------------------------------------
# Legalization
# -----------------------------------------------------------------------------

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_latency -include_internal_latency
report_design_area

write_db $build/4_1_cts.odb
