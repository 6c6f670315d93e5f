# -----------------------------------------------------------------------------
# paths.tcl               Worst paths of the final layout for run records
# -----------------------------------------------------------------------------

source flow/settings.tcl
set build  $::env(FMUX_BUILD)
set mode   [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : ""}]
set corner [expr {[info exists ::env(FMUX_PATH_CORNER)] ? $::env(FMUX_PATH_CORNER) : ""}]
set design [expr {[info exists ::env(FMUX_ODB)] ? $::env(FMUX_ODB) : "$build/6_final.odb"}]
set spef   [expr {[info exists ::env(FMUX_SPEF)] ? $::env(FMUX_SPEF) : "$build/6_final_$corner.spef"}]
set out    [expr {[info exists ::env(FMUX_PATHS_OUT)] ? $::env(FMUX_PATHS_OUT) : "$build/reports/paths"}]
set count  3
file mkdir [file dirname $out]

proc fail {message} {
    puts "PATHS FAIL: $message"
    exit 1
}

# Setup is read at the slow corner and hold at the fast one.
if {$mode ni {func shift capture}} {
    fail "SIGNOFF_MODE must be func, shift or capture"
}
if {$corner ni {slow fast}} {
    fail "FMUX_PATH_CORNER must be slow or fast"
}
set check [dict get {slow setup fast hold} $corner]
foreach file [list $design $spef] {
    if {![file exists $file]} {
        fail "no file $file"
    }
}

# -----------------------------------------------------------------------------
# Design, one corner
# -----------------------------------------------------------------------------

foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_db $design
if {[[ord::get_db_block] getName] ne $level} {
    fail "the database's top module is [[ord::get_db_block] getName], not the level's $level"
}

# parasitics ahead of the SDC, whose port budgets read the clock arrivals,
# and again after it for the output load
read_spef $spef
set ::SIGNOFF_MODE     $mode
set ::clock_tree_built 1
read_sdc constraints/fmux.sdc
set_propagated_clock [all_clocks]
read_spef $spef

# A driver without parasitics is allowed only where its output has no net.
# The clock tree's dummy loads (clkload*) are such cells, so no arc runs
# through them.
report_parasitic_annotation -report_unannotated > $out.$mode.$corner.annotation.txt
set handle [open $out.$mode.$corner.annotation.txt]
set annotation [read $handle]
close $handle
file delete $out.$mode.$corner.annotation.txt
set unannotated 0
set loaded      {}
foreach {line name} [regexp -all -inline -line {^[ \t]+(\S+)$} $annotation] {
    incr unannotated
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [$pin net] ne "NULL"} {
        lappend loaded $name
    }
}
if {[llength $loaded]} {
    fail "[llength $loaded] drivers with a net but no parasitics in [file tail $spef], first [lindex $loaded 0]"
}

# -----------------------------------------------------------------------------
# Worst paths over every path group
# -----------------------------------------------------------------------------

# The timer writes its warnings into the same file, ahead of the paths.
package require json
set delay [dict get {setup max hold min} $check]
report_checks -path_delay $delay -group_path_count $count -sort_by_slack -format json > $out.$mode.$corner.json
set handle [open $out.$mode.$corner.json]
set text [read $handle]
close $handle
file delete $out.$mode.$corner.json
set first [string first "\{\"checks\"" $text]
if {$first < 0 || [catch {json::json2dict [string range $text $first [string last "\}" $text]]} report]} {
    fail "the timer's $check paths cannot be read"
}
set ends [lrange [dict get $report checks] 0 [expr {$count - 1}]]
if {[llength $ends] == 0} {
    fail "no $check paths in mode $mode at the $corner corner"
}

# -----------------------------------------------------------------------------
# What limits each path
# -----------------------------------------------------------------------------

proc ns {seconds} {
    return [format %.3f [expr {$seconds * 1e9}]]
}

