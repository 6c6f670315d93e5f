# -----------------------------------------------------------------------------
# fmux4.tcl               Outline, macros, pins and chains of fmux4
# -----------------------------------------------------------------------------

# Derived from fmux4's first synthesis by release 1.0's method (FMUX
# specification, section 14). Die and core are both 4:3, with margins of
# 40.32 um east and west and 30.24 um north and south.
set die_area           {0 0 2752.80 2063.88}
set core_area          {40.32 30.24 2712.48 2033.64}

# Top row channels 0 and 1, second row channels 2 and 3, each row symbol
# buffers west and P1 buffers east, with 80 um channels between macros of
# one kind and the rest of the width between the kinds.
set macro_places {
    g_channel[0].u_sym_buf.u_sram.u_macro                    80.64  1527.96  MX
    g_channel[1].u_sym_buf.u_sram.u_macro                   846.24  1527.96  MX
    u_samp_path.channel[0].u_p1_build.u_buffer.u_macro     1758.72  1577.10  MX
    u_samp_path.channel[1].u_p1_build.u_buffer.u_macro     2255.52  1577.10  MX
    g_channel[2].u_sym_buf.u_sram.u_macro                    80.64  1122.66  R0
    g_channel[3].u_sym_buf.u_sram.u_macro                   846.24  1122.66  R0
    u_samp_path.channel[2].u_p1_build.u_buffer.u_macro     1758.72  1122.66  R0
    u_samp_path.channel[3].u_p1_build.u_buffer.u_macro     2255.52  1122.66  R0
}

# Pin spans in um along each edge. North carriers over the symbol buffers,
# samples over both P1 buffer columns, east and west pins from the core's
# bottom to 40 um below the lower macro row, APB at the middle of the south
# edge.
set pins_north_carriers  {80.64 1531.73}
set pins_north_samples   {1758.72 2672.16}
set pins_east            {30.24 1082.66}
set pins_west            {30.24 1082.66}
set pins_south_corner    {40.32 131.04}
set pins_south_apb       {1169.76 1583.04}
set pins_south_scan_west {151.04 1149.76}
set pins_south_scan_east {1603.04 2712.48}

# Spare-cell groups: 14 columns, 4 rows over the logic and one in the north
# channel, 70 groups.
set spare_columns      14
set spare_rows         4

# Scan chains by domain, from fmux4's flop counts (FMUX specification,
# section 14)
set chain_plan         {tclk 1 clk_cell 15 pclk 7 clk_samp 14}
