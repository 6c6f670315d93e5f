# -----------------------------------------------------------------------------
# skew_breakdown.tcl      Clock arrival spread and its worst pair
# -----------------------------------------------------------------------------

# Each mode is measured in a session of its own, which this script starts on
# itself with SIGNOFF_MODE set.

set level    [expr {[info exists ::env(FMUX_LEVEL)] ? $::env(FMUX_LEVEL) : "fmux"}]
set build    [expr {[info exists ::env(FMUX_BUILD)] ? $::env(FMUX_BUILD) : "build/$level"}]
set design   [expr {[info exists ::env(FMUX_ODB)] ? $::env(FMUX_ODB) : "$build/6_final.odb"}]
set spef     [expr {[info exists ::env(FMUX_SPEF)] ? $::env(FMUX_SPEF) : "$build/6_final.spef"}]
set reports  [expr {[info exists ::env(FMUX_REPORTS)] ? $::env(FMUX_REPORTS) : "$build/reports"}]
set modes    {func shift capture}
set corners  {slow typ fast}
set measured [expr {[info exists ::env(FMUX_SKEW_MODES)] ? $::env(FMUX_SKEW_MODES) : $modes}]

proc fail {message} {
    puts "SKEW BREAKDOWN FAIL: $message"
    exit 1
}

proc ns {value} {
    format %.4f $value
}

foreach file [list $design $spef] {
    if {![file exists $file]} {
        fail "no file $file"
    }
}

