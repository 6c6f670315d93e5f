# -----------------------------------------------------------------------------
# fmux.tcl                Outline, macros, pins and chains of fmux
# -----------------------------------------------------------------------------

# Release 1.0's outline (run r12), kept as fixed numbers so that the chip's
# plan and the views hold while the logic changes. Die and core are both 4:3,
# with margins of 40.32 um east and west and 30.24 um north and south on the
# cells' grid (0.48 um across, 0.42 um up).
set die_area           {0 0 2409.12 1806.84}
set core_area          {40.32 30.24 2368.80 1776.60}

# Release 1.0's macro places: lower left corner in um, on the cells' grid,
# and orientation. Symbol buffers 0 and 1 and P1 buffer 0 form the top row.
set macro_places {
    g_channel[0].u_sym_buf.u_sram.u_macro                    80.64  1270.92  MX
    g_channel[1].u_sym_buf.u_sram.u_macro                   806.40  1270.92  MX
    u_samp_path.channel[0].u_p1_build.u_buffer.u_macro     1911.84  1320.06  MX
    g_channel[2].u_sym_buf.u_sram.u_macro                    80.64   865.62  R0
    u_samp_path.channel[1].u_p1_build.u_buffer.u_macro     1454.88   865.62  R0
    u_samp_path.channel[2].u_p1_build.u_buffer.u_macro     1911.84   865.62  R0
}

# Pin spans in um along each edge, release 1.0's (run r12). East and west
# pins run from the core's bottom to 40 um below the lower macro row.
set pins_north_carriers  {80.64 1491.89}
set pins_north_samples   {1911.84 2328.48}
set pins_east            {30.24 825.62}
set pins_west            {30.24 825.62}
set pins_south_corner    {40.32 131.04}
set pins_south_apb       {997.92 1411.20}
set pins_south_scan_west {151.04 977.92}
set pins_south_scan_east {1431.20 2368.80}

# Spare-cell groups: 11 columns, 4 rows over the logic and one in the north
# channel, 55 groups.
set spare_columns      11
set spare_rows         4

# Scan chains by domain (FMUX specification, section 9.6)
set chain_plan         {tclk 1 clk_cell 11 pclk 5 clk_samp 11}
