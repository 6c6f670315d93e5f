# -----------------------------------------------------------------------------
# cts_repair.tcl          Timing repair on the built clock tree
# -----------------------------------------------------------------------------

set stage_input 4_1_cts.odb
source flow/common.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# -----------------------------------------------------------------------------
# Constraints on the tree
# -----------------------------------------------------------------------------

# The port budgets now count from the mean clock arrival at the registers,
# which the constraints find once the tree is marked built.
set ::clock_tree_built 1
read_sdc constraints/fmux.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Hold is repaired at both corners. An SRAM data input wants about 1 ns of
# hold at the slow corner, so those pins get chains of delay cells here.
set setup_margin 0.05
set hold_margin  0.05

repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20 -verbose

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $build/4_2_repair.odb