if {[info exists ::env(SIGNOFF_MODE)]} {

    # -------------------------------------------------------------------------
    # One mode: design at every corner
    # -------------------------------------------------------------------------

    set mode $::env(SIGNOFF_MODE)
    if {$mode ni $modes} {
        fail "SIGNOFF_MODE must be one of $modes"
    }

    set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
    set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
    set srams        {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist}
    set views {
        slow sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C
        typ  sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C
        fast sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C
    }
    define_corners {*}$corners
    foreach {corner cells sram_view} $views {
        read_liberty -corner $corner $platform_dir/lib/$cells.lib
        foreach sram $srams {
            read_liberty -corner $corner $sram_dir/lib/${sram}_$sram_view.lib
        }
    }
    read_db $design
    if {[[ord::get_db_block] getName] ne $level} {
        fail "the database's top module is [[ord::get_db_block] getName], not the level's $level"
    }

    # each corner's RC copy of the extraction, ahead of the SDC and after it
    proc read_parasitics {} {
        foreach corner $::corners {
            set file [file rootname $::spef]_$corner.spef
            if {![file exists $file]} {
                fail "no parasitics $file"
            }
            read_spef -corner $corner $file
        }
    }
    read_parasitics
    set ::SIGNOFF_MODE     $mode
    set ::clock_tree_built 1
    read_sdc constraints/fmux.sdc
    set_propagated_clock [all_clocks]
    read_parasitics
    sta::worst_slack_cmd max

    # -------------------------------------------------------------------------
    # Arrivals at every sink
    # -------------------------------------------------------------------------

    # The edge at which the cell takes data, or nothing for a clock gate or
    # any other cell whose output is itself a clock
    proc active_edge {vertex} {
        set active ""
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q" combinational}} {
                continue
            }
            if {[sta::is_clock [$edge to_pin]]} {
                set active ""
                break
            }
            if {[$edge role] ne "combinational"} {
                set active [[lindex [$edge timing_arcs] 0] from_edge_name]
            }
        }
        $edges finish
        return $active
    }

    # {clock corner} -> {early late}, latency from the clock's edge at its
    # source. With a clock and corner, the pins of the path that gives the
    # early (min) or late (max) latency instead.
    proc arrivals {vertex edge {wanted {}}} {
        set found {}
        set route {}
        foreach side {min max} {
            set paths [$vertex path_iterator $edge $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> corner clock mark]} {
                    continue
                }
                set source [expr {$mark eq "^" ? "rise" : "fall"}]
                set latency [expr {([$path arrival] - [[sta::find_clock $clock] time $source]) * 1e9}]
                set key [list $clock $corner]
                if {![dict exists $found $key]} {
                    dict set found $key [list 1e9 -1e9]
                }
                lassign [dict get $found $key] early late
                if {$side eq "min" && $latency < $early} {
                    set early $latency
                    if {$key eq [lrange $wanted 0 1] && [lindex $wanted 2] eq "min"} {
                        set route [lmap pin [$path pins] { get_full_name $pin }]
                    }
                }
                if {$side eq "max" && $latency > $late} {
                    set late $latency
                    if {$key eq [lrange $wanted 0 1] && [lindex $wanted 2] eq "max"} {
                        set route [lmap pin [$path pins] { get_full_name $pin }]
                    }
                }
                dict set found $key [list $early $late]
            }
            $paths finish
        }
        return [expr {[llength $wanted] ? $route : $found}]
    }

    proc vertex_of {name} {
        set object [get_pins -quiet $name]
        if {$object eq ""} {
            set object [get_ports $name]
        }
        return [lindex [$object vertices] 0]
    }

    # {clock corner} -> list of {mean pin early late edge}. The SRAMs' own
    # clock pins count only in the late spread beside the registers'.
    set registers {}
    set macro_pins {}
    foreach pin [get_pins -of_objects [all_registers] -filter "is_clock == 1"] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            continue
        }
        set vertex [lindex [$pin vertices] 0]
        set edge [active_edge $vertex]
        if {$edge eq ""} {
            continue
        }
        dict for {key values} [arrivals $vertex $edge] {
            lassign $values early late
            if {$early < 1e8 && $late > -1e8} {
                set mean [expr {($early + $late) / 2}]
                dict lappend registers $key [list $mean [get_full_name $pin] $early $late $edge]
            }
        }
    }
    foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
        foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
            if {![regexp {/[AB]_CLK$} [get_full_name $pin]]} {
                continue
            }
            dict for {key values} [arrivals [lindex [$pin vertices] 0] rise] {
                lassign $values early late
                if {$late > -1e8} {
                    set mean [expr {($early + $late) / 2}]
                    dict lappend macro_pins $key [list $mean [get_full_name $pin] $early $late rise]
                }
            }
        }
    }
    if {![dict size $registers]} {
        fail "no clock reaches a register in mode $mode"
    }

    # -------------------------------------------------------------------------
    # Spread by clock and corner
    # -------------------------------------------------------------------------

    file mkdir $reports
    set text {}
    lappend text "Mode $mode, [file tail $design], each corner's extraction"
    lappend text "Mean arrivals of the registers, and the spread of their late arrivals alone and with the\
        SRAM clock pins"
    lappend text [format "%-9s %-5s %6s %8s %8s %8s  %8s %9s" clock corner sinks earliest latest spread late with_sram]
    set worst {}
    foreach key [lsort [dict keys $registers]] {
        lassign $key clock corner
        set entries [lsort -real -index 0 [dict get $registers $key]]
        set low  [lindex $entries 0]
        set high [lindex $entries end]
        set spread [expr {[lindex $high 0] - [lindex $low 0]}]
        set lates [lmap entry $entries { lindex $entry 3 }]
        if {[dict exists $macro_pins $key]} {
            set with_macros [concat $lates [lmap entry [dict get $macro_pins $key] { lindex $entry 3 }]]
        } else {
            set with_macros $lates
        }
        set late_spread [expr {[tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$lates]}]
        set sram_spread [expr {[tcl::mathfunc::max {*}$with_macros] - [tcl::mathfunc::min {*}$with_macros]}]
        lappend text [format "%-9s %-5s %6d %8s %8s %8s  %8s %9s" $clock $corner [llength $entries] \
            [ns [lindex $low 0]] [ns [lindex $high 0]] [ns $spread] [ns $late_spread] [ns $sram_spread]]
        if {![llength $worst] || $spread > [lindex $worst 0]} {
            set worst [list $spread $clock $corner $high $low]
        }
    }

    # -------------------------------------------------------------------------
    # Worst pair of this mode
    # -------------------------------------------------------------------------

    lassign $worst spread clock corner latest earliest
    lassign $latest   latest_mean   latest_pin   latest_early   latest_late   latest_edge
    lassign $earliest earliest_mean earliest_pin earliest_early earliest_late earliest_edge
    set latest_path   [arrivals [vertex_of $latest_pin] $latest_edge [list $clock $corner max]]
    set earliest_path [arrivals [vertex_of $earliest_pin] $earliest_edge [list $clock $corner max]]

    # The two late paths share the tree from the source to the pin where
    # they part. A check between the two sinks would take back the early and
    # late difference up to there.
    set common ""
    foreach one [lreverse $latest_path] other [lreverse $earliest_path] {
        if {$one ne $other} {
            break
        }
        set common $one
    }
    set credit 0.0
    if {$common ne ""} {
        set common_arrivals [arrivals [vertex_of $common] rise]
        if {![dict exists $common_arrivals [list $clock $corner]]} {
            set common_arrivals [arrivals [vertex_of $common] fall]
        }
        if {[dict exists $common_arrivals [list $clock $corner]]} {
            lassign [dict get $common_arrivals [list $clock $corner]] common_early common_late
            set credit [expr {$common_late - $common_early}]
        }
    }

    set difference [expr {$latest_late - $earliest_early}]
    set late_derate [expr {$latest_late - $latest_mean}]
    set early_derate [expr {$earliest_mean - $earliest_early}]
    set total [expr {$difference - $late_derate - $early_derate}]

    lappend text ""
    lappend text "Largest spread in mode $mode: $clock at the $corner corner"
    lappend text [format "  %-8s %8s %8s %8s  %s" sink early late mean pin]
    lappend text [format "  %-8s %8s %8s %8s  %s" latest \
        [ns $latest_early] [ns $latest_late] [ns $latest_mean] $latest_pin]
    lappend text [format "  %-8s %8s %8s %8s  %s" earliest \
        [ns $earliest_early] [ns $earliest_late] [ns $earliest_mean] $earliest_pin]
    lappend text "  The two clock paths part after [expr {$common eq "" ? "the source" : $common}]."
    lappend text ""
    lappend text [format "  %-52s %8s" "late latency of the latest sink" [ns $latest_late]]
    lappend text [format "  %-52s %8s" "less early latency of the earliest sink" [ns [expr {-$earliest_early}]]]
    lappend text [format "  %-52s %8s" "latency difference, late against early" [ns $difference]]
    lappend text [format "  %-52s %8s" "less derate at the latest sink (late - mean)" [ns [expr {-$late_derate}]]]
    lappend text [format "  %-52s %8s" "less derate at the earliest sink (mean - early)" [ns [expr {-$early_derate}]]]
    lappend text [format "  %-52s %8s  (a check between the two would take %s)" \
        "common path credit (CRPR)" [ns 0] [ns $credit]]
    lappend text [format "  %-52s %8s" "clock uncertainty" [ns 0]]
    lappend text [format "  %-52s %8s" "spread of the mean arrivals" [ns $total]]

    # The timer's own reports for the same clock and corner
    set latency_file $reports/skew.$mode.latency.txt
    report_clock_latency -clocks $clock -scenes $corner -digits 4 > $latency_file
    set skew_file $reports/skew.$mode.skew.txt
    report_clock_skew -setup -scenes $corner -digits 4 > $skew_file
    foreach file [list $latency_file $skew_file] {
        set handle [open $file]
        set timer($file) [read $handle]
        close $handle
        file delete $file
    }
    set timer_spread ""
    set in_rise 0
    foreach line [split $timer($latency_file) \n] {
        if {[string trim $line] eq "rise -> rise"} {
            set in_rise 1
        } elseif {$in_rise && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> early late]} {
            set timer_early $early
            set timer_late  $late
        } elseif {$in_rise && [regexp {^\s*(-?[0-9.]+) skew$} $line -> timer_spread]} {
            break
        }
    }
    if {$timer_spread eq ""} {
        fail "report_clock_latency for $clock at $corner cannot be read"
    }
    set block {}
    foreach line [split $timer($skew_file) \n] {
        if {$line eq "Clock $clock"} {
            set block [list $line]
        } elseif {[llength $block] && [string trim $line] eq ""} {
            break
        } elseif {[llength $block]} {
            lappend block $line
        }
    }
    if {![regexp {(setup skew|No launch/capture paths found\.)$} [lindex $block end]]} {
        fail "report_clock_skew gives no setup skew for $clock at $corner"
    }
    lappend text ""
    lappend text "  report_clock_latency, $clock at $corner: earliest [ns $timer_early], latest [ns $timer_late],\
        skew [ns $timer_spread] (the latency difference above is [ns $difference])"
    lappend text "  report_clock_skew -setup, $clock at $corner, the worst launch and capture pair with a path\
        between them:"
    foreach line $block {
        lappend text "    $line"
    }

    set handle [open $reports/skew.$mode.txt w]
    puts $handle [join $text \n]
    close $handle
    set handle [open $reports/skew.$mode.tsv w]
    puts $handle [join [list worst $mode $clock $corner $total] \t]
    close $handle
    puts "SKEW MODE DONE $mode"
    exit 0
}

