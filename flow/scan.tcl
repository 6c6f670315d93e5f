# -----------------------------------------------------------------------------
# scan.tcl                Scan flop replacement
# -----------------------------------------------------------------------------

set stage_input 2_2_pins.odb
source flow/common.tcl

# Before the power grid: scan_replace crashes on this kit once the grid is
# built. It leaves every scan input (SCD, SCE) open until the chains are
# stitched.
scan_replace

set block [ord::get_db_block]
set plain 0
set scan  0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        incr scan
    } elseif {[string match sg13g2_df* $master]} {
        incr plain
    }
}
puts "Scan flops: $scan, flops left plain: $plain"
if {$plain > 0} {
    utl::error FLW 104 "$plain flops have no scan twin"
}

write_db $build/2_3_scan.odb
