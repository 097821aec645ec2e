# port budgets against the built tree
# The flow's constraints, read again on top of those that placement wrote out,
# take away the ideal latency and the hold exceptions between the clocks.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# APB clock delayed at its root
# Shift mode runs both clocks from the tester as one pair, and the core clock
# reaches the top's registers a partition's insertion delay later than the APB
# clock. Hold repair on the crossing paths cost them the crossing's 741 ps
# bound at the slow corner, so the APB clock's tree gets that delay instead.
set block [ord::get_db_block]
set apb_port [$block findBTerm apb_clk]
set pin_box [[lindex [$apb_port getBPins] 0] getBBox]
set delays 0
set gap [expr { [mean_clock_arrival clk slow] - [mean_clock_arrival apb_clk slow] }]
set added [expr { $gap > 20 ? 1 : 0 }]
for { set round 0 } { $round < 6 && $added > 0 } { incr round } {
  for { set count 0 } { $count < $added } { incr count } {
    set root [[$apb_port getNet] getName]
    insert_buffer -net $root -buffer_cell BUFx4_ASAP7_75t_L \
      -buffer_name apb_clock_delay_$delays -net_name apb_clock_delay_net_$delays
    set buffer [[lindex [[$apb_port getNet] getITerms] 0] getInst]
    $buffer setLocation [$pin_box xMin] [expr { [$pin_box yMax] + 2000 }]
    $buffer setPlacementStatus PLACED
    incr delays
  }
  estimate_parasitics -placement
  set last_gap $gap
  set gap [expr { [mean_clock_arrival clk slow] - [mean_clock_arrival apb_clk slow] }]
  # as many more as fit in the gap left, at the delay that this round gave each
  set per_delay [expr { max(5.0, ($last_gap - $gap) / $added) }]
  set added [expr { int(floor($gap / $per_delay)) }]
}
puts "apb clock: $delays delay buffers at its root, [format %.1f $gap] ps behind the core clock at the slow corner"
detailed_placement
estimate_parasitics -placement

repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
