# memory clock pins onto the leaves
foreach { iterm register } $::memory_clocks {
  $iterm connect [[$register findITerm CLK] getNet]
}

# port budgets against the built tree
# the constraints place the port delays at the registers' mean clock arrival
# once clock_tree_built is set, so they are read again here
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
