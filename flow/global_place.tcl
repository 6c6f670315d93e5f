# -----------------------------------------------------------------------------
# global_place.tcl        Port buffers, global placement and scan chains
# -----------------------------------------------------------------------------

set stage_input 2_floorplan.odb
source flow/common.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------

# The flow's mode leaves scan_en and test_mode free, so they get their
# buffers too; buffer_ports skips an input under case analysis.
buffer_ports -buffer_cell sg13g2_buf_4

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# Timing-driven, so that the long paths between the macros, the ports and
# the logic pull their cells together. Unlike the stock stage, no buffers
# are stripped first: ABC's went at the floorplan, and the port buffers stay.
global_placement -density $place_density -timing_driven

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# Stitched here, by location, so that detailed placement and its repair
# see the finished netlist.
source flow/scan_stitch.tcl

# port, repair and scan buffers and ties onto the supply
global_connect

estimate_parasitics -placement
report_design_area

write_db $build/3_1_global_place.odb
