# port delays from the routed tree
# The constraints count port delays from the register of mean clock arrival,
# which the written SDC fixed after the tree. They are read again here on the
# extracted wires, as sign-off reads them, before the final report times the
# layout.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final_arrival.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final_arrival.spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
