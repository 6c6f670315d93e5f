# -----------------------------------------------------------------------------
# check_layout.tcl        Outline, utilization and macros of the layout
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Stated figures
# -----------------------------------------------------------------------------

# The outline that the chip is planned with (FMUX integration notes, section
# 1), the macro places (FMUX specification, sections 11.4 and 14) and the
# spare-cell grid (FMUX integration notes, section 12) of each level. The
# flow's die, core, macros and spares are fixed numbers and must give
# exactly these. Places are the lower left corner in um and orientation.
set level [expr {[info exists ::env(FMUX_LEVEL)] ? $::env(FMUX_LEVEL) : "fmux"}]
set stated {
    fmux {
        die    {0 0 2409.12 1806.84}
        core   {40.32 30.24 2368.80 1776.60}
        spares {columns 11 rows 4}
        macros {
            g_channel[0].u_sym_buf.u_sram.u_macro                    80.64  1270.92  MX
            g_channel[1].u_sym_buf.u_sram.u_macro                   806.40  1270.92  MX
            u_samp_path.channel[0].u_p1_build.u_buffer.u_macro     1911.84  1320.06  MX
            g_channel[2].u_sym_buf.u_sram.u_macro                    80.64   865.62  R0
            u_samp_path.channel[1].u_p1_build.u_buffer.u_macro     1454.88   865.62  R0
            u_samp_path.channel[2].u_p1_build.u_buffer.u_macro     1911.84   865.62  R0
        }
    }
    fmux4 {
        die    {0 0 2752.80 2063.88}
        core   {40.32 30.24 2712.48 2033.64}
        spares {columns 14 rows 4}
        macros {
            g_channel[0].u_sym_buf.u_sram.u_macro                    80.64  1527.96  MX
            g_channel[1].u_sym_buf.u_sram.u_macro                   846.24  1527.96  MX
            u_samp_path.channel[0].u_p1_build.u_buffer.u_macro     1758.72  1577.10  MX
            u_samp_path.channel[1].u_p1_build.u_buffer.u_macro     2255.52  1577.10  MX
            g_channel[2].u_sym_buf.u_sram.u_macro                    80.64  1122.66  R0
            g_channel[3].u_sym_buf.u_sram.u_macro                   846.24  1122.66  R0
            u_samp_path.channel[2].u_p1_build.u_buffer.u_macro     1758.72  1122.66  R0
            u_samp_path.channel[3].u_p1_build.u_buffer.u_macro     2255.52  1122.66  R0
        }
    }
}
if {![dict exists $stated $level]} {
    puts "FAIL no stated figures for level $level (levels [dict keys $stated])"
    puts "check_layout: 1 failures"
    exit 1
}
set stated_die       [dict get $stated $level die]
set stated_core      [dict get $stated $level core]
set stated_places    [dict get $stated $level macros]
set stated_columns   [dict get $stated $level spares columns]
set stated_rows      [dict get $stated $level spares rows]
set group_size       8
set stated_aspect    0.75
set stated_halo      40.0
set utilization_goal 52.0
set utilization_band 2.0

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

