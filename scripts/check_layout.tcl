# -----------------------------------------------------------------------------
# check_layout.tcl        Outline, utilization and macros of the layout
# -----------------------------------------------------------------------------

source flow/settings.tcl
set design [expr {[info exists ::env(FMUX_ODB)] ? $::env(FMUX_ODB) : "$::env(FMUX_BUILD)/6_final.odb"}]
if {![file exists $design]} {
    puts "FAIL no database $design"
    exit 1
}
read_db $design

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set rows     {}
set failures {}

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# One line of the table, with its verdict. A figure that could not be
# measured is given as "none" and fails, and one without a target gets no
# verdict.
proc figure {name value target pass} {
    global rows failures
    if {$value eq "none"} {
        set verdict FAIL
    } elseif {$pass eq ""} {
        set verdict ""
    } else {
        set verdict [expr {$pass ? "pass" : "FAIL"}]
    }
    lappend rows [list $name $value $target $verdict]
    if {$verdict eq "FAIL"} {
        lappend failures "$name is $value, target $target"
    }
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# The outline stated in the FMUX integration notes, section 1, which the
# chip is planned with.
set stated_width  2409.12
set stated_height 1806.84

figure "die (um)" [format "%.2f x %.2f" [um [$die dx]] [um [$die dy]]] \
    [format "%.2f x %.2f" $stated_width $stated_height] \
    [expr {abs([um [$die dx]] - $stated_width) < 0.0005 && abs([um [$die dy]] - $stated_height) < 0.0005}]
figure "core (um)" [format "%.2f x %.2f" [um [$core dx]] [um [$core dy]]] "inside the die" \
    [expr {[$core xMin] >= [$die xMin] && [$core yMin] >= [$die yMin] &&
           [$core xMax] <= [$die xMax] && [$core yMax] <= [$die yMax] && [$core dx] > 0 && [$core dy] > 0}]

# aspect as in the floorplan check
foreach {label box} [list die $die core $core] {
    set ratio [expr {[$box dx] > 0 ? double([$box dy]) / [$box dx] : 0}]
    figure "$label aspect" [format "%.4f" $ratio] [format "%.4f +- 0.001" $aspect] [expr {abs($ratio - $aspect) <= 0.001}]
}

# The margins keep the outline's ratio, east and west alike and north and
# south alike, at the flow's values on the cells' grid.
set west  [um [expr {[$core xMin] - [$die xMin]}]]
set east  [um [expr {[$die xMax] - [$core xMax]}]]
set south [um [expr {[$core yMin] - [$die yMin]}]]
set north [um [expr {[$die yMax] - [$core yMax]}]]
figure "margins west, east (um)" [format "%.2f, %.2f" $west $east] [format "%.2f, %.2f" $margin_x $margin_x] \
    [expr {abs($west - $margin_x) < 0.0005 && abs($east - $margin_x) < 0.0005}]
figure "margins south, north (um)" [format "%.2f, %.2f" $south $north] [format "%.2f, %.2f" $margin_y $margin_y] \
    [expr {abs($south - $margin_y) < 0.0005 && abs($north - $margin_y) < 0.0005}]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# Two macros per channel (the FMUX specification, section 1), each placed
# with its halo inside the core and clear of the others.
set channels 3
set macros   {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
figure "macros" [llength $macros] [expr {2 * $channels}] [expr {[llength $macros] == 2 * $channels}]

set halo      [expr {round($macro_halo * $dbu)}]
set clearance ""
set unplaced  0
set overlaps  0
foreach inst $macros {
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    set box [$inst getBBox]
    foreach gap [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
                      [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]] {
        if {$clearance eq "" || $gap < $clearance} {
            set clearance $gap
            set nearest   [$inst getName]
        }
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$other isPlaced] &&
            [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            incr overlaps
        }
    }
}
figure "macros unplaced" $unplaced 0 [expr {$unplaced == 0}]
figure "macro overlaps" [expr {$overlaps / 2}] 0 [expr {$overlaps == 0}]
if {$clearance eq ""} {
    figure "macro to core edge (um)" none [format ">= %.2f" $macro_halo] 0
} else {
    figure "macro to core edge (um)" [format "%.2f" [um $clearance]] [format ">= %.2f" $macro_halo] \
        [expr {$clearance >= $halo}]
}

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------

# Cells are every placed instance but fill, decap and macros, so clock
# tree, repair, tie and antenna cells count. The macros' blocked area is
# the union of their boxes widened by the halo and cut to the core, since
# the halos of neighbouring macros overlap.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}

set boxes {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend boxes [list [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
                        [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]]
}
set xs [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
set ys [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]]
set blocked 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set x [lindex $xs $i]
        set y [lindex $ys $j]
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                set blocked [expr {$blocked + double([lindex $xs $i+1] - $x) * ([lindex $ys $j+1] - $y)}]
                break
            }
        }
    }
}

set core_area [expr {double([$core dx]) * [$core dy]}]
set free_area [expr {$core_area - $blocked}]
if {$cell_area <= 0 || $free_area <= 0 || ![llength $macros]} {
    figure "cell utilization, core less macros and halos (%)" none "measured" 0
} else {
    figure "cell utilization, core less macros and halos (%)" \
        [format "%.2f" [expr {100 * $cell_area / $free_area}]] "none stated" ""
}
if {$cell_area <= 0 || $core_area <= 0} {
    figure "cell area over the whole core (%)" none "measured" 0
    figure "cells and macros over the core (%)" none [format "%.0f +- 2" [expr {100 * $target_utilization}]] 0
} else {
    figure "cell area over the whole core (%)" [format "%.2f" [expr {100 * $cell_area / $core_area}]] "none stated" ""
    set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
    figure "cells and macros over the core (%)" [format "%.2f" $utilization] \
        [format "%.0f +- 2" [expr {100 * $target_utilization}]] \
        [expr {abs($utilization - 100 * $target_utilization) <= 2.0}]
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

puts "Layout of $design"
puts [format "cells %.0f um2, macros %.0f um2, core %.0f um2, macros with halos %.0f um2" \
    [expr {$cell_area / ($dbu * $dbu)}] [expr {$macro_area / ($dbu * $dbu)}] \
    [expr {$core_area / ($dbu * $dbu)}] [expr {$blocked / ($dbu * $dbu)}]]
puts ""
puts [format "%-50s %-20s %-20s %s" figure measured target verdict]
foreach row $rows {
    puts [format "%-50s %-20s %-20s %s" {*}$row]
}
puts ""

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    puts "check_layout: [llength $failures] failures"
    exit 1
}
puts "check_layout: pass"
