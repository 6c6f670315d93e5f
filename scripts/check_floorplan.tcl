# -----------------------------------------------------------------------------
# check_floorplan.tcl     Placed design against the floorplan and scan targets
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Stated figures
# -----------------------------------------------------------------------------

# Each level's outline, macros and chains as the FMUX specification states
# them (sections 9.6, 11.4 and 14). They are typed here, so that the
# flow's own settings are held to them and never taken as the target.
set level [expr {[info exists ::env(FMUX_LEVEL)] ? $::env(FMUX_LEVEL) : "fmux"}]
set stated {
    fmux {
        die    {0 0 2409.12 1806.84}
        core   {40.32 30.24 2368.80 1776.60}
        macros 6
        chains {tclk 1 clk_cell 11 pclk 5 clk_samp 11}
    }
    fmux4 {
        die    {0 0 2752.80 2063.88}
        core   {40.32 30.24 2712.48 2033.64}
        macros 8
        chains {tclk 1 clk_cell 15 pclk 7 clk_samp 14}
    }
}
if {![dict exists $stated $level]} {
    puts "FAIL no stated figures for level $level (levels [dict keys $stated])"
    puts "check_floorplan: 1 failures"
    exit 1
}
set stated_die       [dict get $stated $level die]
set stated_core      [dict get $stated $level core]
set stated_macros    [dict get $stated $level macros]
set stated_chains    [dict get $stated $level chains]
set stated_aspect    0.75
set stated_halo      40.0
set north_rows       80.0
set utilization_goal 52.0
set utilization_band 2.0
set max_chain_length 300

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

if {[$block getName] ne $level} {
    lappend failures "the database's top module is [$block getName], not the level's $level"
}

# -----------------------------------------------------------------------------
# Outline and utilization
# -----------------------------------------------------------------------------

foreach {label box numbers setting} [list die $die $stated_die $die_area core $core $stated_core $core_area] {
    set ratio [expr {double([$box dy]) / [$box dx]}]
    if {abs($ratio - $stated_aspect) > 0.001} {
        lappend failures [format "%s is %.1f x %.1f um, aspect %.4f, not 4:3" $label [um [$box dx]] [um [$box dy]] $ratio]
    }
    foreach edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] number $numbers {
        if {$edge != round($number * $dbu)} {
            lappend failures [format "%s is %.2f %.2f %.2f %.2f um, not the stated %s of %s" $label \
                [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $numbers $level]
            break
        }
    }
    foreach number $numbers value $setting {
        if {round($number * $dbu) != round($value * $dbu)} {
            lappend failures "the settings' ${label}_area {$setting} is not the stated {$numbers} of $level"
            break
        }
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
if {abs($utilization - $utilization_goal) > $utilization_band} {
    lappend failures [format "utilization %.2f %%, target %.0f +- %.0f %%" $utilization $utilization_goal $utilization_band]
}

# -----------------------------------------------------------------------------
# Macros: orientation, halos, keep-outs
# -----------------------------------------------------------------------------

set halo   [expr {round($stated_halo * $dbu)}]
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
if {[llength $macros] != $stated_macros} {
    lappend failures "[llength $macros] macros, $level has $stated_macros"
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
        lappend failures "macro $name has a halo under $stated_halo um"
    }
    if {[$box xMin] - $halo < [$core xMin] || [$box xMax] + $halo > [$core xMax] ||
        [$box yMax] + $halo + $north_rows * $dbu > [$core yMax] + 1} {
        lappend failures "macro $name leaves its halo or the north channel outside the core"
    }
}

# No row inside a halo, and no legalized cell either. A cell that does not
# stand on a row is still where the global placer or the repair left it and
# is not judged, even where its y meets another row's.
set row_spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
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
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || ![dict exists $row_spans [[$inst getBBox] yMin]]} {
        continue
    }
    set box [$inst getBBox]
    set on_row 0
    foreach span [dict get $row_spans [$box yMin]] {
        if {[$box xMin] >= [lindex $span 0] && [$box xMax] <= [lindex $span 1]} {
            set on_row 1
        }
    }
    if {!$on_row} {
        continue
    }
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

# TopMetal2 carries only the chip's supply: the settings and the layers that
# the flow stored in the database both stop at TopMetal1.
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
foreach {label range} [list signal $signal_layers clock $clock_layers] {
    lassign [split $range -] bottom top
    if {$bottom ni $allowed || $top ne "TopMetal1"} {
        lappend failures "$label layers $range, expected Metal1..TopMetal1 with TopMetal1 on top"
    }
}

