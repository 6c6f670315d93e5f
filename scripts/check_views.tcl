# -----------------------------------------------------------------------------
# check_views.tcl         Hand-off views against the final layout
# -----------------------------------------------------------------------------

# FMUX_VIEW_CHECK picks the part: constraints writes one SDC as the timer
# holds it, abstract judges the LEF, the pin order, the constraints and the
# built files, and model judges one timing model against the block's own
# timing in its mode and corner.

source flow/settings.tcl

set tolerance 0.002
set check     [expr {[info exists ::env(FMUX_VIEW_CHECK)] ? $::env(FMUX_VIEW_CHECK) : ""}]
set design    [expr {[info exists ::env(FMUX_ODB)] ? $::env(FMUX_ODB) : ""}]
set files     [expr {[info exists ::env(FMUX_VIEW_FILES)] ? $::env(FMUX_VIEW_FILES) : ""}]
set mode      [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : ""}]
set corner    [expr {[info exists ::env(FMUX_VIEW_CORNER)] ? $::env(FMUX_VIEW_CORNER) : ""}]

set corner_views {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

# Ports whose timing is compared, a few of each interface, with the last
# channel's and the last chain's bits
set named_ports {
    fmux {
        inputs  {cell_valid cell_data[27] ifft_car_ready[2] ifft_smp_valid ifft_smp_data[0]
                 apb_psel apb_paddr[11] scan_en scan_in[0] sfn_strobe rst_samp_n}
        outputs {cell_ready[0] ifft_car_valid ifft_car_data[31] ifft_smp_ready[1] up_valid up_data[0]
                 up_data[95] apb_prdata[0] apb_pready scan_out[27]}
    }
    fmux4 {
        inputs  {cell_valid cell_data[27] ifft_car_ready[3] ifft_smp_valid ifft_smp_data[0]
                 apb_psel apb_paddr[11] scan_en scan_in[0] sfn_strobe rst_samp_n}
        outputs {cell_ready[0] ifft_car_valid ifft_car_data[31] ifft_smp_ready[1] up_valid up_data[0]
                 up_data[127] apb_prdata[0] apb_pready scan_out[36]}
    }
}

# A check that cannot run stops at once.
proc fail {message} {
    puts "FAIL $message"
    exit 1
}

set failures {}
proc failure {message} {
    lappend ::failures $message
}

proc finish {label} {
    if {[llength $::failures]} {
        foreach message $::failures {
            puts "FAIL $message"
        }
        puts "check_views $label: [llength $::failures] failures"
        exit 1
    }
    puts "check_views $label: pass"
    exit 0
}

proc read_text {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

proc first_line {path} {
    set handle [open $path]
    gets $handle line
    close $handle
    return $line
}

if {$check ni {constraints abstract model}} {
    fail "FMUX_VIEW_CHECK must be constraints, abstract or model"
}
if {![dict exists $named_ports $level]} {
    fail "no named ports for level $level (levels [dict keys $named_ports])"
}
set named_inputs  [dict get $named_ports $level inputs]
set named_outputs [dict get $named_ports $level outputs]
if {$design eq "" || ![file exists $design]} {
    fail "no database '$design' (FMUX_ODB)"
}

# -----------------------------------------------------------------------------
# Constraints as the timer holds them
# -----------------------------------------------------------------------------

# The block's SDC and each hand-off SDC are read in sessions of their own,
# and written back by the timer, so that the abstract check can compare
# them line by line.
if {$check eq "constraints"} {
    set sdc  [expr {[info exists ::env(FMUX_SDC)] ? $::env(FMUX_SDC) : ""}]
    set dump [expr {[info exists ::env(FMUX_SDC_DUMP)] ? $::env(FMUX_SDC_DUMP) : ""}]
    if {$mode ni {func shift capture}} {
        fail "SIGNOFF_MODE must be func, shift or capture"
    }
    if {![file exists $sdc]} {
        fail "no view $sdc"
    }
    foreach lib $slow_libs {
        read_liberty $lib
    }
    read_db $design
    set ::SIGNOFF_MODE     $mode
    set ::clock_tree_built 1
    if {[catch {read_sdc $sdc} message]} {
        fail "[file tail $sdc]: unreadable in mode $mode ($message)"
    }
    write_sdc -no_timestamp -digits 6 $dump
    puts "constraints of [file tail $sdc] in mode $mode written to $dump"
    exit 0
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

if {$check eq "model"} {
    if {$mode ni {func shift capture}} {
        fail "SIGNOFF_MODE must be func, shift or capture"
    }
    if {![dict exists $corner_views $corner]} {
        fail "FMUX_VIEW_CORNER must be slow, typ or fast"
    }
    lassign [dict get $corner_views $corner] cells sram_view
    read_liberty $platform_dir/lib/$cells.lib
    foreach sram [list $symbol_sram $p1_sram] {
        read_liberty $sram_dir/lib/${sram}_$sram_view.lib
    }
}
read_db $design

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
if {[$block getName] ne $level} {
    fail "the database's top module is [$block getName], not the level's $level"
}

proc um {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

set signal_ports {}
set supply_ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        dict set supply_ports [$bterm getName] [$bterm getSigType]
    } else {
        dict set signal_ports [$bterm getName] [string tolower [$bterm getIoType]]
    }
}

proc compare_ports {label found wanted} {
    set missing {}
    set extra   {}
    dict for {name direction} $wanted {
        if {![dict exists $found $name]} {
            lappend missing $name
        } elseif {[dict get $found $name] ne $direction} {
            failure "$label: port $name is [dict get $found $name], expected $direction"
        }
    }
    dict for {name direction} $found {
        if {![dict exists $wanted $name]} {
            lappend extra $name
        }
    }
    if {[llength $missing]} {
        failure "$label: missing ports ([llength $missing]), first [join [lrange [lsort -dictionary $missing] 0 4] {, }]"
    }
    if {[llength $extra]} {
        failure "$label: ports not in the design ([llength $extra]), first [join [lrange [lsort -dictionary $extra] 0 4] {, }]"
    }
}

proc check_header {path} {
    set label [file tail $path]
    if {![regexp "^(#|/\\*) [string map {. \\.} $label]: generated by make views " [first_line $path]]} {
        failure "$label: the first line does not say that make views generated it"
    }
}

# The edge of a pin rectangle on the die, or none.
proc edge_of {xl yl xh yh} {
    global die
    if {$xl <= [$die xMin]} {
        return west
    } elseif {$xh >= [$die xMax]} {
        return east
    } elseif {$yl <= [$die yMin]} {
        return south
    } elseif {$yh >= [$die yMax]} {
        return north
    }
    return none
}

# {edge {name ...}} in order from the lower or left end of each edge
proc edge_order {pins} {
    set along {}
    dict for {name pin} $pins {
        lassign [dict get $pin box] xl yl xh yh
        set edge [dict get $pin edge]
        dict lappend along $edge [list [expr {$edge in {west east} ? $yl + $yh : $xl + $xh}] $name]
    }
    set order {}
    dict for {edge entries} $along {
        dict set order $edge [lmap entry [lsort -integer -index 0 $entries] {lindex $entry 1}]
    }
    return $order
}

# -----------------------------------------------------------------------------
# Abstract, pin order, constraints and built files
# -----------------------------------------------------------------------------

if {$check eq "abstract"} {

    # pins of the layout: layer, rectangle in database units, edge
    set layout_pins {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set boxes {}
        foreach bpin [$bterm getBPins] {
            lappend boxes {*}[$bpin getBoxes]
        }
        if {[llength $boxes] != 1} {
            fail "port [$bterm getName] has [llength $boxes] shapes in the layout, expected one"
        }
        set box  [lindex $boxes 0]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        dict set layout_pins [$bterm getName] [dict create layer [[$box getTechLayer] getName] box $rect \
            edge [edge_of {*}$rect] direction [string tolower [$bterm getIoType]]]
    }
    set layout_order [edge_order $layout_pins]

    # TopMetal2 straps of each supply, and every layer that carries wiring
    set straps {}
    set wired  {}
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    continue
                }
                set layer [[$box getTechLayer] getName]
                dict set wired $layer 1
                if {$layer eq "TopMetal2"} {
                    dict lappend straps [$net getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    set paths  [odb::dbWirePathItr]
    set path   [odb::dbWirePath]
    set shape  [odb::dbWirePathShape]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $shape]} {
                if {![[$shape cget -shape] isVia]} {
                    dict set wired [[$shape cget -layer] getName] 1
                }
            }
        }
    }
    if {[llength [$block getInsts]]} {
        dict set wired Metal1 1
    }
    puts "layers with wiring in the layout: [lsort [dict keys $wired]]"

    foreach file $files {
        if {![file exists $file]} {
            failure "no view $file"
            continue
        }
        set label [file tail $file]

        # ---------------------------------------------------------------------
        # Abstract
        # ---------------------------------------------------------------------

        if {[file extension $file] eq ".lef"} {
            check_header $file
            if {[catch {read_lef -library $file} message]} {
                failure "$label: unreadable ($message)"
                continue
            }
            set master NULL
            foreach lib [[ord::get_db] getLibs] {
                if {[$lib findMaster $level] ne "NULL"} {
                    set master [$lib findMaster $level]
                }
            }
            if {$master eq "NULL"} {
                failure "$label: no macro $level"
                continue
            }
            if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
                failure "$label: size [um [$master getWidth]] x [um [$master getHeight]] um, the die is [um [$die dx]] x [um [$die dy]] um"
            }

            set found_signals  {}
            set found_supplies {}
            set lef_pins       {}
            foreach mterm [$master getMTerms] {
                set name  [$mterm getName]
                set boxes {}
                foreach mpin [$mterm getMPins] {
                    lappend boxes {*}[$mpin getGeometry]
                }
                if {[$mterm getSigType] in {POWER GROUND}} {
                    dict set found_supplies $name [$mterm getSigType]
                    set layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
                    set rects  [lsort [lmap box $boxes {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]]
                    set wanted [expr {[dict exists $straps $name] ? [lsort [dict get $straps $name]] : {}}]
                    if {$layers ne "TopMetal2" || $rects ne $wanted} {
                        failure "$label: supply $name has [llength $boxes] shapes on {$layers}, the layout [llength $wanted] straps on TopMetal2, not the same"
                    }
                    continue
                }
                dict set found_signals $name [string tolower [$mterm getIoType]]
                if {[llength $boxes] != 1} {
                    failure "$label: pin $name has [llength $boxes] shapes, expected one"
                    continue
                }
                set box  [lindex $boxes 0]
                set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                dict set lef_pins $name [dict create layer [[$box getTechLayer] getName] box $rect edge [edge_of {*}$rect]]
            }
            compare_ports $label $found_signals $signal_ports
            compare_ports $label $found_supplies $supply_ports

            # edge first, then layer, then the rectangle itself
            dict for {name pin} $lef_pins {
                if {![dict exists $layout_pins $name]} {
                    continue
                }
                set wanted [dict get $layout_pins $name]
                if {[dict get $pin edge] ne [dict get $wanted edge]} {
                    failure "$label: pin $name is on the [dict get $pin edge] edge, the layout has it on the [dict get $wanted edge] edge"
                } elseif {[dict get $pin layer] ne [dict get $wanted layer]} {
                    failure "$label: pin $name is on [dict get $pin layer], the layout's on [dict get $wanted layer]"
                } elseif {[dict get $pin box] ne [dict get $wanted box]} {
                    failure "$label: pin $name is at ([join [lmap value [dict get $pin box] {um $value}] {, }]), the layout's at ([join [lmap value [dict get $wanted box] {um $value}] {, }])"
                }
            }
            set lef_order [edge_order $lef_pins]
            dict for {edge names} $layout_order {
                set found [expr {[dict exists $lef_order $edge] ? [dict get $lef_order $edge] : {}}]
                if {[lsort $found] ne [lsort $names] || $found eq $names} {
                    continue
                }
                for {set index 0} {[lindex $found $index] eq [lindex $names $index]} {incr index} {}
                failure "$label: pin order on the $edge edge differs from the layout at number [expr {$index + 1}] ([lindex $found $index], the layout's [lindex $names $index])"
            }

            # obstructions: the whole block on every layer that carries wiring
            set obstructed {}
            foreach box [$master getObstructions] {
                set layer [[$box getTechLayer] getName]
                if {$layer eq "TopMetal2"} {
                    failure "$label: obstruction on TopMetal2, which the chip's grid needs"
                }
                if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$die dx] && [$box yMax] >= [$die dy]} {
                    dict set obstructed $layer 1
                }
            }
            foreach layer [lsort [dict keys $wired]] {
                if {$layer ne "TopMetal2" && ![dict exists $obstructed $layer]} {
                    failure "$label: $layer carries wiring in the layout but is not obstructed over the whole block"
                }
            }
            puts "$label: [dict size $lef_pins] signal pins, supplies [lsort [dict keys $found_supplies]], obstructions on [lsort [dict keys $obstructed]]"
            continue
        }

        # ---------------------------------------------------------------------
        # Pin order
        # ---------------------------------------------------------------------

        if {[string match *_pins.txt $label]} {
            check_header $file
            set columns {edge order port direction layer x_um y_um width_um height_um}
            set rows    {}
            set number  0
            set header  0
            foreach line [split [read_text $file] \n] {
                incr number
                if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
                    continue
                }
                if {!$header} {
                    if {[regexp -all {\S+} $line] != [llength $columns] || [join $line] ne [join $columns]} {
                        failure "$label: line $number is not the column header '$columns'"
                    }
                    set header 1
                    continue
                }
                if {[llength $line] != [llength $columns] ||
                    ![string is integer -strict [lindex $line 1]] ||
                    [llength [lmap value [lrange $line 5 8] {if {![string is double -strict $value]} {set value} else continue}]]} {
                    failure "$label: line $number cannot be read: $line"
                    continue
                }
                lassign $line edge order name direction layer x y width height
                if {[dict exists $rows $name]} {
                    failure "$label: port $name is listed twice"
                }
                dict set rows $name [dict create edge $edge order $order direction $direction layer $layer \
                    x $x y $y width $width height $height]
            }
            if {!$header} {
                failure "$label: no column header"
            }
            compare_ports $label [dict map {name row} $rows {dict get $row direction}] $signal_ports

            set layout_number {}
            dict for {edge names} $layout_order {
                set index 0
                foreach name $names {
                    dict set layout_number $name [incr index]
                }
            }
            dict for {name row} $rows {
                if {![dict exists $layout_pins $name]} {
                    continue
                }
                set wanted [dict get $layout_pins $name]
                lassign [dict get $wanted box] xl yl xh yh
                set place [list [um [expr {($xl + $xh) / 2}]] [um [expr {($yl + $yh) / 2}]] [um [expr {$xh - $xl}]] [um [expr {$yh - $yl}]]]
                set given [lmap key {x y width height} {format %.3f [dict get $row $key]}]
                if {[dict get $row edge] ne [dict get $wanted edge]} {
                    failure "$label: $name is on the [dict get $row edge] edge, the layout has it on the [dict get $wanted edge] edge"
                } elseif {[dict get $row order] != [dict get $layout_number $name]} {
                    failure "$label: $name is number [dict get $row order] on the [dict get $row edge] edge, the layout has it number [dict get $layout_number $name]"
                } elseif {[dict get $row layer] ne [dict get $wanted layer]} {
                    failure "$label: $name is on [dict get $row layer], the layout's on [dict get $wanted layer]"
                } elseif {$given ne $place} {
                    failure "$label: $name is at {$given}, the layout's at {$place} (x, y, width, height in um)"
                }
            }
            puts "$label: [dict size $rows] ports"
            continue
        }

        # ---------------------------------------------------------------------
        # Constraints of one mode
        # ---------------------------------------------------------------------

        if {[regexp "^${level}_(func|shift|capture)\\.sdc\$" $label -> sdc_mode]} {
            check_header $file

            # Every exception stands in a group of lines that a comment opens.
            set number 0
            set reason 0
            set missing {}
            foreach line [split [read_text $file] \n] {
                incr number
                if {[string trim $line] eq ""} {
                    set reason 0
                } elseif {[string index [string trim $line] 0] eq "#"} {
                    set reason 1
                } elseif {[regexp {^\s*(set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_disable_timing|set_case_analysis|set_clock_groups)\M} $line -> command] && !$reason} {
                    lappend missing "line $number ($command)"
                }
            }
            if {[llength $missing]} {
                failure "$label: [llength $missing] exceptions without a written reason, first [lindex $missing 0]"
            }

            # The timer's copies of the hand-off and of the block's SDC hold
            # the same constraints. The block's budgets name a register's
            # clock pin, the hand-off's only the clock, and propagation is
            # the reader's choice.
            set dumps [expr {[info exists ::env(FMUX_SDC_DUMPS)] ? $::env(FMUX_SDC_DUMPS) : ""}]
            set lines {}
            foreach side {handoff block} {
                set dump $dumps/${side}_$sdc_mode.sdc
                if {![file exists $dump]} {
                    fail "no constraints dump $dump (make check-views writes it)"
                }
                set kept {}
                foreach line [split [read_text $dump] \n] {
                    regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line {} line
                    if {$line eq "" || [string index $line 0] eq "#" ||
                        [regexp {^(current_design|set_propagated_clock) } $line]} {
                        continue
                    }
                    dict incr kept $line
                }
                dict set lines $side $kept
            }
            set only {}
            foreach {side other} {handoff block block handoff} {
                dict for {line count} [dict get $lines $side] {
                    if {![dict exists $lines $other $line] || [dict get $lines $other $line] != $count} {
                        dict lappend only $side $line
                    }
                }
            }
            if {[dict size $only]} {
                set first_handoff [expr {[dict exists $only handoff] ? [lindex [dict get $only handoff] 0] : "none"}]
                set first_block   [expr {[dict exists $only block] ? [lindex [dict get $only block] 0] : "none"}]
                failure "$label: differs from constraints/fmux.sdc in mode $sdc_mode;\
                    only in the hand-off: [llength [expr {[dict exists $only handoff] ? [dict get $only handoff] : {}}]], first '$first_handoff';\
                    only in the block's: [llength [expr {[dict exists $only block] ? [dict get $only block] : {}}]], first '$first_block'"
            }
            puts "$label: [dict size [dict get $lines handoff]] constraints as the timer holds them, mode $sdc_mode"
            continue
        }

        # ---------------------------------------------------------------------
        # Built files that are not committed
        # ---------------------------------------------------------------------

        if {[file size $file] == 0} {
            failure "$label: empty"
            continue
        }
        if {[file extension $file] eq ".spef"} {
            set scales [expr {[info exists ::env(FMUX_CAP_SCALES)] ? $::env(FMUX_CAP_SCALES) : ""}]
            if {![regexp {_(slow|typ|fast)\.spef$} $label -> spef_corner] || ![dict exists $scales $spef_corner]} {
                fail "$label: no capacitance scale for its corner (FMUX_CAP_SCALES '$scales')"
            }
            set handle [open $file]
            set unit ""
            for {set count 0} {$count < 40 && [gets $handle line] >= 0} {incr count} {
                regexp {^\*C_UNIT (\S+) PF$} $line -> unit
            }
            close $handle
            if {$unit ne [dict get $scales $spef_corner]} {
                failure "$label: capacitance unit '$unit PF', the $spef_corner corner wants [dict get $scales $spef_corner] PF"
            }
        }
        puts "$label: [file size $file] bytes"
    }
    finish abstract
}

