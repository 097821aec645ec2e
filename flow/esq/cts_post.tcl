# port budgets against the built tree
# the ideal latencies that placement used go with the tree
unset_clock_latency [get_clocks clk]
unset_clock_latency [get_pins {u_lane0/clk u_lane1/clk u_lane2/clk u_lane3/clk u_egress/clk}]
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
