# -----------------------------------------------------------------------------
# power_modes.tcl         Power and static IR drop in a test mode
# -----------------------------------------------------------------------------

source flow/settings.tcl
set build  $::env(FMUX_BUILD)
set mode   [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : ""}]
set design [expr {[info exists ::env(FMUX_ODB)] ? $::env(FMUX_ODB) : "$build/6_final.odb"}]
set spef   [expr {[info exists ::env(FMUX_SPEF)] ? $::env(FMUX_SPEF) : "$build/6_final_typ.spef"}]
set out    [expr {[info exists ::env(FMUX_POWER_OUT)] ? $::env(FMUX_POWER_OUT) : "$build/reports/power"}]

# the specification's static drop on each rail, at the typical corner
set drop_limit_pct 3.0
set supply_volts   1.2
set rails          {VDD VSS}
file mkdir [file dirname $out]

proc fail {message} {
    puts "POWER MODES FAIL: $message"
    exit 1
}

if {$mode ni {shift capture}} {
    fail "SIGNOFF_MODE must be shift or capture"
}
foreach file [list $design $spef] {
    if {![file exists $file]} {
        fail "no file $file"
    }
}

# -----------------------------------------------------------------------------
# Design, typical corner
# -----------------------------------------------------------------------------

read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach sram [list $symbol_sram $p1_sram] {
    read_liberty $sram_dir/lib/${sram}_typ_1p20V_25C.lib
}
read_db $design
if {[[ord::get_db_block] getName] ne $level} {
    fail "the database's top module is [[ord::get_db_block] getName], not the level's $level"
}

read_spef $spef
set ::SIGNOFF_MODE     $mode
set ::clock_tree_built 1
read_sdc constraints/fmux.sdc
set_propagated_clock [all_clocks]
read_spef $spef

# Only drivers whose output has no net may lack parasitics (the clock
# tree's dummy loads).
report_parasitic_annotation -report_unannotated > $out.$mode.annotation.txt
set handle [open $out.$mode.annotation.txt]
set annotation [read $handle]
close $handle
file delete $out.$mode.annotation.txt
set loaded {}
foreach {line name} [regexp -all -inline -line {^[ \t]+(\S+)$} $annotation] {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [$pin net] ne "NULL"} {
        lappend loaded $name
    }
}
if {[llength $loaded]} {
    fail "[llength $loaded] drivers with a net but no parasitics in [file tail $spef], first [lindex $loaded 0]"
}

# Each rail is fed over its block pins, as the chip will feed it. Without
# them the solver would invent a bump array.
set block [ord::get_db_block]
foreach rail $rails {
    set net [$block findNet $rail]
    if {$net eq "NULL"} {
        fail "no net $rail"
    }
    set shapes 0
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            incr shapes [llength [$bpin getBoxes]]
        }
    }
    if {$shapes == 0} {
        fail "$rail has no block pins to feed it"
    }
    dict set feed $rail $shapes
}

# -----------------------------------------------------------------------------
# Activity
# -----------------------------------------------------------------------------

# The tester holds the functional inputs. In shift scan_en stays high and
# every chain takes random data on tclk. In capture each register launches
# random data from the loaded state on every pulse; the run pulses every
# domain at once at its functional rate, which bounds a pattern that pulses
# one domain.
#
# The timer's set_power_activity ignores -clock and divides an activity by
# the shortest period, so every rate is given as a density in transitions
# a nanosecond.
set periods {}
foreach clock [all_clocks] {
    dict set periods [get_name $clock] [get_property $clock period]
}
set_power_activity -input -density 0 -duty 0.5
if {$mode eq "shift"} {
    set_power_activity -input_ports [get_ports scan_en] -density 0 -duty 1
    set_power_activity -input_ports [get_ports scan_in*] -density [expr {0.5 / [dict get $periods tclk]}] -duty 0.5
}

# The spare flops (spare_*) have their clock tied low and never toggle.
set clocked {}
foreach clock [all_clocks] {
    set outputs [all_registers -clock $clock -output_pins]
    if {[llength $outputs]} {
        set_power_activity -pins $outputs -density [expr {0.5 / [dict get $periods [get_name $clock]]}] -duty 0.5
        foreach cell [all_registers -clock $clock -cells] {
            dict set clocked [get_full_name $cell] 1
        }
    }
}
set registers [all_registers -cells]
set unclocked 0
set spares    0
foreach cell $registers {
    set name [get_full_name $cell]
    if {[dict exists $clocked $name]} {
        continue
    }
    if {[string match spare_* $name]} {
        incr spares
    } else {
        incr unclocked
    }
}
puts "spare flops without a clock: $spares"
if {$unclocked} {
    fail "$unclocked of [llength $registers] registers take no clock in mode $mode"
}

# Every pin of the clock network runs at its clock's full rate, with each
# controller on its test or functional clock as the mode selects and every
# gate open. The timer would otherwise take the activity of the registers
# that steer the muxes and gates, which toggle at random here.
#
# The timer's own propagation adds transition densities through every gate,
# which gives the multipliers' nets several transitions a cycle. Each other
# net is therefore set to the zero-delay rate 2p(1-p) a cycle of its fastest
# clock, where p is its propagated probability of being high, and 0.5 where
# the timer has none (SRAM data). The pins are collected first, because
# setting one activity makes the timer propagate all of them again at the
# next query.
proc fastest {clocks} {
    global periods
    set fastest ""
    foreach clock $clocks {
        if {$fastest eq "" || [dict get $periods $clock] < [dict get $periods $fastest]} {
            set fastest $clock
        }
    }
    return $fastest
}

