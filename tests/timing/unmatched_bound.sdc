# -----------------------------------------------------------------------------
# unmatched_bound.sdc     Crossing bound that no path takes
# -----------------------------------------------------------------------------

source constraints/fmux.sdc

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------

# A bound from the APB clock to the east port, which no pclk register
# reaches.
set_max_delay -ignore_clock_latency 9.1146 -from [get_clocks pclk] -to [get_ports up_data*]
