# -----------------------------------------------------------------------------
# reset_bound_to_flops.sdc  Reset bound on the flops' reset pins
# -----------------------------------------------------------------------------

source constraints/fmux.sdc

# -----------------------------------------------------------------------------
# Asynchronous inputs
# -----------------------------------------------------------------------------

# The sample reset bounded at the sample input's reset pins rather than from
# its port, so that the bound also takes the paths from the reset synchronizer.
set_max_delay -ignore_clock_latency 9.1146 -to [get_pins u_samp_path.u_smp_in.p1_data*/RESET_B]
