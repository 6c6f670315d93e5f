# -----------------------------------------------------------------------------
# check_floorplan.tcl     Placed design against the floorplan and scan targets
# -----------------------------------------------------------------------------

source flow/settings.tcl
set build  $::env(FMUX_BUILD)
set design [expr {[info exists ::env(FMUX_ODB)] ? $::env(FMUX_ODB) : "$build/3_place.odb"}]
if {![file exists $design]} {
    puts "FAIL no database $design"
    exit 1
}
read_db $design

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failures {}

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# -----------------------------------------------------------------------------
# Outline and utilization
# -----------------------------------------------------------------------------

foreach {label box} [list die $die core $core] {
    set ratio [expr {double([$box dy]) / [$box dx]}]
    if {abs($ratio - $aspect) > 0.001} {
        lappend failures [format "%s is %.1f x %.1f um, aspect %.4f, not 4:3" $label [um [$box dx]] [um [$box dy]] $ratio]
    }
}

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
set utilization [expr {100.0 * ($cell_area + $macro_area) / ([$core dx] * double([$core dy]))}]
puts [format "utilization %.2f %%" $utilization]
if {abs($utilization - 100 * $target_utilization) > 2.0} {
    lappend failures [format "utilization %.2f %%, target %.0f +- 2 %%" $utilization [expr {100 * $target_utilization}]]
}

# -----------------------------------------------------------------------------
# Macros: orientation, halos, keep-outs
# -----------------------------------------------------------------------------

set halo   [expr {round($macro_halo * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set symbols [llength [lsearch -all [lmap inst $macros {[$inst getMaster] getName}] $symbol_sram]]
if {$symbols == 0 || 2 * $symbols != [llength $macros]} {
    lappend failures "expected one symbol and one P1 buffer per channel, found [llength $macros] macros"
}

# The top row (MX) faces the north channel, the second row (R0) the logic.
set middle [expr {([tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] yMax}]] + \
                   [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] yMin}]]) / 2}]
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    set want [expr {[$box yMin] > $middle ? "MX" : "R0"}]
    if {[$inst getOrient] ne $want} {
        lappend failures "macro $name is [$inst getOrient], expected $want"
    }
    set inst_halo [$inst getHalo]
    if {$inst_halo eq "NULL"} {
        lappend failures "macro $name has no halo"
    } elseif {[$inst_halo xMin] < $halo || [$inst_halo yMin] < $halo ||
              [$inst_halo xMax] < $halo || [$inst_halo yMax] < $halo} {
        lappend failures "macro $name has a halo under $macro_halo um"
    }
    if {[$box xMin] - $halo < [$core xMin] || [$box xMax] + $halo > [$core xMax] ||
        [$box yMax] + $halo + $north_channel * $dbu > [$core yMax] + 1} {
        lappend failures "macro $name leaves its halo or the north channel outside the core"
    }
}

# No row inside a halo, and no legalized cell either. A cell off the rows'
# grid is still where the global placer left it and is not judged.
set row_ys {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set row_ys [$box yMin] 1
    foreach macro $macros {
        set macro_box [$macro getBBox]
        if {[$box xMax] > [$macro_box xMin] - $halo && [$box xMin] < [$macro_box xMax] + $halo &&
            [$box yMax] > [$macro_box yMin] - $halo && [$box yMin] < [$macro_box yMax] + $halo} {
            lappend failures "row [$row getName] reaches into the halo of [$macro getName]"
        }
    }
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || ![dict exists $row_ys [[$inst getBBox] yMin]]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set macro_box [$macro getBBox]
        if {[$box xMax] > [$macro_box xMin] - $halo && [$box xMin] < [$macro_box xMax] + $halo &&
            [$box yMax] > [$macro_box yMin] - $halo && [$box yMin] < [$macro_box yMax] + $halo} {
            incr intruders
            if {$intruders <= 5} {
                lappend failures "cell [$inst getName] lies in the halo of [$macro getName]"
            }
        }
    }
}

set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr soft
    }
}
if {$soft == 0} {
    lappend failures "no soft blockage in the macro channels"
}

# -----------------------------------------------------------------------------
# Pins by edge
# -----------------------------------------------------------------------------

set symbol_span {}
set p1_span     {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] ne "MX"} {
        continue
    }
    if {[[$inst getMaster] getName] eq $symbol_sram} {
        lappend symbol_span [$box xMin] [$box xMax]
    } else {
        lappend p1_span [$box xMin] [$box xMax]
    }
}
set edges {
    ifft_car_* north
    ifft_smp_* north
    up_*       east
    cell_*     west
    apb_*      south
    scan_*     south
    sfn_strobe south
    test_mode  south
    clk_*      south
    pclk       south
    tclk       south
    rst_*      south
    presetn    south
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] != 1 || [[lindex $pins 0] getPlacementStatus] ni {PLACED FIRM LOCKED}} {
        lappend failures "port $name has no placed pin"
        continue
    }
    set box [[lindex $pins 0] getBBox]
    set x   [expr {([$box xMin] + [$box xMax]) / 2}]
    set y   [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box yMax] == [$die yMax]} {
        set edge north
    } elseif {[$box yMin] == [$die yMin]} {
        set edge south
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
    } elseif {[$box xMin] == [$die xMin]} {
        set edge west
    } else {
        set edge inside
    }
    set want ""
    foreach {pattern side} $edges {
        if {[string match $pattern $name]} {
            set want $side
            break
        }
    }
    if {$want eq ""} {
        lappend failures "port $name has no edge rule"
    } elseif {$edge ne $want} {
        lappend failures "port $name is on the $edge edge, expected $want"
    }
    if {[string match ifft_car_* $name] &&
        ($x < [tcl::mathfunc::min {*}$symbol_span] || $x > [tcl::mathfunc::max {*}$symbol_span])} {
        lappend failures "port $name is not above the top row's symbol buffers"
    }
    if {[string match ifft_smp_* $name] &&
        ($x < [tcl::mathfunc::min {*}$p1_span] || $x > [tcl::mathfunc::max {*}$p1_span])} {
        lappend failures "port $name is not above the top row's P1 buffers"
    }
    if {$name in {clk_samp clk_cell} && $x > [$die xMin] + [$die dx] / 10} {
        lappend failures "port $name is not at the southwest corner"
    }
    foreach pin_box [[lindex $pins 0] getBoxes] {
        set layer [[$pin_box getTechLayer] getName]
        if {$layer ni {Metal2 Metal3 Metal4 Metal5 TopMetal1}} {
            lappend failures "port $name is on $layer"
        }
    }
}

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

set allowed {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
foreach {label range} [list signal $signal_layers clock $clock_layers] {
    lassign [split $range -] bottom top
    if {$bottom ni $allowed || $top ne "TopMetal1"} {
        lappend failures "$label layers $range, expected Metal1..TopMetal1 with TopMetal1 on top"
    }
}

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------

set scan  0
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        incr scan
    } elseif {[string match sg13g2_df* $master]} {
        lappend plain [$inst getName]
    }
}
puts "scan flops $scan"
if {$scan == 0} {
    lappend failures "no scan flops"
}
if {[llength $plain]} {
    lappend failures "[llength $plain] flops without scan, first [lindex $plain 0]"
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    puts "check_floorplan: [llength $failures] failures"
    exit 1
}
puts "check_floorplan: pass"