# Clock arrivals count from the clock's edge at its port. Each arc within
# one instance is a cell, any other is a wire. Buffers, inverters and delay
# cells count with the wires, since they repeat them.
set lines {}
set rank  0
foreach path $ends {
    set points [dict get $path source_path]
    set start  [lindex $points 0]
    set end    [lindex $points end]
    set margin [dict get $path margin]
    set type   [dict get $path type]

    set launch     0.0
    set launch_arc 0.0
    set sram       ""
    if {[dict exists $path source_clock_path]} {
        set clock_points [dict get $path source_clock_path]
        set clock_pin    [lindex $clock_points end]
        set launch       [expr {[dict get $clock_pin arrival] - [dict get [lindex $clock_points 0] arrival]}]
        set launch_arc   [expr {[dict get $start arrival] - [dict get $clock_pin arrival]}]
        set start_name   "[dict get $clock_pin pin] ([ns $launch] ns clock arrival)"
        if {[string match RM_IHPSG13_* [dict get $start cell]]} {
            set sram [dict get $start instance]
        }
    } else {
        set start_name "[dict get $start pin] (port, [ns [dict get $start arrival]] ns after the clock edge)"
    }
    set capture 0.0
    if {[dict exists $path target_clock_path]} {
        set clock_points [dict get $path target_clock_path]
        set capture [expr {[dict get [lindex $clock_points end] arrival] - [dict get [lindex $clock_points 0] arrival]}]
    }
    set budget ", common path credit [ns [expr {abs([dict get $path crpr])}]] ns"
    if {$type eq "output_delay"} {
        set end_name "[dict get $end pin] (port, output delay [ns $margin] ns$budget)"
    } elseif {$type eq "path_delay"} {
        set end_name "[dict get $end pin] ($delay delay [ns [dict get $path path_delay]] ns, $check [ns $margin] ns)"
    } else {
        set end_name "[dict get $end pin] ([ns $capture] ns clock arrival, $check [ns $margin] ns$budget)"
    }

    set logic     0.0
    set repeat    0.0
    set wire      0.0
    set cells     0
    set repeaters {}
    set length    0.0
    for {set index 1} {$index < [llength $points]} {incr index} {
        set from [lindex $points [expr {$index - 1}]]
        set to   [lindex $points $index]
        set step [expr {[dict get $to arrival] - [dict get $from arrival]}]
        if {[dict get $from instance] ne "" && [dict get $from instance] eq [dict get $to instance]} {
            if {[regexp {^sg13g2_(buf|inv|dlygate)} [dict get $from cell]]} {
                set repeat [expr {$repeat + $step}]
                dict incr repeaters [dict get $from cell]
            } else {
                set logic [expr {$logic + $step}]
                incr cells
            }
        } else {
            set wire   [expr {$wire + $step}]
            set length [expr {$length + (abs([dict get $to x] - [dict get $from x]) + abs([dict get $to y] - [dict get $from y])) * 1e6}]
        }
    }
    set repeater_count [tcl::mathop::+ 0 {*}[dict values $repeaters]]
    set data [expr {$launch_arc + $logic + $repeat + $wire}]

    # The largest share of the path names what limits it.
    set port_start [expr {![dict exists $path source_clock_path]}]
    set port_end   [expr {$type eq "output_delay"}]
    if {$check eq "setup"} {
        set external 0.0
        set port_text {}
        if {$port_start} {
            set external [dict get $start arrival]
            lappend port_text "input at the pin [ns $external] ns after the clock edge"
        }
        if {$port_end} {
            set external [expr {$external + $margin}]
            lappend port_text "output delay [ns $margin] ns"
        }
        set candidates [list \
            [list [expr {$sram ne "" ? $launch_arc : 0.0}] "SRAM access of $sram, [ns $launch_arc] ns"] \
            [list $external "port budget, [join $port_text {, }]"] \
            [list [expr {$wire + $repeat}] \
                "wire, [format %.0f $length] um with $repeater_count repeaters, [ns [expr {$wire + $repeat}]] ns"] \
            [list $logic "logic depth, $cells cells, [ns $logic] ns"]]
        if {$type ne "path_delay"} {
            lappend candidates [list [expr {$launch - $capture}] \
                "clock skew, capture [ns [expr {$launch - $capture}]] ns before launch"]
        }
    } else {
        set owner [expr {$port_end ? "the port" : [dict get $end cell]}]
        set candidates [list \
            [list $margin "hold requirement of $owner, [ns $margin] ns, against a [ns $data] ns path"] \
            [list [expr {$capture - $launch}] \
                "clock skew, capture [ns [expr {$capture - $launch}]] ns after launch, against a [ns $data] ns path"]]
    }
    set limit [lindex [lsort -real -decreasing -index 0 $candidates] 0 1]
    if {$check eq "hold" && ($port_start || $port_end)} {
        set limit "port budget, $limit"
    }

    lappend lines [format "%d  slack %+.3f ns  group %s" [incr rank] [expr {[dict get $path slack] * 1e9}] \
        [dict get $path path_group]]
    lappend lines "   start  $start_name"
    lappend lines "   end    $end_name"
    lappend lines [format "   path   %s ns: start %s, %d logic cells %s, repeaters %s, wires %s over %.0f um" \
        [ns $data] [ns $launch_arc] $cells [ns $logic] [ns $repeat] [ns $wire] $length]
    if {$repeater_count} {
        lappend lines "   cells  [join [lmap {master number} $repeaters {format "%d %s" $number $master}] {, }]"
    }
    lappend lines "   limit  $limit"
}

# -----------------------------------------------------------------------------
# Excerpt
# -----------------------------------------------------------------------------

set title "Worst $check paths, mode $mode, $corner corner ([file tail $spef], $unannotated drivers without a net left unannotated)"
set handle [open $out.$mode.$corner.txt w]
puts $handle $title
puts $handle ""
puts $handle [join $lines \n]
close $handle
puts $title
puts [join $lines \n]
puts "PATHS PASS: $mode $corner, [llength $ends] $check paths"
