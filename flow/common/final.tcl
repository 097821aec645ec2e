# timing as sign-off reads it
# The router's own extraction gave the routed top 9% more capacitance than
# sign-off's and up to 11 ps of other slack, so the layout is extracted again
# by OpenROAD, as sign-off extracts it, and its SPEF replaces the router's. The
# constraints are read again on it, because their port delays count from the
# register of mean clock arrival, which the written SDC fixed after the tree.
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file rename -force $results/6_final.spef $results/6_final_router.spef
set ::env(EXTRACT_DEF) $results/6_final.def
set ::env(EXTRACT_SPEF) $results/6_final.spef
exec openroad -exit -no_init -threads $::env(NUM_CORES) [file join [file dirname [info script]] extract.tcl] \
  > $::env(LOG_DIR)/6_final_extract.log 2>@1
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

set channel [open $reports/6_final_timing.rpt w]
foreach { title command } {
  report_tns { report_tns }
  report_wns { report_wns }
  report_worst_slack { report_worst_slack -max }
  "report_checks -path_delay max" { report_checks -path_delay max -format full_clock_expanded -digits 2 }
  "report_checks -path_delay min" { report_checks -path_delay min -format full_clock_expanded -digits 2 }
} {
  puts $channel "=========================================================================="
  puts $channel "final $title"
  puts $channel "--------------------------------------------------------------------------"
  with_output_to_variable text $command
  puts $channel $text
}
puts $channel "=========================================================================="
close $channel
