# -----------------------------------------------------------------------------
# check_place.tcl         CI checks of constraints, macros and supplies
# -----------------------------------------------------------------------------

# two macros a channel (FMUX specification, sections 1 and 14)
set level [expr {[info exists ::env(FMUX_LEVEL)] ? $::env(FMUX_LEVEL) : "fmux"}]
set stated_macros {fmux 6 fmux4 8}
if {![dict exists $stated_macros $level]} {
    puts "FAIL no stated figures for level $level (levels [dict keys $stated_macros])"
    puts "check_place: 1 failures"
    exit 1
}

source flow/settings.tcl
set build   $::env(FMUX_BUILD)
set mode    $::env(SIGNOFF_MODE)
set design  [expr {[info exists ::env(FMUX_ODB)] ? $::env(FMUX_ODB) : "$build/3_1_global_place.odb"}]
set failures {}

define_corners {*}$corners
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db $design

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# Every warning while the SDC is read means a name that matched nothing or a
# command that was dropped.
utl::teeStringBegin
set read_error [catch {read_sdc constraints/fmux.sdc} message]
set messages [utl::teeStringEnd]
if {$read_error} {
    lappend failures "SDC not read in $mode: $message"
}
foreach line [split $messages \n] {
    if {[string match {*WARNING*} $line] || [string match {*ERROR*} $line]} {
        lappend failures "SDC in $mode: $line"
    }
}

# check_setup also lists endpoints fed only by an input under set_max_delay,
# which the timer does bound, so each listed pin is confirmed by a path
# search. Scan inputs count like any other endpoint: the chains are stitched
# by now.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_report [split [string trim [sta::redirect_string_end]] \n]
#
# The spare flops (spare_*) have their clock tied low, so the timer lists
# their clock pins as unclocked. check_floorplan.tcl holds every input of a
# spare to a tie cell; any other unclocked pin fails here.
set unconstrained {}
set unclocked     {}
set spare_clocks  0
set warning       ""
foreach line $setup_report {
    set line [string trim $line]
    if {$line eq ""} {
        continue
    }
    if {[string match Warning:* $line]} {
        set warning $line
        if {![string match "*unconstrained endpoint*" $line] && ![string match "*unclocked register/latch pin*" $line]} {
            lappend failures "$mode: $line"
        }
    } elseif {[string match "*unclocked register/latch pin*" $warning]} {
        if {[string match spare_*/CLK $line]} {
            incr spare_clocks
        } else {
            lappend unclocked $line
        }
    } elseif {![string match "*unconstrained endpoint*" $warning]} {
        lappend failures "$mode:   $line"
    } else {
        sta::redirect_string_begin
        report_checks -to [get_pins $line] -format end
        if {![string match -nocase "*slack*" [sta::redirect_string_end]]} {
            lappend unconstrained $line
        }
    }
}
if {[llength $unclocked]} {
    lappend failures "$mode: [llength $unclocked] unclocked register pins, first [lrange $unclocked 0 9]"
}
puts "$mode: spare flop clock pins tied low: $spare_clocks"
if {[llength $unconstrained]} {
    lappend failures "$mode: [llength $unconstrained] unconstrained endpoints, first [lrange $unconstrained 0 9]"
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set grid  [$tech getManufacturingGrid]
set core  [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] == 0 || [llength $macros] % 2} {
    lappend failures "expected one symbol and one P1 buffer per channel, found [llength $macros] macros"
}
if {[llength $macros] != [dict get $stated_macros $level]} {
    lappend failures "[llength $macros] macros, $level has [dict get $stated_macros $level]"
}
if {[$block getName] ne $level} {
    lappend failures "the database's top module is [$block getName], not the level's $level"
}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
}

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_supplies
            if {$open_supplies <= 10} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$open_supplies > 10} {
    lappend failures "[expr {$open_supplies - 10}] more supply pins unconnected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "power grid $net: $message"
    }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    puts "check_place ($mode): [llength $failures] failures"
    exit 1
}
puts "check_place ($mode): pass"
