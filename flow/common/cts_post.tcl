# memory clock pins onto the leaves
# a memory whose master is in CTS_EARLY_MEMORIES takes the net ahead of the leaf
# buffer instead, because its read paths are late and its write paths are not.
# the clock then skips one buffer and the leaf's extra load.
set early_memories {}
if { [env_var_exists_and_non_empty CTS_EARLY_MEMORIES] } {
  set early_memories $::env(CTS_EARLY_MEMORIES)
}
set early_pins 0
foreach { iterm register } $::memory_clocks {
  set net [[$register findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if { [[[$iterm getInst] getMaster] getName] in $early_memories && $driver != "NULL"
       && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
    set net [[[$driver getInst] findITerm A] getNet]
    incr early_pins
  }
  $iterm connect $net
}
puts "memory clock pins ahead of their leaf buffer: $early_pins"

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
