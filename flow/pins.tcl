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
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Spreads pins evenly over a span of one edge, in the order given, each on a
# routing track and touching the die boundary. North and south pins are on
# the vertical layer, east and west pins on the horizontal one. The spans are
# the level's, in um along the edge, and stay fixed with the outline and the
# macros, so a pin moves only if its group gains or loses a port.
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
# North: carriers above the symbol buffers, samples above the P1 buffers
# -----------------------------------------------------------------------------

set carriers [concat ifft_car_valid [ports_of $block ifft_car_chan*] [ports_of $block ifft_car_data*] \
                     [ports_of $block ifft_car_ready*]]
set samples  [concat ifft_smp_valid ifft_smp_first ifft_smp_p1 [ports_of $block ifft_smp_chan*] \
                     [ports_of $block ifft_smp_data*] [ports_of $block ifft_smp_ready*]]
place_edge_pins $carriers north {*}$pins_north_carriers
place_edge_pins $samples  north {*}$pins_north_samples

# -----------------------------------------------------------------------------
# East: samples to the upconverter, channel 0 lowest
# -----------------------------------------------------------------------------

place_edge_pins [concat up_valid [ports_of $block up_data*]] east {*}$pins_east

# -----------------------------------------------------------------------------
# West: cells from the frame builder, beside the mapper logic
# -----------------------------------------------------------------------------

set cells [concat cell_valid cell_first [ports_of $block cell_type*] [ports_of $block cell_chan*] \
                  [ports_of $block cell_data*] [ports_of $block cell_ready*]]
place_edge_pins $cells west {*}$pins_west

# -----------------------------------------------------------------------------
# South: clocks and resets at the west corner, APB in the centre, scan by chain
# -----------------------------------------------------------------------------

set corner_pins {clk_samp clk_cell tclk pclk rst_samp_n rst_cell_n presetn test_mode scan_en}
place_edge_pins $corner_pins south {*}$pins_south_corner

set apb [concat apb_psel apb_penable apb_pwrite [ports_of $block apb_paddr*] [ports_of $block apb_pwdata*] \
                [ports_of $block apb_prdata*] apb_pready apb_pslverr sfn_strobe]
place_edge_pins $apb south {*}$pins_south_apb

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
place_edge_pins $west_chains south {*}$pins_south_scan_west
place_edge_pins $east_chains south {*}$pins_south_scan_east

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
