# -----------------------------------------------------------------------------
# views.tcl               Abstract and timing views for chip integration
# -----------------------------------------------------------------------------

source flow/settings.tcl
set build  $::env(FMUX_BUILD)
set view   $::env(FMUX_VIEW)
set design [expr {[info exists ::env(FMUX_ODB)] ? $::env(FMUX_ODB) : "$build/6_final.odb"}]
set spef   [expr {[info exists ::env(FMUX_SPEF)] ? $::env(FMUX_SPEF) : "$build/6_final.spef"}]
set views  $build/views
set mode   [expr {[info exists ::env(FMUX_VIEW_MODE)] ? $::env(FMUX_VIEW_MODE) : "func"}]

set corner_views {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

if {$view ni {lef slow typ fast check}} {
    fail "FMUX_VIEW must be lef, slow, typ, fast or check"
}
if {$mode ni {func shift capture}} {
    fail "FMUX_VIEW_MODE must be func, shift or capture"
}
if {![file exists $design]} {
    fail "no database $design"
}
file mkdir $views

proc read_text {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

proc write_text {path text} {
    set handle [open $path w]
    puts -nonewline $handle $text
    close $handle
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

# Each corner gets a session of its own with only its libraries, because
# with several corners loaded the fast view takes the slow corner's
# clock-to-output and hides hold misses at the top.
if {$view in {slow typ fast}} {
    lassign [dict get $corner_views $view] cells sram_view
    read_liberty $platform_dir/lib/$cells.lib
    foreach sram [list $symbol_sram $p1_sram] {
        read_liberty $sram_dir/lib/${sram}_$sram_view.lib
    }
}
read_db $design

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

# Metal1 to TopMetal1 carry the block's own wiring everywhere and are
# obstructed whole. TopMetal2 holds nothing but the supply straps, which
# are pins, so its obstruction is taken out and the chip keeps the space
# between the straps for its own grid.
if {$view eq "lef"} {
    set lef $views/fmux.lef
    write_abstract_lef -bloat_occupied_layers $lef
    set text [read_text $lef]
    if {![regsub {\n    LAYER TopMetal2 ;\n( +RECT [^\n]*\n)+} $text "\n" text]} {
        fail "no TopMetal2 obstruction in the abstract, expected one to remove"
    }
    write_text $lef $text
    puts "abstract $lef"
}

# -----------------------------------------------------------------------------
# Timing model of one corner
# -----------------------------------------------------------------------------

if {$view in {slow typ fast}} {
    # The SDC's drive-4 buffer on every input would be counted into every
    # arc of the model, the clock ports' arcs included, and the chip brings
    # its own drivers, so set_driving_cell is skipped while the SDC is read.
    set ::SIGNOFF_MODE     $mode
    set ::clock_tree_built 1
    rename set_driving_cell sdc_set_driving_cell
    proc set_driving_cell {args} {}
    read_sdc constraints/fmux.sdc
    rename set_driving_cell {}
    rename sdc_set_driving_cell set_driving_cell
    set_propagated_clock [all_clocks]

    # The parasitics come after the SDC, because an output load set after
    # them is timed wrongly until they are read again.
    source $platform_dir/setRC.tcl
    if {$spef ne ""} {
        if {![file exists $spef]} {
            fail "no parasitics $spef"
        }
        read_spef $spef
        report_parasitic_annotation
        set parasitics "extracted ($spef)"
    } elseif {[grt::have_routes]} {
        estimate_parasitics -global_routing
        set parasitics "global route estimate, for development only"
    } else {
        fail "no parasitics: FMUX_SPEF is empty and the database holds no global route"
    }

    set lib $views/fmux_${mode}_$view.lib
    write_timing_model -library_name fmux_${mode}_$view -cell_name fmux $lib

    # The model lists the supply ports as signal inputs and gives the cells'
    # area. Supplies become pg_pin groups at the corner's voltage, and the
    # area becomes the die's.
    set text [read_text $lib]
    if {![regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage]} {
        fail "no nom_voltage in $lib"
    }
    set voltage_maps ""
    foreach {net type level} [list VDD primary_power $voltage VSS primary_ground 0] {
        set pin [format {pin\("%s"\) \{\n\s*direction : input;\n\s*capacitance : [0-9.]+;\n\s*\}} $net]
        set pg_pin [format "pg_pin(\"%s\") \{\n      voltage_name : %s;\n      pg_type : %s;\n    \}" $net $net $type]
        if {![regsub $pin $text $pg_pin text]} {
            fail "supply $net is not a plain input of the model"
        }
        append voltage_maps "  voltage_map ($net, $level);\n"
    }
    regsub {(\n  nom_voltage[^\n]*\n)} $text "\\1$voltage_maps" text
    set area [expr {[$die dx] * double([$die dy]) / ($dbu * $dbu)}]
    if {![regsub {area : [0-9.]+ } $text [format "area : %.3f ;" $area] text]} {
        fail "no area in $lib"
    }
    write_text $lib $text
    puts "timing model $lib, mode $mode, corner $view, parasitics $parasitics"
}

# -----------------------------------------------------------------------------
# Check of the written views
# -----------------------------------------------------------------------------

# Each view must carry the top's ports with their directions, the LEF must
# have the die's size, whole obstructions on Metal1 to TopMetal1 and the
# supplies on TopMetal2 as in the database, and every timing arc of a
# Liberty view must hold non-empty tables.
if {$view ne "check"} {
    exit 0
}

set files [expr {[info exists ::env(FMUX_VIEW_FILES)] ? $::env(FMUX_VIEW_FILES) :
                 [concat $views/fmux.lef [glob -nocomplain $views/fmux_*.lib]]}]
set failures {}

set signal_ports {}
set supply_ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        dict set supply_ports [$bterm getName] [$bterm getSigType]
    } else {
        dict set signal_ports [$bterm getName] [string tolower [$bterm getIoType]]
    }
}

# TopMetal2 boxes of each supply net in the layout
set straps {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
                dict incr straps [$net getName]
            }
        }
    }
}

