# -----------------------------------------------------------------------------
# unexplained_exception.sdc  Exception without a written reason
# -----------------------------------------------------------------------------

source constraints/fmux.sdc

set_false_path -hold -from [get_ports scan_in*] -to [get_clocks {clk_samp clk_cell}]