# A clock pin's clocks are those that arrive there as clocks. Its domains
# also hold the clocks of the data that steer the muxes and gates.
set clock_pins {}
set settings   {}
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
        set clocks {}
        set arrivals [[lindex [$pin vertices] 0] path_iterator rise max]
        while {[$arrivals has_next]} {
            if {[regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock prop} [[$arrivals next] tag] -> clock]} {
                lappend clocks $clock
            }
        }
        $arrivals finish
        if {[llength $clocks]} {
            lappend clock_pins $pin [fastest $clocks]
        }
        continue
    }
    set fastest [fastest [lmap clock [get_property $pin clock_domains] {get_name $clock}]]
    if {$fastest eq ""} {
        continue
    }
    lassign [get_property $pin activity] density duty origin
    if {$origin ni {propagated unknown}} {
        continue
    }
    if {$origin eq "unknown"} {
        set duty 0.5
    }
    lappend settings $pin $duty $fastest
}
foreach {pin clock} $clock_pins {
    set_power_activity -pins $pin -density [expr {2.0 / [dict get $periods $clock]}] -duty 0.5
}
foreach {pin duty clock} $settings {
    set_power_activity -pins $pin -density [expr {2.0 * $duty * (1.0 - $duty) / [dict get $periods $clock]}] -duty $duty
}

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

package require json
report_power -format json > $out.$mode.json
set handle [open $out.$mode.json]
set text [read $handle]
close $handle
file delete $out.$mode.json
set first [string first "\{" $text]
if {$first < 0 || [catch {json::json2dict [string range $text $first [string last "\}" $text]]} power]} {
    fail "the power report cannot be read"
}
set total_mw [expr {[dict get $power Total total] * 1e3}]
if {!($total_mw > 0)} {
    fail "no power in mode $mode"
}

# -----------------------------------------------------------------------------
# Static IR drop
# -----------------------------------------------------------------------------

set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0
set failures {}
foreach rail $rails {
    set voltages $out.$mode.$rail.csv
    file delete $voltages
    analyze_power_grid -net $rail -voltage_file $voltages
    if {![file exists $voltages]} {
        fail "no voltages of $rail"
    }
    set handle [open $voltages]
    gets $handle
    set nodes 0
    set worst ""
    while {[gets $handle line] >= 0} {
        lassign [split $line ,] instance terminal layer x y volts
        set drop [expr {$rail eq "VSS" ? $volts : $supply_volts - $volts}]
        if {$worst eq "" || $drop > [lindex $worst 0]} {
            set worst [list $drop $instance $x $y]
        }
        incr nodes
    }
    close $handle
    file delete $voltages
    if {$nodes == 0} {
        fail "no voltages of $rail"
    }
    lassign $worst drop instance x y
    set pct [expr {100.0 * $drop / $supply_volts}]
    dict set drops $rail [format "%-4s %8.3f mV %7.3f %%   at %s (%s, %s), fed over %d pin shapes" \
        $rail [expr {$drop * 1e3}] $pct $instance $x $y [dict get $feed $rail]]
    dict set drop_pct $rail $pct
    if {$pct > $drop_limit_pct} {
        lappend failures [format "%s drops %.3f %% (limit %.1f %%)" $rail $pct $drop_limit_pct]
    }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set lines [list "Power and static IR drop, mode $mode, typical corner ($supply_volts V, [file tail $spef])" ""]
lappend lines "Activity: functional inputs held; the clock network at its clock's full rate, every gate open;"
lappend lines "registers toggle in half of their clock's cycles (duty 0.5); other nets at 2p(1-p) a cycle"
lappend lines "of their fastest clock, p their probability of being high, zero delay."
if {$mode eq "shift"} {
    lappend lines [format "Shift: scan_en high, scan_in at 0.5 a tclk cycle, tclk %.3f ns." [dict get $periods tclk]]
} else {
    lappend lines [format "Capture: every domain pulsed at once, clk_samp %.4f ns, clk_cell %.3f ns, tclk %.3f ns." \
        [dict get $periods clk_samp] [dict get $periods clk_cell] [dict get $periods tclk]]
}
lappend lines "Registers [llength $registers] ($spares spares without a clock), clock pins [expr {[llength $clock_pins] / 2}],\
    other nets [expr {[llength $settings] / 3}]." ""
foreach group {Sequential Combinational Clock Macro} {
    lappend lines [format "%-14s %8.2f mW" $group [expr {[dict get $power $group total] * 1e3}]]
}
lappend lines [format "%-14s %8.2f mW" Total $total_mw] ""
foreach rail $rails {
    lappend lines [dict get $drops $rail]
}
set summary [format "%s %.2f mW, VDD %.3f %%, VSS %.3f %%" \
    $mode $total_mw [dict get $drop_pct VDD] [dict get $drop_pct VSS]]
if {[llength $failures]} {
    lappend lines "" "POWER MODES FAIL: $summary: [join $failures {, }]"
} else {
    lappend lines "" "POWER MODES PASS: $summary (limit $drop_limit_pct % a rail)"
}

set handle [open $out.$mode.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
if {[llength $failures]} {
    exit 1
}
