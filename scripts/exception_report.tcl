# -----------------------------------------------------------------------------
# exception_report.tcl    Endpoints under each timing exception, by mode
# -----------------------------------------------------------------------------

# Each mode is timed in a session of its own, which this script starts on
# itself with FMUX_EXCEPTION_MODE set. Mode flow is the flow's own and is not
# one of the sign-off modes.

set level    [expr {[info exists ::env(FMUX_LEVEL)] ? $::env(FMUX_LEVEL) : "fmux"}]
set build    [expr {[info exists ::env(FMUX_BUILD)] ? $::env(FMUX_BUILD) : "build/$level"}]
set design   [expr {[info exists ::env(FMUX_ODB)] ? $::env(FMUX_ODB) : "$build/6_final.odb"}]
set spef     [expr {[info exists ::env(FMUX_SPEF)] ? $::env(FMUX_SPEF) : "$build/6_final_slow.spef"}]
set sdc      [expr {[info exists ::env(FMUX_SDC)] ? $::env(FMUX_SDC) : "constraints/fmux.sdc"}]
set reports  [expr {[info exists ::env(FMUX_REPORTS)] ? $::env(FMUX_REPORTS) : "$build/reports"}]
set modes    {func shift capture flow}
set measured [expr {[info exists ::env(FMUX_EXCEPTION_MODES)] ? $::env(FMUX_EXCEPTION_MODES) : $modes}]

set path_commands     {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}
set constant_commands {set_case_analysis set_disable_timing}

# Bounds in this section of the SDC must time no register-to-register path.
set port_section "Asynchronous inputs"

proc fail {message} {
    puts "EXCEPTION REPORT FAIL: $message"
    exit 1
}

foreach file [list $design $spef $sdc] {
    if {![file exists $file]} {
        fail "no file $file"
    }
}