# -----------------------------------------------------------------------------
# Every mode, each in its own session
# -----------------------------------------------------------------------------

foreach mode $measured {
    if {$mode ni $modes} {
        fail "FMUX_SKEW_MODES may hold only $modes"
    }
}
file mkdir $reports
set openroad [info nameofexecutable]
set largest {}
set text {}
foreach mode $measured {
    set ::env(SIGNOFF_MODE) $mode
    set log $reports/skew.$mode.log
    file delete $reports/skew.$mode.tsv $reports/skew.$mode.txt
    if {[catch {exec $openroad -no_init -exit -threads 1 [info script] > $log 2>@1}]} {
        set cause ""
        set handle [open $log]
        foreach {line found} [regexp -all -inline -line {SKEW BREAKDOWN FAIL: (.*)$} [read $handle]] {
            set cause ": $found"
        }
        close $handle
        fail "mode $mode did not finish$cause (see $log)"
    }
    foreach file [list $reports/skew.$mode.txt $reports/skew.$mode.tsv] {
        if {![file exists $file]} {
            fail "mode $mode wrote no $file (see $log)"
        }
    }
    set handle [open $reports/skew.$mode.tsv]
    set fields [split [string trim [read $handle]] \t]
    close $handle
    if {[lindex $fields 0] ne "worst" || ![string is double -strict [lindex $fields 4]]} {
        fail "unread line in skew.$mode.tsv"
    }
    if {![llength $largest] || [lindex $fields 4] > [lindex $largest 4]} {
        set largest $fields
    }
    set handle [open $reports/skew.$mode.txt]
    lappend text [string trim [read $handle]] ""
    close $handle
}
unset ::env(SIGNOFF_MODE)

# -----------------------------------------------------------------------------
# Largest spread
# -----------------------------------------------------------------------------

lassign $largest - mode clock corner spread
lappend text "Largest spread of the mean arrivals over the modes measured: [ns $spread] ns,\
    $clock at the $corner corner in mode $mode"
set left_out [lmap mode $modes { if {$mode in $measured} continue; set mode }]
if {[llength $left_out]} {
    lappend text "SKEW BREAKDOWN PARTIAL: modes [join $left_out {, }] not measured"
} else {
    lappend text "SKEW BREAKDOWN DONE"
}
set handle [open $reports/skew_breakdown.txt w]
puts $handle [join $text \n]
close $handle

# One line a write, because openroad's console garbles a write of over 4 kB
# at the buffer's boundary.
foreach line [split [join $text \n] \n] {
    puts $line
}
