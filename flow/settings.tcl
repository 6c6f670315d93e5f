# -----------------------------------------------------------------------------
# settings.tcl            Flow settings of the FMUX, by stage
# -----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set symbol_sram  RM_IHPSG13_2P_1024x32_c2_bm_bist
set p1_sram      RM_IHPSG13_1P_1024x32_c2_bm_bist

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

set corners   {slow fast}
set slow_libs [list \
    $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $sram_dir/lib/${symbol_sram}_slow_1p08V_125C.lib \
    $sram_dir/lib/${p1_sram}_slow_1p08V_125C.lib]
set fast_libs [list \
    $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $sram_dir/lib/${symbol_sram}_fast_1p32V_m55C.lib \
    $sram_dir/lib/${p1_sram}_fast_1p32V_m55C.lib]

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

set target_utilization 0.52

set aspect             0.75
set site               CoreSite

# Two macro rows along the north edge, with 80 um of rows for the north port
# registers between the top row's halo and the core edge. Each row holds
# symbol buffers from the west and P1 buffers from the east, in channel
# order, and all macro pins lie on the bottom edge.
set north_channel      80.0
set macro_halo         40.0
set row_min_width      100.32

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# Groups on a grid over the logic below the macros and one row in the north
# channel. Every input is tied low, 6 loads to a tie cell at most.
set spare_cells        {sg13g2_inv_2 sg13g2_inv_2 sg13g2_nand2_2 sg13g2_nand2_2 sg13g2_nor2_2
                        sg13g2_mux2_1 sg13g2_dfrbpq_1 sg13g2_dfrbpq_1}
set spare_tie          sg13g2_tielo
set spare_tie_fanout   6

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

set pin_layer_vertical   Metal2
set pin_layer_horizontal Metal3
set pin_pitch_x          0.48
set pin_pitch_y          0.42

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# TopMetal2 carries only the chip's supply.
set signal_layers   Metal2-TopMetal1
set clock_layers    Metal2-TopMetal1
set layer_adjust    {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

set place_density   0.60

# -----------------------------------------------------------------------------
# Level
# -----------------------------------------------------------------------------

# Outline, macro places, pin spans, spare grid and chain plan of the level
# being built (fmux or fmux4)
set level fmux
if {[info exists ::env(FMUX_LEVEL)]} {
    set level $::env(FMUX_LEVEL)
}
if {![file exists flow/levels/$level.tcl]} {
    error "no level $level (flow/levels/$level.tcl)"
}
source flow/levels/$level.tcl
