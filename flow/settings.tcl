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

# The clock tree, the repairs and the ECO add about 16% to the synthesized
# cells' area (r08: 825,356 um2 at the floorplan, 952,618 um2 final). The
# core is sized for half of that growth, so that the placed and the final
# layout lie on either side of the target.
set cell_growth        0.16

# Core and die are both 4:3. The margins keep that ratio and sit on the
# cells' grid (0.48 um across, 0.42 um up), and the core's quarter width is
# a multiple of 2.52 um, so the core holds whole rows and sites exactly.
set aspect             0.75
set margin_x           40.32
set margin_y           30.24
set size_step          2.52
set site               CoreSite

# two macro rows along the north edge, with 80 um of rows for the north port
# registers between the top row's halo and the core edge
set north_channel      80.0
set macro_halo         40.0
set macro_gap_x        40.0
set macro_gap_y        20.0
set row_min_width      100.32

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