set tech [[ord::get_db] getTech]
foreach {label bottom top} [list signal [$block getMinRoutingLayer] [$block getMaxRoutingLayer] \
                                 clock  [$block getMinLayerForClock] [$block getMaxLayerForClock]] {
    set names {}
    foreach number [list $bottom $top] {
        set layer [$tech findRoutingLayer $number]
        lappend names [expr {$layer eq "NULL" ? "none" : [$layer getName]}]
    }
    if {[lindex $names 0] ni $allowed || [lindex $names 1] ne "TopMetal1"} {
        lappend failures "database $label layers [join $names -], expected Metal1..TopMetal1 with TopMetal1 on top"
    }
}

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------

# Spare flops (spare_*) stay plain, with every input on one of their
# group's tie cells, so that their clock and reset never toggle.
set spare_tie_master [[ord::get_db] findMaster $spare_tie]
proc is_tied_spare {inst} {
    global spare_tie_master
    if {![string match spare_* [$inst getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set tied 0
            if {[$iterm getNet] ne "NULL"} {
                foreach driver [[$iterm getNet] getITerms] {
                    if {[[$driver getInst] getMaster] eq $spare_tie_master} {
                        set tied 1
                    }
                }
            }
            if {!$tied} {
                return 0
            }
        }
    }
    return 1
}

set scan   0
set spares 0
set plain  {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        incr scan
    } elseif {[string match sg13g2_df* $master] && [is_tied_spare $inst]} {
        incr spares
    } elseif {[string match sg13g2_df* $master]} {
        lappend plain [$inst getName]
    }
}
puts "scan flops $scan, spare flops $spares"
if {$scan == 0} {
    lappend failures "no scan flops"
}
if {[llength $plain]} {
    lappend failures "[llength $plain] flops without scan, first [lindex $plain 0]"
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# Each chain is traced in the netlist from scan_in through buffers, SCD and Q
# to scan_out, and held to the specification's targets and to the chain
# report that the stitch wrote. A flop's domain is the clock at its clock
# pin, from the timer.
set chains_wanted [tcl::mathop::+ {*}[dict values $stated_chains]]
if {$chain_plan ne $stated_chains} {
    lappend failures "the settings' chain_plan {$chain_plan} is not the stated {$stated_chains} of $level"
}

define_corners {*}$corners
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_sdc constraints/fmux.sdc

set domain_of {}
foreach clock {clk_samp clk_cell pclk tclk} {
    foreach register [all_registers -clock $clock -edge_triggered] {
        dict lappend domain_of [sta::sta_to_db_inst $register] $clock
    }
}

proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc is_first_stage {inst} {
    return [expr {[string match *sync_meta* [$inst getName]] || [string match *reset_meta* [$inst getName]]}]
}

# The scan inputs and output ports that a net reaches through buffers
proc scan_loads {net} {
    set found   {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found $inst
            } elseif {$pin eq "A" && [is_buffer $inst] && [[$inst findITerm X] getNet] ne "NULL"} {
                lappend pending [[$inst findITerm X] getNet]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out\[*\]} [$bterm getName]]} {
                lappend found $bterm
            }
        }
    }
    return $found
}

# The input port that drives a net through buffers, or none. The answer is
# kept for each net, because the enable nets have thousands of pins.
set source_of {}
proc source_port {net} {
    global source_of
    if {![dict exists $source_of $net]} {
        dict set source_of $net [trace_source $net]
    }
    return [dict get $source_of $net]
}

proc trace_source {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![is_buffer $driver]} {
            return none
        }
        set net [[$driver findITerm A] getNet]
    }
    return none
}

