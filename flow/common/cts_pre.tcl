# clock wires estimated on M5
set_wire_rc -clock -layer M5

# memory clock pins off the tree
# each memory clock pin leaves its net before the tree is built and goes back
# onto the leaf of the nearest register on that net afterwards, so the memories
# sit on the register tree instead of a macro tree of their own; a net with
# few registers keeps its memories, since it may get no tree at all
set ::memory_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]] || $net == "NULL" } {
      continue
    }
    set pin_box [$iterm getBBox]
    set nearest {}
    set nearest_distance 1e12
    set registers 0
    foreach load [$net getITerms] {
      set register [$load getInst]
      if { [[$load getMTerm] getName] != "CLK" || ![string match *F* [[$register getMaster] getName]] } {
        continue
      }
      incr registers
      set box [$register getBBox]
      set distance [expr { abs([$box xCenter] - [$pin_box xCenter]) + abs([$box yCenter] - [$pin_box yCenter]) }]
      if { $distance < $nearest_distance } {
        set nearest $register
        set nearest_distance $distance
      }
    }
    if { $registers >= 20 } {
      lappend ::memory_clocks $iterm $nearest
      $iterm disconnect
    }
  }
}
puts "memory clock pins moved to the register tree: [expr { [llength $::memory_clocks] / 2 }]"