proc compare_ports {label found wanted} {
    global failures
    set missing {}
    set extra   {}
    dict for {name direction} $wanted {
        if {![dict exists $found $name]} {
            lappend missing $name
        } elseif {[dict get $found $name] ne $direction} {
            lappend failures "$label: port $name is [dict get $found $name], expected $direction"
        }
    }
    dict for {name direction} $found {
        if {![dict exists $wanted $name]} {
            lappend extra $name
        }
    }
    if {[llength $missing]} {
        lappend failures "$label: missing ports ([llength $missing]), first [lrange [lsort -dictionary $missing] 0 4]"
    }
    if {[llength $extra]} {
        lappend failures "$label: ports not in the design ([llength $extra]), first [lrange [lsort -dictionary $extra] 0 4]"
    }
}

foreach file $files {
    if {![file exists $file]} {
        lappend failures "no view $file"
        continue
    }
    set label [file tail $file]

    # -------------------------------------------------------------------------
    # Abstract
    # -------------------------------------------------------------------------

    if {[file extension $file] eq ".lef"} {
        if {[catch {read_lef -library $file} message]} {
            lappend failures "$label: unreadable ($message)"
            continue
        }
        set master NULL
        foreach lib [[ord::get_db] getLibs] {
            if {[$lib findMaster fmux] ne "NULL"} {
                set master [$lib findMaster fmux]
            }
        }
        if {$master eq "NULL"} {
            lappend failures "$label: no macro fmux"
            continue
        }
        if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
            lappend failures [format "%s: size %.2f x %.2f um, the die is %.2f x %.2f um" $label \
                [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
                [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
        }

        set found_signals {}
        set found_supplies {}
        foreach mterm [$master getMTerms] {
            set name  [$mterm getName]
            set boxes {}
            foreach mpin [$mterm getMPins] {
                lappend boxes {*}[$mpin getGeometry]
            }
            if {[$mterm getSigType] in {POWER GROUND}} {
                dict set found_supplies $name [$mterm getSigType]
                set layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
                set wanted [expr {[dict exists $straps $name] ? [dict get $straps $name] : 0}]
                if {$layers ne "TopMetal2" || [llength $boxes] != $wanted} {
                    lappend failures "$label: supply $name has [llength $boxes] shapes on {$layers}, the layout $wanted straps on TopMetal2"
                }
                puts "$label: supply $name, [llength $boxes] straps on TopMetal2"
            } else {
                dict set found_signals $name [string tolower [$mterm getIoType]]
                if {![llength $boxes]} {
                    lappend failures "$label: port $name has no shape"
                }
            }
        }
        compare_ports $label $found_signals $signal_ports
        compare_ports $label $found_supplies $supply_ports

        set obstructed {}
        foreach box [$master getObstructions] {
            set layer [[$box getTechLayer] getName]
            if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$die dx] && [$box yMax] >= [$die dy]} {
                dict set obstructed $layer 1
            }
            if {$layer eq "TopMetal2"} {
                lappend failures "$label: obstruction on TopMetal2"
            }
        }
        foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
            if {![dict exists $obstructed $layer]} {
                lappend failures "$label: $layer is not obstructed over the whole block"
            }
        }
        puts "$label: [llength [$master getMTerms]] pins, obstructions on [lsort [dict keys $obstructed]]"
        continue
    }

    # -------------------------------------------------------------------------
    # Timing model
    # -------------------------------------------------------------------------

    set text [read_text $file]
    if {![regexp {library\s*\(\s*"?(\w+)"?\s*\)} $text -> name] || [catch {read_liberty $file} message]} {
        lappend failures "$label: unreadable"
        continue
    }
    set library [sta::find_liberty $name]
    set cell    [expr {$library eq "NULL" ? "NULL" : [$library find_liberty_cell fmux]}]
    if {$cell eq "NULL"} {
        lappend failures "$label: no cell fmux"
        continue
    }
    set found_signals  {}
    set found_supplies {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        set bits [list $port]
        if {[$port is_bus]} {
            set bits {}
            set members [$port member_iterator]
            while {[$members has_next]} {
                lappend bits [$members next]
            }
            $members finish
        }
        foreach bit $bits {
            if {[$bit is_pwr_gnd]} {
                dict set found_supplies [$bit name] [string toupper [sta::liberty_port_direction $bit]]
            } else {
                dict set found_signals [$bit name] [sta::liberty_port_direction $bit]
            }
        }
    }
    $ports finish
    compare_ports $label $found_signals $signal_ports
    compare_ports $label $found_supplies $supply_ports

    # Tables are read from the text: each timing group needs one at least,
    # and every table some numbers and nothing else.

    set depth        0
    set timing_depth -1
    set pin          ""
    set arcs         0
    set empty        {}
    set arcs_of      {}
    set clock_pins   {}
    foreach line [split $text \n] {
        if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
            set pin $name
            dict set arcs_of $pin 0
        }
        if {[regexp {^\s*clock\s*:\s*true} $line]} {
            lappend clock_pins $pin
        }
        if {$timing_depth < 0 && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
            set timing_depth $depth
            set tables       0
            incr arcs
            dict incr arcs_of $pin
        }
        if {$timing_depth >= 0 && [regexp {^\s*values\s*\((.*)\)\s*;?\s*$} $line -> values]} {
            incr tables
            set numbers [regexp -all {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $values]
            set rest    [regsub -all {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?|[\s",\\]} $values ""]
            if {$numbers == 0 || $rest ne ""} {
                lappend empty "$pin ($values)"
            }
        }
        incr depth [expr {[regexp -all "\{" $line] - [regexp -all "\}" $line]}]
        if {$timing_depth >= 0 && $depth <= $timing_depth} {
            if {$tables == 0} {
                lappend empty "$pin (no table)"
            }
            set timing_depth -1
        }
    }
    if {$depth != 0} {
        lappend failures "$label: braces do not balance"
    }
    if {$arcs == 0} {
        lappend failures "$label: no timing arcs"
    }
    if {[llength $empty]} {
        lappend failures "$label: [llength $empty] empty or broken tables, first [lrange $empty 0 2]"
    }
    set silent {}
    dict for {name direction} $signal_ports {
        if {$direction eq "output" && (![dict exists $arcs_of $name] || [dict get $arcs_of $name] == 0)} {
            lappend silent $name
        }
    }
    if {[llength $silent]} {
        lappend failures "$label: [llength $silent] outputs without an arc, first [lrange [lsort -dictionary $silent] 0 4]"
    }
    if {![llength $clock_pins]} {
        lappend failures "$label: no clock pin"
    }
    puts "$label: [dict size $found_signals] signal pins, $arcs arcs, clocks [lsort $clock_pins]"
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    puts "check_views: [llength $failures] failures"
    exit 1
}
puts "check_views: pass, [llength $files] views"
