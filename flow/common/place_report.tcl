# setup repair before the clock tree
# placement ends with repair_design alone, which leaves the placer's own
# buffering of wide selects and enables as it is, so a level that sets
# PLACE_REPAIR_TIMING gets a setup repair here. hold waits for the tree.
if { [env_var_equals PLACE_REPAIR_TIMING 1] } {
  set_dont_use $::env(DONT_USE_CELLS)
  estimate_parasitics -placement
  repair_timing_helper -setup
  detailed_placement
  estimate_parasitics -placement
}

# placed timing at the slow corner, hold at the fast one, and utilization
set report $::env(REPORTS_DIR)/3_place_summary.rpt
set block [ord::get_db_block]

# utilization counts cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr { [$core dx] / 1000.0 * [$core dy] / 1000.0 }]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] / 1000.0 * [$master getHeight] / 1000.0 }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
    incr cells
  }
}

set stream [open $report w]
puts $stream [format "core area %.1f um2, cells %d of %.1f um2, macros %.1f um2" $core_area $cells $cell_area $macro_area]
puts $stream [format "utilization %.1f %%" [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]
close $stream

report_worst_slack -max >> $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -format end >> $report
report_checks -path_delay max -corner slow -fields {slew cap fanout} >> $report
write_def $::env(RESULTS_DIR)/3_place.def
