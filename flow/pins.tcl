# -----------------------------------------------------------------------------
# pins.tcl                Pins by edge, from the ports' prefixes
# -----------------------------------------------------------------------------

set stage_input 2_1_floorplan.odb
source flow/common.tcl

# one note per pin moved onto its track
suppress_message PPL 70

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Spreads pins evenly over a span of one edge, in the order given, each on a
# routing track and touching the die boundary. North and south pins are on
# the vertical layer, east and west pins on the horizontal one.
proc place_edge_pins {names edge from to} {
    global die_width die_height pin_layer_vertical pin_layer_horizontal pin_pitch_x pin_pitch_y
    set step [expr {($to - $from) / double([llength $names])}]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        if {$edge in {north south}} {
            set along [expr {round($along / $pin_pitch_x) * $pin_pitch_x}]
            set location [list $along [expr {$edge eq "north" ? $die_height : 0}]]
            place_pin -pin_name $name -layer $pin_layer_vertical -location $location \
                -pin_size {0.20 0.80} -force_to_die_boundary
        } else {
            set along [expr {round($along / $pin_pitch_y) * $pin_pitch_y}]
            set location [list [expr {$edge eq "east" ? $die_width : 0}] $along]
            place_pin -pin_name $name -layer $pin_layer_horizontal -location $location \
                -pin_size {0.80 0.20} -force_to_die_boundary
        }
        incr index
    }
}

# Ports of a prefix in bus order: scalars first, then bit 0 upwards.
proc ports_of {block pattern} {
    set found {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name]} {
            lappend found $name
        }
    }
    return [lsort -dictionary $found]
}

# -----------------------------------------------------------------------------
# Reference spans
# -----------------------------------------------------------------------------

# The north pins sit above the top row, whose pins face them.
set symbol_span {}
set p1_span     {}
set macro_floor [$core yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set macro_floor [expr {min($macro_floor, [$box yMin])}]
    if {[$inst getOrient] ne "MX"} {
        continue
    }
    if {[[$inst getMaster] getName] eq $symbol_sram} {
        lappend symbol_span [$box xMin] [$box xMax]
    } else {
        lappend p1_span [$box xMin] [$box xMax]
    }
}
set symbol_from [expr {[tcl::mathfunc::min {*}$symbol_span] / double($dbu)}]
set symbol_to   [expr {[tcl::mathfunc::max {*}$symbol_span] / double($dbu)}]
set p1_from     [expr {[tcl::mathfunc::min {*}$p1_span] / double($dbu)}]
set p1_to       [expr {[tcl::mathfunc::max {*}$p1_span] / double($dbu)}]

# The logic lies below the lower macro row and its halo.
set logic_bottom [expr {[$core yMin] / double($dbu)}]
set logic_top    [expr {$macro_floor / double($dbu) - $macro_halo}]
set core_left    [expr {[$core xMin] / double($dbu)}]
set core_right   [expr {[$core xMax] / double($dbu)}]
set core_middle  [expr {($core_left + $core_right) / 2.0}]

# -----------------------------------------------------------------------------
# North: carriers above the symbol buffers, samples above the P1 buffers
# -----------------------------------------------------------------------------

set carriers [concat ifft_car_valid [ports_of $block ifft_car_chan*] [ports_of $block ifft_car_data*] \
                     [ports_of $block ifft_car_ready*]]
set samples  [concat ifft_smp_valid ifft_smp_first ifft_smp_p1 [ports_of $block ifft_smp_chan*] \
                     [ports_of $block ifft_smp_data*] [ports_of $block ifft_smp_ready*]]
place_edge_pins $carriers north $symbol_from $symbol_to
place_edge_pins $samples  north $p1_from     $p1_to

# -----------------------------------------------------------------------------
# East: samples to the upconverter, channel 0 lowest
# -----------------------------------------------------------------------------

place_edge_pins [concat up_valid [ports_of $block up_data*]] east $logic_bottom $logic_top

# -----------------------------------------------------------------------------
# West: cells from the frame builder, beside the mapper logic
# -----------------------------------------------------------------------------

set cells [concat cell_valid cell_first [ports_of $block cell_type*] [ports_of $block cell_chan*] \
                  [ports_of $block cell_data*] [ports_of $block cell_ready*]]
place_edge_pins $cells west $logic_bottom $logic_top

# -----------------------------------------------------------------------------
# South: clocks and resets at the west corner, APB in the centre, scan by chain
# -----------------------------------------------------------------------------

set corner_pins {clk_samp clk_cell tclk pclk rst_samp_n rst_cell_n presetn test_mode scan_en}
set corner_to   [expr {$core_left + 10.08 * [llength $corner_pins]}]
place_edge_pins $corner_pins south $core_left $corner_to

set apb [concat apb_psel apb_penable apb_pwrite [ports_of $block apb_paddr*] [ports_of $block apb_pwdata*] \
                [ports_of $block apb_prdata*] apb_pready apb_pslverr sfn_strobe]
set apb_from [expr {$core_middle - 2.52 * [llength $apb]}]
set apb_to   [expr {$core_middle + 2.52 * [llength $apb]}]
place_edge_pins $apb south $apb_from $apb_to

# Each chain's input and output sit together, the chains spread over the
# rest of the south edge, half on each side of the APB.
set chains [llength [ports_of $block scan_in*]]
set west_chains {}
set east_chains {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set pair [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
    if {$chain < $chains / 2} {
        lappend west_chains {*}$pair
    } else {
        lappend east_chains {*}$pair
    }
}
place_edge_pins $west_chains south [expr {$corner_to + 20.0}] [expr {$apb_from - 20.0}]
place_edge_pins $east_chains south [expr {$apb_to + 20.0}] $core_right

# -----------------------------------------------------------------------------
# Every port placed
# -----------------------------------------------------------------------------

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    utl::error FLW 103 "Ports without a pin: $unplaced"
}

write_db $build/2_2_pins.odb
