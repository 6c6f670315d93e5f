# -----------------------------------------------------------------------------
# macros.tcl              SRAM rows along the north edge
# -----------------------------------------------------------------------------

# Each row holds symbol buffers from the west and P1 buffers from the east,
# both in channel order. The top row takes the first half of the symbol
# buffers, rounded up, and of the P1 buffers, rounded down, so that the rows
# come out about equally long. All macro pins lie on the bottom edge. The top row is flipped (MX, DEF FS) so
# that its pins face the north channel and the port registers there; the
# second row stands back to back with it, unflipped, with its pins toward the
# logic in the south.

proc macros_of {block master} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

set symbol_buffers [macros_of $block $symbol_sram]
set p1_buffers     [macros_of $block $p1_sram]
set channels       [llength $symbol_buffers]
if {$channels == 0 || [llength $p1_buffers] != $channels} {
    utl::error FLW 102 "Expected one symbol and one P1 buffer per channel, found $channels and [llength $p1_buffers]"
}

set top_symbols [expr {($channels + 1) / 2}]
set top_p1      [expr {$channels / 2}]
set rows [list \
    MX [lrange $symbol_buffers 0 [expr {$top_symbols - 1}]] [lrange $p1_buffers 0 [expr {$top_p1 - 1}]] \
    R0 [lrange $symbol_buffers $top_symbols end]           [lrange $p1_buffers $top_p1 end]]

set core     [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

# Tops of the top row, and bottoms of the second, line up, so each row's
# pins share one height. The north channel's rows start beyond the halo.
set symbol_height     [expr {[[$db findMaster $symbol_sram] getHeight] / double($dbu)}]
set top_row_top       [expr {$core_ury - $north_channel - $macro_halo}]
set second_row_bottom [expr {$top_row_top - 2 * $symbol_height - $macro_gap_y}]

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# On the cells' grid (0.48 um across, 0.42 um up), rounded away from the
# halos, the north channel and the neighbouring macro.
foreach {orient west east} $rows {
    set x [expr {ceil(($core_llx + $macro_halo) / 0.48 - 1e-6) * 0.48}]
    foreach name $west {
        set master [[$block findInst $name] getMaster]
        set width  [expr {[$master getWidth] / double($dbu)}]
        set height [expr {[$master getHeight] / double($dbu)}]
        set y [expr {$orient eq "MX" ? $top_row_top - $height : $second_row_bottom}]
        place_macro -macro_name $name -location [list $x [expr {floor($y / 0.42 + 1e-6) * 0.42}]] \
            -orientation $orient -exact
        set x [expr {ceil(($x + $width + $macro_gap_x) / 0.48 - 1e-6) * 0.48}]
    }
    set west_end $x

    set x_end [expr {$core_urx - $macro_halo}]
    foreach name [lreverse $east] {
        set master [[$block findInst $name] getMaster]
        set width  [expr {[$master getWidth] / double($dbu)}]
        set height [expr {[$master getHeight] / double($dbu)}]
        set x [expr {floor(($x_end - $width) / 0.48 + 1e-6) * 0.48}]
        set y [expr {$orient eq "MX" ? $top_row_top - $height : $second_row_bottom}]
        place_macro -macro_name $name -location [list $x [expr {floor($y / 0.42 + 1e-6) * 0.42}]] \
            -orientation $orient -exact
        set x_end [expr {$x - $macro_gap_x}]
    }
    if {$x_end + $macro_gap_x < $west_end - 1e-6} {
        utl::error FLW 103 "The $orient macro row does not fit the core's [expr {$core_urx - $core_llx}] um"
    }
}

# -----------------------------------------------------------------------------
# Halos and channels
# -----------------------------------------------------------------------------

set halo [expr {round($macro_halo * $dbu)}]
foreach name [concat $symbol_buffers $p1_buffers] {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    $inst setHalo $halo $halo $halo $halo 0
}

# One soft blockage over the whole band of the two rows keeps the placer out
# of every channel between the macros and beside them, while repair buffers
# may still go there. The rows under the macros and halos are cut anyway.
set blockage [odb::dbBlockage_create $block [$core xMin] [expr {round($second_row_bottom * $dbu)}] \
    [$core xMax] [expr {round($top_row_top * $dbu)}]]
$blockage setSoft
