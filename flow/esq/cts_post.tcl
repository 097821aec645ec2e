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

# egress partition's clock delayed at its pin
# The tree builder hangs every partition's clock pin on one macro tree, so the
# egress partition's registers, whose insertion delay is shorter than a lane's,
# took the clock up to 34 ps before the top's mean arrival, and out_ready, which
# enters 330 ps after that mean, missed its output registers by 6.5 ps. Its pin
# gets delay buffers until its registers, midway between the shortest and
# longest clock tree path of its slow view, are no longer before the top's
# mean, and each buffer stays only if it leaves them nearer to that mean than
# they were, since the egress partition's outputs lose what its inputs gain.
proc pin_arrival { pin } {
  with_output_to_variable text [list report_arrival -scene slow -digits 6 [get_pins $pin]]
  set head "(clk ^) r "
  set at [string first $head $text]
  if { $at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2 } {
    error "no arrival of clk at $pin"
  }
  return [expr { ($early + $late) / 2.0 }]
}
set egress_view [lsearch -inline -glob $::env(SLOW_BLOCK_LIBS) */esq_egress*_slow.lib]
set channel [open $egress_view]
set text [read $channel]
close $channel
set tree_paths {}
foreach kind {min max} {
  set at [string first "timing_type : ${kind}_clock_tree_path;" $text]
  if { $at < 0 || ![regexp -start $at {cell_rise\([^)]*\)\s*\{\s*values\("([^,"]+)} $text -> delay] } {
    error "$egress_view has no $kind clock tree path"
  }
  lappend tree_paths $delay
}
set egress_insertion [expr { ([lindex $tree_paths 0] + [lindex $tree_paths 1]) / 2.0 }]
set egress_clock [[$block findInst u_egress] findITerm clk]
set pin_box [$egress_clock getBBox]
set delays 0
set gap [expr { [mean_clock_arrival clk slow] - [pin_arrival u_egress/clk] - $egress_insertion }]
while { $gap > 0 && $delays < 8 } {
  insert_buffer -load_pins [get_pins u_egress/clk] -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name egress_clock_delay_$delays -net_name egress_clock_delay_net_$delays
  set buffer [[[$egress_clock getNet] getFirstOutput] getInst]
  $buffer setLocation [expr { [$pin_box xMin] - 3000 }] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement
  set last_gap $gap
  set gap [expr { [mean_clock_arrival clk slow] - [pin_arrival u_egress/clk] - $egress_insertion }]

  # a buffer that takes the registers further past the mean than they were before it is taken out
  if { -$gap > $last_gap } {
    set delayed_net [$egress_clock getNet]
    set source_net [[$buffer findITerm A] getNet]
    $egress_clock disconnect
    $egress_clock connect $source_net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $delayed_net
    estimate_parasitics -placement
    set gap [expr { [mean_clock_arrival clk slow] - [pin_arrival u_egress/clk] - $egress_insertion }]
    break
  }
  incr delays
}
puts "egress clock: $delays delay buffers at its pin, its registers [format %.1f [expr { -$gap }]] ps after the top's mean at the slow corner"
detailed_placement
estimate_parasitics -placement

repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