if {[$block getName] ne $level} {
    lappend failures "the database's top module is [$block getName], not the level's $level"
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

set stated_width  [expr {[lindex $stated_die 2] - [lindex $stated_die 0]}]
set stated_height [expr {[lindex $stated_die 3] - [lindex $stated_die 1]}]

proc box_um {box} {
    return [format "%.2f %.2f %.2f %.2f" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc same_box {box numbers} {
    global dbu
    foreach edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] number $numbers {
        if {$edge != round($number * $dbu)} {
            return 0
        }
    }
    return 1
}

figure "die (um)" [format "%.2f x %.2f" [um [$die dx]] [um [$die dy]]] \
    [format "%.2f x %.2f" $stated_width $stated_height] \
    [expr {abs([um [$die dx]] - $stated_width) < 0.0005 && abs([um [$die dy]] - $stated_height) < 0.0005}]
figure "die box (um)" [box_um $die] [format "%.2f %.2f %.2f %.2f" {*}$stated_die] [same_box $die $stated_die]
figure "core box (um)" [box_um $core] [format "%.2f %.2f %.2f %.2f" {*}$stated_core] [same_box $core $stated_core]

# aspect as in the floorplan check
foreach {label box} [list die $die core $core] {
    set ratio [expr {[$box dx] > 0 ? double([$box dy]) / [$box dx] : 0}]
    figure "$label aspect" [format "%.4f" $ratio] [format "%.4f +- 0.001" $stated_aspect] \
        [expr {abs($ratio - $stated_aspect) <= 0.001}]
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# Two macros per channel (the FMUX specification, section 1), each placed
# with its halo inside the core and clear of the others.
set wanted [expr {[llength $stated_places] / 4}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
figure "macros" [llength $macros] $wanted [expr {[llength $macros] == $wanted}]

# Each macro at its fixed place and orientation. The database escapes the
# brackets of flattened names.
set moved 0
foreach {name x y orient} $stated_places {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL" || ![$inst isPlaced] || [$inst getOrient] ne $orient ||
        [lindex [$inst getLocation] 0] != round($x * $dbu) || [lindex [$inst getLocation] 1] != round($y * $dbu)} {
        incr moved
    }
}
figure "macros away from their places" $moved 0 [expr {$moved == 0}]

set halo      [expr {round($stated_halo * $dbu)}]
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
    figure "macro to core edge (um)" none [format ">= %.2f" $stated_halo] 0
} else {
    figure "macro to core edge (um)" [format "%.2f" [um $clearance]] [format ">= %.2f" $stated_halo] \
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

set core_size [expr {double([$core dx]) * [$core dy]}]
set free_area [expr {$core_size - $blocked}]
if {$cell_area <= 0 || $free_area <= 0 || ![llength $macros]} {
    figure "cell utilization, core less macros and halos (%)" none "measured" 0
} else {
    figure "cell utilization, core less macros and halos (%)" \
        [format "%.2f" [expr {100 * $cell_area / $free_area}]] "none stated" ""
}
if {$cell_area <= 0 || $core_size <= 0} {
    figure "cell area over the whole core (%)" none "measured" 0
    figure "cells and macros over the core (%)" none [format "%.0f +- %.0f" $utilization_goal $utilization_band] 0
} else {
    figure "cell area over the whole core (%)" [format "%.2f" [expr {100 * $cell_area / $core_size}]] "none stated" ""
    set utilization [expr {100 * ($cell_area + $macro_area) / $core_size}]
    figure "cells and macros over the core (%)" [format "%.2f" $utilization] \
        [format "%.0f +- %.0f" $utilization_goal $utilization_band] \
        [expr {abs($utilization - $utilization_goal) <= $utilization_band}]
}

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# Groups are named spare_ROW_COLUMN (rows 0 and up over the logic, then
# north), with their cells numbered in the order of the flow's list and
# their ties numbered after _tie_. A group counts when it is complete and
# fixed, lies within its cell of the grid, and every input of it is driven
# by one of its tie cells.
set db          [ord::get_db]
set tie_master  [$db findMaster $spare_tie]
set row_names   {}
for {set row 0} {$row < $stated_rows} {incr row} {
    lappend row_names $row
}
lappend row_names north
set groups_wanted [expr {[llength $row_names] * $stated_columns}]
set pitch_x       [expr {[$core dx] / double($stated_columns)}]

# Rows of the grid: bands over the logic below the lower macro row's halo,
# and the north channel above the top row's halo.
set macro_bottom [$core yMax]
set macro_top    [$core yMin]
foreach inst $macros {
    set macro_bottom [expr {min($macro_bottom, [[$inst getBBox] yMin])}]
    set macro_top    [expr {max($macro_top, [[$inst getBBox] yMax])}]
}
set pitch_y [expr {($macro_bottom - $halo - [$core yMin]) / double($stated_rows)}]
set bands   {}
for {set row 0} {$row < $stated_rows} {incr row} {
    lappend bands [list [expr {[$core yMin] + $row * $pitch_y}] [expr {[$core yMin] + ($row + 1) * $pitch_y}]]
}
lappend bands [list [expr {$macro_top + $halo}] [$core yMax]]

set spares 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst getMaster] ne $tie_master} {
        incr spares
    }
}

set complete 0
set spare_cells_found 0
set faults {}
foreach row_name $row_names band $bands {
    lassign $band band_bottom band_top
    for {set column 0} {$column < $stated_columns} {incr column} {
        set name   [format "spare_%s_%02d" $row_name $column]
        set insts  {}
        set fault  ""
        set index  0
        foreach cell $spare_cells {
            set inst [$block findInst ${name}_$index]
            if {$inst eq "NULL" || [[$inst getMaster] getName] ne $cell} {
                set fault "cell $index is missing or not a $cell"
                break
            }
            lappend insts $inst
            incr index
        }
        foreach inst $insts {
            lassign [$inst getLocation] x y
            set x [expr {$x - [$core xMin]}]
            if {$fault eq "" && [$inst getPlacementStatus] ni {FIRM LOCKED}} {
                set fault "[$inst getName] is [$inst getPlacementStatus]"
            }
            if {$fault eq "" && ($x < $column * $pitch_x || $x >= ($column + 1) * $pitch_x ||
                                 $y < $band_bottom || $y >= $band_top)} {
                set fault "[$inst getName] lies outside its cell of the grid"
            }
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {$fault ne "" || ![$iterm isInputSignal]} {
                    continue
                }
                set tied 0
                if {[$iterm getNet] ne "NULL"} {
                    foreach driver [[$iterm getNet] getITerms] {
                        if {[[$driver getInst] getMaster] eq $tie_master &&
                            [string match ${name}_tie_* [[$driver getInst] getName]]} {
                            set tied 1
                        }
                    }
                }
                if {!$tied} {
                    set fault "[$inst getName]/[$mterm getName] is not tied"
                }
            }
        }
        if {$fault eq ""} {
            incr complete
            incr spare_cells_found [llength $insts]
        } else {
            lappend faults "$name: $fault"
        }
    }
}
figure "spare groups, complete and tied" $complete $groups_wanted [expr {$complete == $groups_wanted}]
figure "spare cells in complete groups" $spare_cells_found [expr {$groups_wanted * $group_size}] \
    [expr {$spare_cells_found == $groups_wanted * $group_size}]
figure "spare cells, ties aside" $spares "none stated" ""
foreach fault [lrange $faults 0 4] {
    lappend failures "spare group $fault"
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

puts "Layout of $design"
puts [format "cells %.0f um2, macros %.0f um2, core %.0f um2, macros with halos %.0f um2" \
    [expr {$cell_area / ($dbu * $dbu)}] [expr {$macro_area / ($dbu * $dbu)}] \
    [expr {$core_size / ($dbu * $dbu)}] [expr {$blocked / ($dbu * $dbu)}]]
puts ""
puts [format "%-50s %-28s %-28s %s" figure measured target verdict]
foreach row $rows {
    puts [format "%-50s %-28s %-28s %s" {*}$row]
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