# -----------------------------------------------------------------------------
# Timing model against the block's own timing
# -----------------------------------------------------------------------------

# The model carries no derate and no clock uncertainty, sees no driver at its
# inputs and no load outside its outputs, and times each input from an
# arrival that none of the block's clocks launches, so that exceptions
# between clocks do not reach it. The block is timed here in the same way:
# the SDC of the mode without set_driving_cell, then derates and
# uncertainty taken out, the outputs' loads set to zero and the named
# inputs launched by a virtual clock of their own, on the parasitics of
# the corner. The budgets name their clock alone, because OpenSTA cannot
# take back a delay that names a reference pin.

if {[llength $files] != 1} {
    fail "FMUX_VIEW_FILES must name one timing model"
}
set file  [lindex $files 0]
set label [file tail $file]
if {![file exists $file]} {
    fail "no view $file"
}
check_header $file
set spef [expr {[info exists ::env(FMUX_SPEF)] ? $::env(FMUX_SPEF) : ""}]
if {![file exists $spef]} {
    fail "no parasitics '$spef' (FMUX_SPEF)"
}

# -----------------------------------------------------------------------------
# Model
# -----------------------------------------------------------------------------

# Each line of the model is one of the forms that Liberty writers use; any
# other line means that the file cannot be judged.
set text   [read_text $file]
set stack  {}
set pins   {}
set number 0
set bus_direction ""
set broken {}
set unreadable 0
set pin    ""
foreach line [split $text \n] {
    incr number
    set group [lindex $stack end]
    if {[regexp {^\s*$} $line] || [regexp {^\s*/\*.*\*/\s*$} $line]} {
        continue
    }
    if {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$} $line -> kind name]} {
        lappend stack [list $kind $name]
        switch $kind {
            bus {
                set bus_direction ""
            }
            pin {
                set pin $name
                set direction [expr {[lindex $stack end-1 0] eq "bus" ? $bus_direction : ""}]
                dict set pins $pin [dict create direction $direction capacitance "" clock 0 arcs {}]
            }
            timing {
                set arc [dict create related "" type "" sense "" tables {}]
            }
            cell_rise - cell_fall - rise_constraint - fall_constraint - rise_transition - fall_transition {
                set table [dict create index {} values {}]
            }
        }
        continue
    }
    if {[regexp {^\s*\}\s*$} $line]} {
        if {![llength $stack]} {
            failure "$label: line $number closes a group that was never opened"
            set unreadable 1
            break
        }
        lassign $group kind name
        switch $kind {
            timing {
                if {![dict size [dict get $arc tables]]} {
                    lappend broken "$pin (no table)"
                }
                set pin_arcs [dict get $pins $pin arcs]
                lappend pin_arcs $arc
                dict set pins $pin arcs $pin_arcs
            }
            cell_rise - cell_fall - rise_constraint - fall_constraint - rise_transition - fall_transition {
                dict set arc tables $kind $table
            }
        }
        set stack [lrange $stack 0 end-1]
        continue
    }
    if {[regexp {^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;\s*$} $line -> attribute value]} {
        lassign $group kind
        if {$kind eq "bus" && $attribute eq "direction"} {
            set bus_direction $value
        } elseif {$kind eq "pin" && $attribute in {direction capacitance}} {
            dict set pins $pin $attribute $value
        } elseif {$kind eq "pin" && $attribute eq "clock"} {
            dict set pins $pin clock [expr {$value eq "true"}]
        } elseif {$kind eq "timing" && $attribute in {related_pin timing_type timing_sense}} {
            dict set arc [dict get {related_pin related timing_type type timing_sense sense} $attribute] $value
        }
        continue
    }
    if {[regexp {^\s*(\w+)\s*\((.*)\)\s*;\s*$} $line -> attribute value]} {
        if {$attribute in {values index_1}} {
            set numbers [regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $value]
            set rest    [regsub -all {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?|[\s",\\]} $value ""]
            if {![llength $numbers] || $rest ne ""} {
                lappend broken "$pin ($value)"
            } elseif {[info exists table]} {
                dict set table [expr {$attribute eq "values" ? "values" : "index"}] $numbers
            }
        }
        continue
    }
    failure "$label: line $number cannot be read: [string trim $line]"
    set unreadable 1
    break
}
if {[llength $stack]} {
    failure "$label: [llength $stack] groups are not closed"
    set unreadable 1
}
if {[llength $broken]} {
    failure "$label: [llength $broken] empty or broken tables, first [join [lrange $broken 0 2] {, }]"
}
if {![regexp {pg_pin\("VDD"\)} $text] || ![regexp {pg_pin\("VSS"\)} $text]} {
    failure "$label: no pg_pin groups for VDD and VSS"
}

# ports and arcs
set found {}
foreach {name pin} $pins {
    dict set found $name [dict get $pin direction]
}
compare_ports $label $found $signal_ports
set silent {}
dict for {name direction} $signal_ports {
    if {$direction eq "output" && (![dict exists $pins $name] || ![llength [dict get $pins $name arcs]])} {
        lappend silent $name
    }
}
if {[llength $silent]} {
    failure "$label: [llength $silent] outputs without an arc, first [join [lrange [lsort -dictionary $silent] 0 4] {, }]"
}
set clock_pins [lsort [lmap {name pin} $pins {if {[dict get $pin clock]} {set name} else continue}]]
if {![llength $clock_pins]} {
    failure "$label: no clock pin"
}


# A model that cannot be read is not timed.
if {$unreadable} {
    finish $label
}

set ::SIGNOFF_MODE $mode
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
rename source sdc_source
proc source {path args} {
    if {![string match /opt/signoff/* $path]} {
        uplevel 1 [list sdc_source $path {*}$args]
    }
}
proc at_mean_arrival {clock} {
    return [list -clock $clock]
}
read_sdc constraints/fmux.sdc
rename source {}
rename sdc_source source
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]
set_load 0 [all_outputs]
set block_clocks [all_clocks]
create_clock -name view_input -period 40.0
foreach port $named_inputs {
    if {[get_ports -quiet $port] eq ""} {
        fail "no port $port in the design"
    }
    foreach clock $block_clocks {
        unset_input_delay -clock $clock [get_ports $port]
    }
    set_input_delay 0 -clock view_input [get_ports $port]
}
read_spef $spef
sta::worst_slack_cmd max

proc ns {seconds} {
    return [expr {$seconds * 1e9}]
}

# -----------------------------------------------------------------------------
# Block's timing
# -----------------------------------------------------------------------------

# Clock insertion: the earliest and latest arrival at any register clock
# pin, by the edge at the port and the edge at the pin.
set insertion {}
foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    foreach pin_edge {rise fall} {
        foreach side {min max} {
            set paths [$vertex path_iterator $pin_edge $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> clock mark]} {
                    continue
                }
                set port_edge [expr {$mark eq "^" ? "rise" : "fall"}]
                set time [ns [expr {[$path arrival] - [[sta::find_clock $clock] time $port_edge]}]]
                set key  [list $clock $port_edge $pin_edge $side]
                if {![dict exists $insertion $key]} {
                    dict set insertion $key $time
                } else {
                    dict set insertion $key [tcl::mathfunc::$side $time [dict get $insertion $key]]
                }
            }
            $paths finish
        }
    }
}

# Setup and hold at an input, against the clock port: the data's delay from
# the port, less the capturing clock's delay to its register, plus the
# register's own check, the worst over every register reached.
set checks {}
foreach port $named_inputs {
    foreach data_edge {rise fall} {
        foreach {side kind} {max setup min hold} {
            foreach end [find_timing_paths -${data_edge}_from [get_ports $port] -path_delay $side \
                             -group_path_count 100000 -endpoint_path_count 1] {
                set capture [$end target_clk_edge]
                if {$capture eq "NULL"} {
                    continue
                }
                set delay [ns [expr {[[$end path] arrival] - [[[$end path] start_path] arrival]}]]
                set clock_delay [ns [$end target_clk_delay]]
                set margin [ns [$end margin]]
                set value [expr {$kind eq "setup" ? $delay - $clock_delay + $margin : $clock_delay - $delay + $margin}]
                set key [list $port $kind [get_name [$capture clock]] [expr {[$capture transition] eq "^" ? "rising" : "falling"}] $data_edge]
                dict set checks $key [expr {[dict exists $checks $key] ? max($value, [dict get $checks $key]) : $value}]
            }
        }
    }
}

# Clock to output: the latest arrival at the port after the launching edge.
set outputs {}
foreach port $named_outputs {
    if {[get_ports -quiet $port] eq ""} {
        fail "no port $port in the design"
    }
    set vertex [lindex [[sta::get_port_pin_error port [get_ports $port]] vertices] 0]
    foreach data_edge {rise fall} {
        set paths [$vertex path_iterator $data_edge max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark] || [sta::find_clock $clock] eq "NULL"} {
                continue
            }
            set launch [expr {$mark eq "^" ? "rise" : "fall"}]
            set time [ns [expr {[$path arrival] - [[sta::find_clock $clock] time $launch]}]]
            set key [list $port $clock [expr {$launch eq "rise" ? "rising" : "falling"}] $data_edge]
            dict set outputs $key [expr {[dict exists $outputs $key] ? max($time, [dict get $outputs $key]) : $time}]
        }
        $paths finish
    }
}

# the value of a model table at a load, straight between its neighbouring
# points
proc at_load {table load} {
    set index  [dict get $table index]
    set values [dict get $table values]
    if {[llength $index] <= 1} {
        return [lindex $values 0]
    }
    set at 0
    while {$at < [llength $index] - 2 && $load > [lindex $index [expr {$at + 1}]]} {
        incr at
    }
    lassign [lrange $index $at [expr {$at + 1}]] x0 x1
    lassign [lrange $values $at [expr {$at + 1}]] y0 y1
    return [expr {$y0 + ($load - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
}

set compared 0
proc compare {what model block} {
    global label tolerance compared
    incr compared
    set off [expr {$model - $block}]
    puts [format "  %-58s %9.5f %9.5f %+8.5f" $what $model $block $off]
    if {abs($off) > $tolerance} {
        failure [format "%s: %s %.5f ns, the block's %.5f ns, off by %+.5f ns (tolerance %.3f ns)" \
            $label $what $model $block $off $tolerance]
    }
}

puts "$label: model against the block's timing, mode $mode, corner $corner, parasitics [file tail $spef]"
puts [format "  %-58s %9s %9s %8s" figure model block off]

# insertion by clock pin
set model_insertion {}
foreach clock_pin $clock_pins {
    foreach arc [dict get $pins $clock_pin arcs] {
        if {[dict get $arc type] ni {min_clock_tree_path max_clock_tree_path}} {
            continue
        }
        set side [expr {[dict get $arc type] eq "min_clock_tree_path" ? "min" : "max"}]
        dict for {table_name table} [dict get $arc tables] {
            if {![llength [dict get $table values]]} {
                continue
            }
            set pin_edge [expr {$table_name eq "cell_rise" ? "rise" : "fall"}]
            set port_edge [expr {[dict get $arc sense] eq "negative_unate" ? [dict get {rise fall fall rise} $pin_edge] : $pin_edge}]
            dict set model_insertion [list $clock_pin $port_edge $pin_edge $side] [lindex [dict get $table values] 0]
        }
    }
}
foreach key [lsort [dict keys $insertion]] {
    lassign $key clock port_edge pin_edge side
    if {$clock ni $clock_pins} {
        continue
    }
    set what "$clock insertion $side, $port_edge at the port to $pin_edge at the register"
    if {![dict exists $model_insertion $key]} {
        failure "$label: no $what in the model, the block's [format %.5f [dict get $insertion $key]] ns"
        continue
    }
    compare $what [dict get $model_insertion $key] [dict get $insertion $key]
}
foreach key [dict keys $model_insertion] {
    if {![dict exists $insertion $key]} {
        failure "$label: insertion [join $key] in the model, which the block does not have"
    }
}

# setup and hold of the named inputs
set model_checks {}
foreach port $named_inputs {
    if {![dict exists $pins $port]} {
        continue
    }
    foreach arc [dict get $pins $port arcs] {
        if {![regexp {^(setup|hold)_(rising|falling)$} [dict get $arc type] -> kind edge]} {
            continue
        }
        dict for {table_name table} [dict get $arc tables] {
            if {![llength [dict get $table values]]} {
                continue
            }
            set data_edge [expr {$table_name eq "rise_constraint" ? "rise" : "fall"}]
            dict set model_checks [list $port $kind [dict get $arc related] $edge $data_edge] [lindex [dict get $table values] 0]
        }
    }
}
foreach key [lsort [dict keys $checks]] {
    lassign $key port kind clock edge data_edge
    set what "$port $kind ($clock $edge, data $data_edge)"
    if {![dict exists $model_checks $key]} {
        failure "$label: no $what in the model, the block's [format %.5f [dict get $checks $key]] ns"
        continue
    }
    compare $what [dict get $model_checks $key] [dict get $checks $key]
}
foreach key [dict keys $model_checks] {
    if {![dict exists $checks $key]} {
        lassign $key port kind clock edge data_edge
        failure "$label: $port $kind ($clock $edge, data $data_edge) in the model, which the block does not have"
    }
}

# clock to output of the named outputs, at the output pin's own load
set model_outputs {}
foreach port $named_outputs {
    if {![dict exists $pins $port]} {
        continue
    }
    set load [dict get $pins $port capacitance]
    foreach arc [dict get $pins $port arcs] {
        if {![regexp {^(rising|falling)_edge$} [dict get $arc type] -> edge]} {
            continue
        }
        dict for {table_name table} [dict get $arc tables] {
            if {$table_name ni {cell_rise cell_fall} || [llength [dict get $table values]] != [llength [dict get $table index]]} {
                continue
            }
            set data_edge [expr {$table_name eq "cell_rise" ? "rise" : "fall"}]
            dict set model_outputs [list $port [dict get $arc related] $edge $data_edge] [at_load $table $load]
        }
    }
}
foreach key [lsort [dict keys $outputs]] {
    lassign $key port clock edge data_edge
    set what "$port clock-to-output ($clock $edge, data $data_edge)"
    if {![dict exists $model_outputs $key]} {
        failure "$label: no $what in the model, the block's [format %.5f [dict get $outputs $key]] ns"
        continue
    }
    compare $what [dict get $model_outputs $key] [dict get $outputs $key]
}
foreach key [dict keys $model_outputs] {
    if {![dict exists $outputs $key]} {
        failure "$label: clock-to-output [join $key] in the model, which the block does not have"
    }
}
if {$compared == 0} {
    failure "$label: no figure could be compared"
}

# the chip's timer must read it
if {[catch {read_liberty $file} message]} {
    failure "$label: OpenSTA cannot read it ($message)"
}
puts "$label: [dict size $found] signal pins, clocks $clock_pins, $compared figures compared"
finish $label