set traced      {}
set on_chain    {}
set chain_count 0
foreach bterm [$block getBTerms] {
    if {![string match {scan_in\[*\]} [$bterm getName]]} {
        continue
    }
    incr chain_count
    set chain [string range [$bterm getName] 8 end-1]
    set flops {}
    set end   none
    set net   [$bterm getNet]
    while {$net ne "NULL" && [llength $flops] <= 2 * $max_chain_length} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            lappend failures "chain $chain forks or stops after [llength $flops] flops ([llength $loads] scan loads)"
            break
        }
        set load [lindex $loads 0]
        if {[string match *dbBTerm* $load]} {
            set end [$load getName]
            break
        }
        lappend flops $load
        set net [[$load findITerm Q] getNet]
    }
    if {$end ne "scan_out\[$chain\]"} {
        lappend failures "chain $chain from [$bterm getName] ends on $end, not scan_out\[$chain\]"
    }

    set domains [lsort -unique [concat {*}[lmap inst $flops {
        expr {[dict exists $domain_of $inst] ? [dict get $domain_of $inst] : "none"}
    }]]]
    if {[llength $domains] != 1 || $domains eq "none"} {
        lappend failures "chain $chain has clock domains {$domains}, not exactly one"
    }
    if {[llength $flops] > $max_chain_length} {
        lappend failures "chain $chain has [llength $flops] flops, more than $max_chain_length"
    }
    if {[llength $flops] && [is_first_stage [lindex $flops end]]} {
        lappend failures "chain $chain ends on the synchronizer first stage [[lindex $flops end] getName]"
    }
    foreach inst $flops {
        if {[dict exists $on_chain $inst]} {
            lappend failures "flop [$inst getName] lies on chains [dict get $on_chain $inst] and $chain"
        }
        dict set on_chain $inst $chain
        set enable [source_port [[$inst findITerm SCE] getNet]]
        if {$enable ne "scan_en"} {
            lappend failures "flop [$inst getName] of chain $chain takes SCE from $enable, not scan_en"
        }
    }
    set first [expr {[llength $flops] ? [[lindex $flops 0] getName] : "none"}]
    set last  [expr {[llength $flops] ? [[lindex $flops end] getName] : "none"}]
    dict set traced $chain [list [join $domains ,] [llength $flops] $first $last]
}
if {$chain_count != $chains_wanted} {
    lappend failures "$chain_count scan chains, the specification's number for $level is $chains_wanted"
}
set by_domain {}
dict for {chain entry} $traced {
    dict incr by_domain [lindex $entry 0]
}
dict for {domain count} $stated_chains {
    set found [expr {[dict exists $by_domain $domain] ? [dict get $by_domain $domain] : 0}]
    if {$found != $count} {
        lappend failures "$found chains in $domain, the specification's number for $level is $count"
    }
}
dict for {domain count} $by_domain {
    if {![dict exists $stated_chains $domain]} {
        lappend failures "$count chains in $domain, which has none in the specification"
    }
}

# Every scan flop outside the clock controllers is chained, and the
# controllers' own flops hold SCE low.
set tie_low   [[ord::get_db] findMaster sg13g2_tielo]
set unchained 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [dict exists $on_chain $inst]} {
        continue
    }
    set name       [$inst getName]
    set controller [expr {([string match u_occ_* $name] || [string match u_pclk_gate.* $name]) &&
                          ![string match *.u_capture_enable $name]}]
    set enable     [[$inst findITerm SCE] getNet]
    set tied       0
    if {$enable ne "NULL"} {
        foreach iterm [$enable getITerms] {
            if {[[$iterm getInst] getMaster] eq $tie_low} {
                set tied 1
            }
        }
    }
    if {!$controller || !$tied} {
        incr unchained
        if {$unchained <= 5} {
            lappend failures "scan flop $name is on no chain and its SCE is not tied low"
        }
    }
}
if {$unchained > 5} {
    lappend failures "[expr {$unchained - 5}] more scan flops off the chains"
}

# Chains of one domain are balanced to within two flops, since a synchronizer
# pair is kept whole.
set lengths {}
dict for {chain entry} $traced {
    dict lappend lengths [lindex $entry 0] [lindex $entry 1]
}
dict for {domain counts} $lengths {
    if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 2} {
        lappend failures "chains of $domain are unbalanced: $counts"
    }
}

# chain report against the netlist
set report_file $build/reports/scan_chains.txt
if {![file exists $report_file]} {
    lappend failures "no chain report $report_file"
} else {
    set reported {}
    set handle [open $report_file]
    gets $handle
    # Split on blanks: netlist names carry backslashes that a Tcl list would
    # read as escapes.
    while {[gets $handle line] >= 0} {
        set fields [regexp -all -inline {\S+} $line]
        dict set reported [lindex $fields 0] [lrange $fields 1 end]
    }
    close $handle
    if {[dict size $reported] != [dict size $traced]} {
        lappend failures "the chain report lists [dict size $reported] chains, the netlist has [dict size $traced]"
    }
    dict for {chain entry} $traced {
        if {![dict exists $reported $chain] || [dict get $reported $chain] ne $entry} {
            lappend failures "chain $chain in the netlist ($entry) differs from the chain report"
        }
    }
}
puts "scan chains $chain_count, [dict size $on_chain] flops chained"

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
