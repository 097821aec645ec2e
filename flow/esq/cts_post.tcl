# port budgets against the built tree
# The ideal latency that placement used goes with the tree, and hold is timed
# between the two clocks from here on, as shift mode times it; the constraints
# that placement wrote out still hold the exceptions of before the tree.
unset_clock_latency [get_clocks clk]
unset_path_exceptions -hold -from [get_clocks apb_clk] -to [get_clocks clk]
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks apb_clk]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
