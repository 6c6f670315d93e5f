# -----------------------------------------------------------------------------
# clock_report.tcl        Clock insertion and skew per corner and mode
# -----------------------------------------------------------------------------

# Run in openroad with FMUX_ODB (database), SIGNOFF_MODE (func, shift or
# capture) and optionally FMUX_SPEF (extracted parasitics; else estimates
# from the global route when the database holds one, or from placement). Exits 1 when a sink is late or a domain is spread too far, and
# when nothing could be measured.

set insertion_limit 3.5
set skew_limit      0.6
set worst_count     5

# two macros a channel (FMUX specification, sections 1 and 14)
set level [expr {[info exists ::env(FMUX_LEVEL)] ? $::env(FMUX_LEVEL) : "fmux"}]
set stated_macros {fmux 6 fmux4 8}

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams        {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist}
set views {
    slow sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C
    typ  sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C
    fast sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C
}

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

if {![info exists ::env(FMUX_ODB)] || ![file exists $::env(FMUX_ODB)]} {
    fail "no database (FMUX_ODB)"
}
if {![info exists ::env(SIGNOFF_MODE)] || $::env(SIGNOFF_MODE) ni {func shift capture}} {
    fail "SIGNOFF_MODE must be func, shift or capture"
}
set mode $::env(SIGNOFF_MODE)
if {![dict exists $stated_macros $level]} {
    fail "no stated figures for level $level (levels [dict keys $stated_macros])"
}

define_corners slow typ fast
foreach {corner cells sram_view} $views {
    read_liberty -corner $corner $platform_dir/lib/$cells.lib
    foreach sram $srams {
        read_liberty -corner $corner $sram_dir/lib/${sram}_$sram_view.lib
    }
}
read_db $::env(FMUX_ODB)

set ::clock_tree_built 1
read_sdc constraints/fmux.sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

if {[info exists ::env(FMUX_SPEF)] && $::env(FMUX_SPEF) ne ""} {
    if {![file exists $::env(FMUX_SPEF)]} {
        fail "no parasitics $::env(FMUX_SPEF)"
    }
    # each corner's RC copy of the extraction where the flow wrote one
    set parasitics "extracted"
    foreach corner {slow typ fast} {
        set spef $::env(FMUX_SPEF)
        if {[file exists [file rootname $spef]_$corner.spef]} {
            set spef [file rootname $spef]_$corner.spef
            set parasitics "extracted, with each corner's RC"
        }
        read_spef -corner $corner $spef
    }
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "global route estimate"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# -----------------------------------------------------------------------------
# Sinks and their domains
# -----------------------------------------------------------------------------

# A sink's domain is found by walking its clock net back to a controller's
# gate, or to a clock port for the controllers' own flops and the test
# clock's flops.
set domain_of_gate {
    u_occ_samp.u_gate.u_cell clk_samp
    u_occ_cell.u_gate.u_cell clk_cell
    u_pclk_gate.u_gate.u_cell pclk
}

proc domain_of {iterm} {
    global domain_of_gate
    for {set depth 0} {$depth < 100} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[dict exists $domain_of_gate [$inst getName]]} {
            return [dict get $domain_of_gate [$inst getName]]
        }
        set iterm ""
        foreach candidate [$inst getITerms] {
            if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {A CLK}} {
                set iterm $candidate
            }
        }
        if {$iterm eq ""} {
            return ""
        }
    }
    return ""
}

set block [ord::get_db_block]
if {[$block getName] ne $level} {
    fail "the database's top module is [$block getName], not the level's $level"
}
set macro_count [llength [get_cells -filter "ref_name =~ RM_IHPSG13_*"]]
if {$macro_count != [dict get $stated_macros $level]} {
    fail "$macro_count macros, $level has [dict get $stated_macros $level]"
}

set sinks {}
# The SRAMs' BIST clocks are tied off.
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock == 1"] {
    if {![string match *_BIST_CLK [get_full_name $pin]]} {
        lappend sinks [get_full_name $pin]
    }
}
foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {[regexp {/[AB]_CLK$} [get_full_name $pin]]} {
            lappend sinks [get_full_name $pin]
        }
    }
}
if {[llength $sinks] < 1000} {
    fail "only [llength $sinks] clock sinks found"
}

# -----------------------------------------------------------------------------
# Latencies
# -----------------------------------------------------------------------------

