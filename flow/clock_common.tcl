# -----------------------------------------------------------------------------
# clock_common.tcl        Clock sinks and latencies for the balance
# -----------------------------------------------------------------------------

set balance_domains {
    clk_samp u_occ_samp.u_gate.u_cell u_occ_samp samp
    clk_cell u_occ_cell.u_gate.u_cell u_occ_cell cell
}

# The slow corner's late latency of the clock's active edge at a pin, in ns.
proc clock_latency {name} {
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
    return $latest
}

proc middle_of {names} {
    set values {}
    foreach name $names {
        lappend values [clock_latency $name]
    }
    return [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
}

# Sinks behind a net: through buffers, delay cells, inverters and clock
# gates, down to flop and SRAM clock pins.
proc clock_sinks {net} {
    set flops  {}
    set macros {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set name   "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[$master isBlock]} {
            lappend macros $name
        } elseif {[regexp {^sg13g2_(buf|dlygate|inv|slgcp)} [$master getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lassign [clock_sinks [$output getNet]] inner_flops inner_macros
                    lappend flops {*}$inner_flops
                    lappend macros {*}$inner_macros
                }
            }
        } else {
            lappend flops $name
        }
    }
    return [list $flops $macros]
}

proc latest_of {names} {
    set values {}
    foreach name $names {
        lappend values [clock_latency $name]
    }
    return [tcl::mathfunc::max {*}$values]
}

# The clock pins of a controller's own flops, which sit on a branch of their
# own; the capture enables and the gate are not part of it.
proc controller_sinks {controller} {
    set control {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[string match $controller.* $name] && [$inst findITerm CLK] ne "NULL"
            && ![string match *capture_enable* $name] && ![string match $controller.u_gate.* $name]} {
            lappend control $name/CLK
        }
    }
    return $control
}
