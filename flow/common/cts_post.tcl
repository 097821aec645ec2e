# memory clock pins onto the leaves
# a memory whose master is in CTS_EARLY_MEMORIES gets a clock buffer of its own
# on the net ahead of the leaf buffer, because its read paths are late and its
# write paths are not. its clock then skips the leaf's long wire and extra load.
set early_memories {}
if { [env_var_exists_and_non_empty CTS_EARLY_MEMORIES] } {
  set early_memories $::env(CTS_EARLY_MEMORIES)
}
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set memory_buffers {}
foreach { iterm register } $::memory_clocks {
  set net [[$register findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  set memory [$iterm getInst]
  if { [[$memory getMaster] getName] in $early_memories && $driver != "NULL"
       && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
    if { ![dict exists $memory_buffers [$memory getName]] } {
      set index [dict size $memory_buffers]
      set buffer [odb::dbInst_create $block $buffer_master memory_clock_buffer_$index]
      set memory_net [odb::dbNet_create $block memory_clock_net_$index]
      $memory_net setSigType CLOCK
      [$buffer findITerm A] connect [[[$driver getInst] findITerm A] getNet]
      [$buffer findITerm Y] connect $memory_net
      set pin_box [$iterm getBBox]
      $buffer setLocation [$pin_box xCenter] [$pin_box yCenter]
      $buffer setPlacementStatus PLACED
      dict set memory_buffers [$memory getName] $memory_net
    }
    set net [dict get $memory_buffers [$memory getName]]
  }
  $iterm connect $net
}
if { [dict size $memory_buffers] > 0 } {
  global_connect
  detailed_placement
}
puts "memory clock buffers ahead of the leaves: [dict size $memory_buffers]"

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