if {[info exists ::env(FMUX_EXCEPTION_MODE)]} {

    # -------------------------------------------------------------------------
    # One mode: design at the slow corner
    # -------------------------------------------------------------------------

    set mode $::env(FMUX_EXCEPTION_MODE)
    if {$mode ni $modes} {
        fail "FMUX_EXCEPTION_MODE must be one of $modes"
    }
    source flow/settings.tcl
    foreach lib $slow_libs {
        read_liberty $lib
    }
    read_db $design
    if {[[ord::get_db_block] getName] ne $level} {
        fail "the database's top module is [[ord::get_db_block] getName], not the level's $level"
    }
    read_spef $spef

    # Every exception call is recorded with the SDC lines that led to it,
    # innermost first. The SDC is sourced rather than read with read_sdc,
    # whose line reader gives a loop's body no lines of its own.
    set ::calls {}
    proc recorded {command args} {
        set sites {}
        for {set depth [expr {[info frame] - 1}]} {$depth > 0} {incr depth -1} {
            set frame [info frame $depth]
            if {[dict get $frame type] ne "source"} {
                continue
            }
            set file [string map [list [pwd]/ {}] [dict get $frame file]]
            if {[llength $sites] && $file ne [lindex [split [lindex $sites 0] :] 0]} {
                break
            }
            lappend sites $file:[dict get $frame line]
        }
        lappend ::calls [list $command $sites $args]
        set call [linsert $args 0 ::real_$command]
        uplevel 1 $call
    }
    foreach command [concat $path_commands $constant_commands] {
        rename ::$command ::real_$command
        interp alias {} ::$command {} recorded $command
    }

    # The SDC takes mode flow when no sign-off mode is set.
    if {$mode ne "flow"} {
        set ::SIGNOFF_MODE $mode
    } elseif {[info exists ::env(SIGNOFF_MODE)]} {
        unset ::env(SIGNOFF_MODE)
    }
    set ::clock_tree_built 1
    if {[catch {uplevel #0 [list source $sdc]} message]} {
        fail "$sdc: $message"
    }
    set_propagated_clock [all_clocks]
    read_spef $spef
    sta::worst_slack_cmd max

    # -------------------------------------------------------------------------
    # Path exceptions
    # -------------------------------------------------------------------------

    proc name {object} {
        expr {$object eq "NULL" ? "" : [get_full_name $object]}
    }

    proc path_ends {side filter} {
        sta::find_timing_paths -path_delay $side -group_path_count 100000000 {*}$filter
    }

    # The paths that an exception selects, by its -from, -to and -through
    # and, for clock groups, by every ordered pair of groups.
    proc filters {command arguments} {
        set filter {}
        set groups {}
        for {set at 0} {$at < [llength $arguments]} {incr at} {
            set word [lindex $arguments $at]
            if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
                lappend filter $word [lindex $arguments [incr at]]
            } elseif {$word eq "-group"} {
                lappend groups [lindex $arguments [incr at]]
            } elseif {$word in {-name -comment}} {
                incr at
            }
        }
        if {$command ne "set_clock_groups"} {
            return [list $filter]
        }
        if {[llength $groups] == 1} {
            set named [lmap clock [lindex $groups 0] { get_full_name $clock }]
            lappend groups [lmap clock [all_clocks] { if {[get_full_name $clock] in $named} continue; set clock }]
        }
        set pairs {}
        foreach from $groups {
            foreach to $groups {
                if {$from ne $to} {
                    lappend pairs [list -from $from -to $to]
                }
            }
        }
        return $pairs
    }

    file mkdir $reports
    set out [open $reports/exceptions.$mode.tsv w]
    set excepted {}
    set index 0
    foreach call $::calls {
        lassign $call command sites arguments
        incr index
        if {$command ni $path_commands} {
            continue
        }
        set pins {}
        set registers {}
        set examples {}
        foreach filter [filters $command $arguments] {
            foreach end [path_ends min_max $filter] {
                set pin   [$end pin]
                set start [get_property $end startpoint]
                dict set pins [get_full_name $pin] 1
                if {![$pin is_top_level_port] && ![$start is_top_level_port]} {
                    dict set registers [get_full_name $pin] 1
                    if {[llength $examples] < 3} {
                        lappend examples "[get_full_name $start] to [get_full_name $pin]"
                    }
                }
            }
        }
        set excepted [dict merge $excepted $pins]
        puts $out [join [list call $index $command [join $sites |] [dict size $pins] [dict size $registers]] \t]
        foreach example $examples {
            puts $out [join [list register_path $index $example] \t]
        }
    }

    # -------------------------------------------------------------------------
    # Constants and disabled arcs
    # -------------------------------------------------------------------------

    # Each endpoint with the clocks that launch and capture its paths
    proc timed_pairs {} {
        set found {}
        foreach end [path_ends min_max {}] {
            set key "[$end min_max] [name [get_property $end startpoint_clock]] [name [$end target_clk]]"
            dict set found [get_full_name [$end pin]] $key 1
        }
        return $found
    }

    # An endpoint counts where the constraint, once undone, gives it a
    # path between a pair of clocks that it does not have with it.
    set timed [timed_pairs]
    set index 0
    foreach call $::calls {
        lassign $call command sites arguments
        incr index
        if {$command ni $constant_commands} {
            continue
        }
        set objects [lindex $arguments end]
        if {$command eq "set_case_analysis"} {
            unset_case_analysis $objects
        } else {
            unset_disable_timing {*}$arguments
        }
        set undone [timed_pairs]
        set count 0
        dict for {pin keys} $undone {
            foreach key [dict keys $keys] {
                if {![dict exists $timed $pin $key]} {
                    incr count
                    break
                }
            }
        }
        set call [linsert $arguments 0 ::real_$command]
        eval $call
        puts $out [join [list constant $index $command [join $sites |] $count 0] \t]
    }

    set timed_max {}
    foreach end [path_ends max {}] {
        dict set timed_max [get_full_name [$end pin]] 1
    }
    puts $out [join [list timed [dict size $timed_max]] \t]
    puts $out [join [list excepted [dict size $excepted]] \t]
    close $out
    puts "EXCEPTION MODE DONE $mode"
    exit 0
}

# -----------------------------------------------------------------------------
# Every mode, each in its own session
# -----------------------------------------------------------------------------

foreach mode $measured {
    if {$mode ni $modes} {
        fail "FMUX_EXCEPTION_MODES may hold only $modes"
    }
}
file mkdir $reports
set openroad [info nameofexecutable]
foreach mode $measured {
    set ::env(FMUX_EXCEPTION_MODE) $mode
    set log $reports/exceptions.$mode.log
    file delete $reports/exceptions.$mode.tsv
    if {[catch {exec $openroad -no_init -exit -threads 1 [info script] > $log 2>@1}]} {
        set cause ""
        set handle [open $log]
        foreach {line found} [regexp -all -inline -line {EXCEPTION REPORT FAIL: (.*)$} [read $handle]] {
            set cause ": $found"
        }
        close $handle
        fail "mode $mode did not finish$cause (see $log)"
    }
    if {![file exists $reports/exceptions.$mode.tsv]} {
        fail "mode $mode wrote no counts (see $log)"
    }
}
unset ::env(FMUX_EXCEPTION_MODE)

# -----------------------------------------------------------------------------
# Counts by SDC line
# -----------------------------------------------------------------------------

# {file line} -> section title, from the ruled titles of the SDC
proc sections {file} {
    set found {}
    set handle [open $file]
    set lines [split [read $handle] \n]
    close $handle
    set title ""
    for {set at 0} {$at < [llength $lines]} {incr at} {
        if {[regexp {^# -{20,}$} [lindex $lines $at]] && [regexp {^# -{20,}$} [lindex $lines $at+2]]
            && [regexp {^# (\S.*)$} [lindex $lines $at+1] -> heading]} {
            set title $heading
            incr at 2
        }
        dict set found [expr {$at + 1}] $title
    }
    return [list $found $lines]
}

# The comment above the exception, or above the block or loop that holds it
proc reason {lines line} {
    set at [expr {$line - 2}]
    while {$at >= 0 && [set text [string trim [lindex $lines $at]]] ne "" && ![string match "#*" $text]} {
        incr at -1
    }
    set words {}
    while {$at >= 0 && [string match "#*" [set text [string trim [lindex $lines $at]]]]} {
        set words [linsert $words 0 [string trim [string range $text 1 end]]]
        incr at -1
    }
    return [join $words " "]
}

set rows {}
foreach mode $measured {
    set handle [open $reports/exceptions.$mode.tsv]
    foreach line [split [string trim [read $handle]] \n] {
        set fields [split $line \t]
        switch [lindex $fields 0] {
            call - constant {
                lassign $fields kind index command sites count registers
                set key [list $command $sites]
                if {![dict exists $rows $key]} {
                    dict set rows $key [dict create kind $kind registers 0 examples {}]
                    foreach one $modes {
                        dict set rows $key $one 0
                        dict set rows $key calls,$one 0
                    }
                }
                dict set rows $key $mode [expr {[dict get $rows $key $mode] + $count}]
                dict set rows $key calls,$mode [expr {[dict get $rows $key calls,$mode] + 1}]
                dict set rows $key registers [expr {[dict get $rows $key registers] + $registers}]
                set row_of($mode,$index) $key
            }
            register_path {
                lassign $fields kind index example
                set key $row_of($mode,$index)
                dict set rows $key examples [concat [dict get $rows $key examples] [list "$mode: $example"]]
            }
            timed - excepted {
                set total([lindex $fields 0],$mode) [lindex $fields 1]
            }
            default {
                fail "unread line in exceptions.$mode.tsv: $line"
            }
        }
    }
    close $handle
    foreach kind {timed excepted} {
        if {![info exists total($kind,$mode)]} {
            fail "exceptions.$mode.tsv has no $kind count"
        }
    }
}
if {![dict size $rows]} {
    fail "the SDC sets no exception"
}

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

proc counts {values} {
    join [lmap value $values { format %8s $value }] ""
}

set failures {}
set idle {}
set text {}
lappend text "Timing exceptions of $level, [file tail $design] at the slow corner, $sdc"
lappend text "Endpoints of the paths that each exception selects; for case analysis and disabled arcs,"
lappend text "the endpoints that gain a pair of launch and capture clocks once the constraint is undone."

set signoff_modes {func shift capture}
set summed 0
foreach mode $measured {
    set per_mode($mode) 0
}
set port_bounds 0
set heading ""
foreach key [lsort -dictionary -index 1 [dict keys $rows]] {
    lassign $key command sites
    set row [dict get $rows $key]
    set innermost [lindex [split $sites |] 0]
    set outermost [lindex [split $sites |] end]
    regexp {^(.*):(\d+)$} $innermost -> file line
    regexp {:(\d+)$} $outermost -> outer
    if {![info exists sdc_text($file)]} {
        set sdc_text($file) [sections $file]
    }
    lassign $sdc_text($file) titles lines
    set section [dict get $titles $line]
    if {$section ne $heading} {
        set heading $section
        lappend text "" "$file, $section"
        lappend text [format "  %-20s %-23s%s %6s  %s" exception lines [counts $measured] calls reason]
    }
    set why [reason $lines $outer]
    set first $why
    regexp {^(.*?\.)(\s|$)} $why -> first
    set numbers [join [lmap site [split $sites |] { lindex [split $site :] end }] ,]
    set values [lmap mode $measured { dict get $row $mode }]
    set calls [tcl::mathfunc::max {*}[lmap mode $measured { dict get $row calls,$mode }]]
    lappend text [format "  %-20s %-23s%s %6d  %s" $command $numbers [counts $values] $calls $first]

    if {[dict get $row kind] eq "call"} {
        foreach mode $measured {
            set per_mode($mode) [expr {$per_mode($mode) + [dict get $row $mode]}]
            if {$mode in $signoff_modes} {
                set summed [expr {$summed + [dict get $row $mode]}]
            }
        }
    }
    if {[regexp -all {\w+} $why] < 3} {
        lappend failures "$command at $innermost has no written reason"
    }
    if {[tcl::mathop::+ {*}$values] == 0} {
        if {[dict get $row kind] eq "call"} {
            lappend failures "$command at $innermost matches no endpoint in any mode timed"
        } else {
            lappend idle "$command at $innermost"
        }
    }
    if {$section eq $port_section && [dict get $row kind] eq "call"} {
        incr port_bounds
        if {[dict get $row registers]} {
            lappend failures "$command at $innermost bounds [dict get $row registers] register-to-register\
                endpoints, [join [dict get $row examples] {; }]"
        }
    }
}
if {$port_bounds == 0} {
    lappend failures "no exception in the SDC section \"$port_section\""
}

lappend text ""
lappend text [format "  %-44s%s" "endpoints timed (setup)" [counts [lmap mode $measured { set total(timed,$mode) }]]]
lappend text [format "  %-44s%s" "endpoints under any path exception" \
    [counts [lmap mode $measured { set total(excepted,$mode) }]]]
lappend text [format "  %-44s%s" "path exception endpoints, summed over calls" \
    [counts [lmap mode $measured { set per_mode($mode) }]]]
foreach constant $idle {
    lappend text "  note: $constant removes no path in any mode timed"
}

# Sums over the sign-off modes
set timed_sum 0
set excepted_sum 0
set summed_modes {}
foreach mode $signoff_modes {
    if {$mode in $measured} {
        incr timed_sum $total(timed,$mode)
        incr excepted_sum $total(excepted,$mode)
        lappend summed_modes $mode
    }
}
lappend text ""
lappend text "Sums over the sign-off modes timed ([join $summed_modes {, }])"
lappend text [format "  %-58s %8d" "endpoints timed (setup)" $timed_sum]
lappend text [format "  %-58s %8d" "endpoints under any path exception" $excepted_sum]
lappend text [format "  %-58s %8d" "path exception endpoints, summed over calls" $summed]

if {![string match "*register-to-register*" $failures]} {
    lappend text ""
    lappend text "No register-to-register path falls under the $port_bounds exceptions of section\
        \"$port_section\" in modes [join $measured {, }]."
}
lappend text ""
set left_out [lmap mode $modes { if {$mode in $measured} continue; set mode }]
if {[llength $failures]} {
    foreach failure $failures {
        lappend text "FAIL $failure"
    }
    lappend text "EXCEPTION REPORT FAIL: [llength $failures] items"
} elseif {[llength $left_out]} {
    lappend text "EXCEPTION REPORT PARTIAL: modes [join $left_out {, }] not timed"
} else {
    lappend text "EXCEPTION REPORT PASS"
}
set handle [open $reports/exceptions.txt w]
puts $handle [join $text \n]
close $handle

# One line a write, because openroad's console garbles a write of over 4 kB
# at the buffer's boundary.
foreach line [split [join $text \n] \n] {
    puts $line
}
exit [expr {[llength $failures] ? 1 : 0}]
