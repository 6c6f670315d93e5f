# -----------------------------------------------------------------------------
# clock_balance.tcl       Clock branch balance on global-route parasitics
# -----------------------------------------------------------------------------

# Sourced by the global route stage. The tree is balanced at placement, where
# every clock wire gets one resistance. Routed, the trunks and the SRAM
# branches run on the upper layers and come out faster, while the delay cells
# of the controllers' branches do not change. Here the SRAM clock pins and the
# controllers' flops are brought back to each domain's middle.

source flow/clock_common.tcl

set balance_step  0.08
set balance_cells {sg13g2_dlygate4sd1_1 sg13g2_buf_2}

set block [ord::get_db_block]
foreach {clock gate controller domain} $balance_domains {
    sta::worst_slack_cmd max
    set root [[[$block findInst $gate] findITerm GCLK] getNet]
    lassign [clock_sinks $root] flops macros
    set target [middle_of $flops]

    # SRAM clock pins that came out early get delay cells in front
    foreach name $macros {
        for {set round 0} {$round < 4} {incr round} {
            set gap [expr {$target - [clock_latency $name]}]
            puts [format "Balance %-9s %-60s gap %6.3f ns" $clock $name $gap]
            if {$gap < $balance_step} {
                break
            }
            set cell [expr {$gap > 0.3 ? [lindex $balance_cells 0] : [lindex $balance_cells 1]}]
            # beside the leaf buffer that drives the pin, since the pin lies
            # on the macro's edge where no cell can go
            set pin  [get_pins $name]
            set net  [get_full_name [get_nets -of_objects $pin]]
            lassign [[[$block findITerm $name] getNet] getFirstOutput] driver
            lassign [$driver getAvgXY] found x y
            insert_buffer -net $net -load_pins $pin -buffer_cell $cell \
                -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
                -buffer_name ${domain}_macro_balance -net_name ${domain}_macro_balance_net
            sta::worst_slack_cmd max
        }
    }

    # The controller's branch loses a delay cell when it is late, and gets a
    # small one when it is early. The cell taken out is the one whose own
    # delay comes nearest the gap without passing it by more than half a step.
    set control [controller_sinks $controller]
    for {set round 0} {$round < 8} {incr round} {
        set gap [expr {[middle_of $control] - $target}]
        puts [format "Balance %-9s controller flops late by %6.3f ns" $clock $gap]
        if {$gap < -$balance_step} {
            foreach inst [$block getInsts] {
                if {[string match ${domain}_control_root* [$inst getName]]} {
                    set pin [get_pins [$inst getName]/A]
                }
            }
            set net [get_full_name [get_nets -of_objects $pin]]
            lassign [[$block findITerm [get_full_name $pin]] getAvgXY] found x y
            insert_buffer -net $net -load_pins $pin -buffer_cell [lindex $balance_cells end] \
                -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
                -buffer_name ${domain}_control_trim -net_name ${domain}_control_trim_net
            sta::worst_slack_cmd max
            continue
        }
        if {$gap < $balance_step} {
            break
        }
        set removed    ""
        set removed_by 0.0
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![string match ${domain}_control_delay* $name]} {
                continue
            }
            set delay [expr {[clock_latency $name/X] - [clock_latency $name/A]}]
            if {$delay <= $gap + $balance_step / 2.0 && $delay > $removed_by} {
                set removed    $name
                set removed_by $delay
            }
        }
        if {$removed eq ""} {
            break
        }
        puts [format "Balance %-9s controller delay %s out, %.3f ns" $clock $removed $removed_by]
        remove_buffers $removed
        sta::worst_slack_cmd max
    }
}

# -----------------------------------------------------------------------------
# Early leaves
# -----------------------------------------------------------------------------

# Skew counts from the earliest sink to the latest, and the groups' middles
# above leave sinks early at the ends of some leaves. Each leaf net's sinks
# that arrive more than the window before the domain's latest sink get a
# delay cell of their own in front of them, the largest that keeps them below
# the latest sink. A cell that overshoots is taken out again and the next
# smaller one tried. Routing changes the latencies by some tens of ps, so the
# window leaves room below the limit of 0.6 ns.
set leaf_window 0.42
set leaf_cells  {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_1}

set leaf_count 0
foreach {clock gate controller domain} $balance_domains {
    sta::worst_slack_cmd max
    set root [[[$block findInst $gate] findITerm GCLK] getNet]
    lassign [clock_sinks $root] flops macros
    set control [controller_sinks $controller]
    set sinks [concat $flops $macros $control]

    for {set round 0} {$round < 3} {incr round} {
        set latency {}
        foreach name $sinks {
            dict set latency $name [clock_latency $name]
        }
        set latest [tcl::mathfunc::max {*}[dict values $latency]]
        set floor  [expr {$latest - $leaf_window}]

        # early sinks by the net that feeds them
        set early {}
        dict for {name value} $latency {
            if {$value < $floor} {
                dict lappend early [[$block findITerm $name] getNet] $name
            }
        }
        puts [format "Leaves %-9s round %d latest %.3f ns, %d nets with sinks before %.3f ns" \
            $clock $round $latest [dict size $early] $floor]
        if {![dict size $early]} {
            break
        }

        dict for {net names} $early {
            set x 0
            set y 0
            foreach name $names {
                lassign [[$block findITerm $name] getAvgXY] found px py
                set x [expr {$x + $px}]
                set y [expr {$y + $py}]
            }
            set location [list [expr {$x / [llength $names] / 1000.0}] [expr {$y / [llength $names] / 1000.0}]]
            set pins {}
            foreach name $names {
                lappend pins [get_pins $name]
            }
            set before [latest_of $names]
            foreach cell $leaf_cells {
                set inserted [insert_buffer -net [$net getName] -load_pins $pins -buffer_cell $cell \
                    -location $location -buffer_name ${domain}_leaf_balance \
                    -net_name ${domain}_leaf_balance_net]
                if {$inserted eq ""} {
                    utl::error FLW 402 "no leaf balance cell inserted on [$net getName]"
                }
                sta::worst_slack_cmd max
                if {[latest_of $names] <= $latest - 0.02} {
                    incr leaf_count
                    break
                }
                set inserted_name [get_full_name $inserted]
                if {$inserted_name eq ""} {
                    utl::error FLW 401 "no name for the leaf balance cell"
                }
                remove_buffers $inserted_name
                sta::worst_slack_cmd max
            }
        }
    }
}
puts "Leaves: $leaf_count delay cells inserted"
