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
