# -----------------------------------------------------------------------------
# fill.tcl                Filler cells ahead of detailed routing
# -----------------------------------------------------------------------------

set stage_input 5_1_grt.odb
source flow/common.tcl

# Plain fill only: the kit's decap cells break M1.b. Placed before detailed
# routing, the router sees them and the result stays clean.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

write_db $build/5_2_fill.odb
