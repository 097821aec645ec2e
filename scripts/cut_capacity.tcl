read_db $::env(CUT_DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [expr { double([$block getDbUnitsPerMicron]) }]

# empty floorplan: memories, taps and the supply grid
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    odb::dbNet_destroy $net
  }
}
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    odb::dbInst_destroy $inst
  }
}

set layers {}
for { set level [$block getMinRoutingLayer] } { $level <= [$block getMaxRoutingLayer] } { incr level } {
  set layer [$tech findRoutingLayer $level]
  lappend layers [$layer getName]
  puts "layer [$layer getName] [string tolower [$layer getDirection]], adjustment [$layer getLayerAdjustment]"
}

# original and derated resources of every routing layer, from the router's table
proc resources { } {
  tee -quiet -variable text { global_route -verbose }
  set table {}
  foreach line [split $text "\n"] {
    if { [regexp {^(M\d+)\s+(Vertical|Horizontal)\s+(\d+)\s+(\d+)} $line -> layer direction original derated] } {
      dict set table $layer [list [string tolower $direction] $original $derated]
    }
  }
  foreach layer $::layers {
    if { ![dict exists $table $layer] } {
      error "cut capacity: the router printed no resources for $layer"
    }
  }
  return $table
}

set die [$block getDieArea]
set whole [resources]
foreach layer $layers {
  lassign [dict get $whole $layer] direction original derated
  puts "die $layer $direction original $original derated $derated"
}
set grid [$block getGCellGrid]
set gcell [lindex [$grid getGridPatternX 0] 2]

# The router reports its resources for the whole die only, so each cut is
# measured on a die cut down to a band of ten gcells around it. The memories
# give way to their own obstructions first, because the router refuses a die
# that leaves their pins outside.
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set outline [$inst getBBox]
  lappend memories [list [$outline yMin] [$outline yMax]]
  set transform [$inst getTransform]
  foreach box [$master getObstructions] {
    set rect [$box getBox]
    $transform apply $rect
    odb::dbObstruction_create $block [$box getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
  }
  odb::dbInst_destroy $inst
}

# a vertical cut between the memories runs from the top of the highest one below
# the die's middle to the bottom of the lowest one above it
set middle [expr { ([$die yMin] + [$die yMax]) / 2 }]
set free_low [$die yMin]
set free_high [$die yMax]
foreach span $memories {
  lassign $span low high
  if { $high <= $middle && $high > $free_low } {
    set free_low $high
  }
  if { $low >= $middle && $low < $free_high } {
    set free_high $low
  }
}

# tracks of a layer that cross a cut between two points along it
proc tracks { layer axis low high } {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set count 0
  foreach track [expr { $axis == "h" ? [$grid getGridX] : [$grid getGridY] }] {
    if { $track >= $low && $track < $high } {
      incr count
    }
  }
  return $count
}

set half [expr { 5 * $gcell }]
foreach { name axis position low high } $::env(CUT_LIST) {
  if { $axis ni {h v} } {
    error "cut capacity: cut $name has axis '$axis', not h or v"
  }
  if { $axis == "h" } {
    set at [expr { round($position * $micron) }]
    set from [$die xMin]
    set to [$die xMax]
    $block setDieArea [odb::Rect $from [expr { $at - $half }] $to [expr { $at + $half }]]
    set crossing vertical
  } else {
    set at [expr { $position == "mid" ? ([$die xMin] + [$die xMax]) / 2 : round($position * $micron) }]
    set from [expr { $low == "between" ? $free_low : round($low * $micron) }]
    set to [expr { $high == "between" ? $free_high : round($high * $micron) }]
    $block setDieArea [odb::Rect [expr { $at - $half }] $from [expr { $at + $half }] $to]
    set crossing horizontal
  }
  set table [resources]
  set band [[ord::get_db_block] getGCellGrid]
  set edges [expr { [llength [expr { $axis == "h" ? [$band getGridY] : [$band getGridX] }]] - 1 }]
  set total 0
  set line {}
  foreach layer $layers {
    lassign [dict get $table $layer] direction original derated
    if { $direction != $crossing } {
      continue
    }
    set adjusted [expr { $derated / double($edges) }]
    set total [expr { $total + $adjusted }]
    lappend line [format "%s tracks %d free %.0f adjusted %.0f" $layer [tracks $layer $axis $from $to] \
      [expr { $original / double($edges) }] $adjusted]
  }
  puts [format "cut %s at %.3f from %.3f to %.3f um: %s; adjusted total %.0f" $name [expr { $at / $micron }] \
    [expr { $from / $micron }] [expr { $to / $micron }] [join $line ", "] $total]
  $block setDieArea $die
}