# The late arrival of each clock's active edge at the pin, less the time of
# that edge at the source, for every corner. A pin behind an inverter is
# reached by the clock's fall.
proc pin_latencies {pin} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> corner clock mark]} {
                continue
            }
            if {$edge ne "rise"} {
                continue
            }
            set source [expr {$mark eq "^" ? "rise" : "fall"}]
            set latency [expr {([$path arrival] - [[sta::find_clock $clock] time $source]) * 1e9}]
            set key [list $clock $corner]
            if {![dict exists $found $key] || $latency > [dict get $found $key]} {
                dict set found $key $latency
            }
        }
        $paths finish
    }
    return $found
}

sta::worst_slack_cmd max

# {domain clock corner} -> list of {latency pin}
set table {}
set unclocked {}
set spare_sinks 0

# The spare flops' clock pins are tied low, so no clock reaches them. Only
# a spare_* flop whose clock net is driven by a tie cell is let through.
proc tied_low {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq "sg13g2_tielo"} {
            return 1
        }
    }
    return 0
}

foreach name $sinks {
    set pin [get_pins $name]
    lassign [sta::sta_to_db_pin $pin] iterm bterm
    set domain [domain_of $iterm]
    set found [pin_latencies $pin]
    if {![dict size $found]} {
        if {$iterm ne "NULL" && [string match spare_* [[$iterm getInst] getName]] && [tied_low $iterm]} {
            incr spare_sinks
        } else {
            lappend unclocked $name
        }
        continue
    }
    dict for {key latency} $found {
        lassign $key clock corner
        dict lappend table [list $domain $clock $corner] [list $latency $name]
    }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

puts "Clock insertion and skew, mode $mode, $parasitics, [llength $sinks] sinks"
puts "Limits: insertion $insertion_limit ns at every sink, skew $skew_limit ns in each fast domain"
puts ""
puts [format "%-8s %-9s %-6s %6s %8s %8s %8s %8s  %s" mode clock corner sinks min_ns mean_ns max_ns skew_ns domain]

set failures {}
foreach key [lsort [dict keys $table]] {
    lassign $key domain clock corner
    set entries [lsort -real -index 0 [dict get $table $key]]
    set values {}
    foreach entry $entries {
        lappend values [lindex $entry 0]
    }
    set low  [lindex $values 0]
    set high [lindex $values end]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set skew [expr {$high - $low}]
    set fast [expr {$domain in {clk_samp clk_cell}}]
    puts [format "%-8s %-9s %-6s %6d %8.3f %8.3f %8.3f %8.3f  %s%s" $mode $clock $corner [llength $values] \
        $low $mean $high $skew $domain [expr {$fast ? "" : " (no skew limit)"}]]
    if {$high > $insertion_limit} {
        lappend failures [format "insertion %.3f ns at %s (%s, %s, %s)" $high [lindex $entries end 1] $mode $clock $corner]
    }
    if {$fast && $skew > $skew_limit} {
        lappend failures [format "skew %.3f ns in domain %s (%s, %s, %s)" $skew $domain $mode $clock $corner]
    }
    dict set worst $key $entries
}

puts ""
puts "Latest and earliest sinks at the slow corner"
dict for {key entries} $worst {
    lassign $key domain clock corner
    if {$corner ne "slow"} {
        continue
    }
    puts "  $domain on $clock"
    foreach entry [lrange [lreverse $entries] 0 [expr {$worst_count - 1}]] {
        puts [format "    late   %7.3f ns  %s" {*}$entry]
    }
    foreach entry [lrange $entries 0 [expr {$worst_count - 1}]] {
        puts [format "    early  %7.3f ns  %s" {*}$entry]
    }
}

# Controllers' own flops, which the review asked to see among the sinks
puts ""
puts "Controller flops at the slow corner"
dict for {key entries} $worst {
    lassign $key domain clock corner
    if {$corner ne "slow"} {
        continue
    }
    foreach entry $entries {
        if {[string match u_occ_* [lindex $entry 1]]} {
            puts [format "    %-9s %7.3f ns  %s" $clock {*}$entry]
        }
    }
}

puts ""
puts "Spare flops with their clock tied low: $spare_sinks"

foreach name $unclocked {
    lappend failures "no clock reaches $name"
}

puts ""
if {[llength $failures]} {
    foreach failure [lrange $failures 0 49] {
        puts "FAIL $failure"
    }
    puts "CLOCK REPORT FAIL ($mode): [llength $failures] items"
    exit 1
}
puts "CLOCK REPORT PASS ($mode)"
exit 0
