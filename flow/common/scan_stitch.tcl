# scan chains stitched by location

set block [ord::get_db_block]
set die [$block getDieArea]

set chain_count 0
while { [$block findBTerm "scan_in\[$chain_count\]"] != "NULL" } {
  incr chain_count
}
if { $chain_count == 0 } {
  error "scan stitch: the design has no scan_in ports"
}

# edge of the scan ports
set port_box [[lindex [[$block findBTerm {scan_in[0]}] getBPins] 0] getBBox]
set port_x [expr { ([$port_box xMin] + [$port_box xMax]) / 2 }]
set port_y [expr { ([$port_box yMin] + [$port_box yMax]) / 2 }]
set distances [list \
  [expr { $port_y - [$die yMin] }] south \
  [expr { [$die yMax] - $port_y }] north \
  [expr { $port_x - [$die xMin] }] west \
  [expr { [$die xMax] - $port_x }] east]
set edge [lindex [lsort -stride 2 -index 0 -integer $distances] 1]

# clock port behind a net, through buffers, inverters and clock gates
proc clock_port { net } {
  for { set depth 0 } { $depth < 32 && $net != "NULL" } { incr depth } {
    set ports [$net getBTerms]
    if { $ports != {} } {
      return [[lindex $ports 0] getName]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == {} } {
      return {}
    }
    set input [$driver findITerm A]
    if { $input == "NULL" } {
      set input [$driver findITerm CLK]
    }
    if { $input == "NULL" } {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

# flops by position along that edge, and by clock
set flops {}
set flop_clocks [dict create]
set domains [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  switch $edge {
    south { set along $x; set away $y }
    north { set along $x; set away [expr { -$y }] }
    west { set along $y; set away $x }
    east { set along $y; set away [expr { -$x }] }
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  lappend flops [list $inst $along $away $clock]
  dict set flop_clocks $inst $clock
  dict incr domains $clock
}
set flops [lsort -integer -index 1 $flops]
set flop_count [llength $flops]

# the clock with most flops comes last in every chain, behind a lockup latch
set main_clock [lindex [lsort -stride 2 -index 1 -integer -decreasing $domains] 0]

# a chain must not end on a synchronizer's first stage
set sync_pattern {*sync*stage1*}
if { [info exists ::env(SCAN_SYNC_FIRST_STAGE)] } {
  set sync_pattern $::env(SCAN_SYNC_FIRST_STAGE)
}

# A synchronizer's first stage may feed its second stage and nothing else, so
# the second stage takes the first's place in the order and follows it in the
# chain. Sorting is stable, so the two stay in this order.
set second_stages [dict create]
foreach flop $flops {
  set name [[lindex $flop 0] getName]
  if { [string match $sync_pattern $name] } {
    dict set second_stages [string map {stage1 stage2} $name] $flop
  }
}
set ordered {}
set moved [dict create]
foreach flop $flops {
  set name [[lindex $flop 0] getName]
  if { [dict exists $second_stages $name] } {
    continue
  }
  lappend ordered $flop
  if { [string match $sync_pattern $name] } {
    set second [string map {stage1 stage2} $name]
    foreach candidate $flops {
      if { [[lindex $candidate 0] getName] == $second } {
        lassign $flop inst along away clock
        lappend ordered [list [lindex $candidate 0] $along $away [lindex $candidate 3]]
        dict set moved $second 1
      }
    }
  }
}
foreach name [dict keys $second_stages] {
  if { ![dict exists $moved $name] } {
    foreach flop $flops {
      if { [[lindex $flop 0] getName] == $name } {
        lappend ordered $flop
      }
    }
  }
}
set flops $ordered

proc port_net { block bterm_name } {
  set bterm [$block findBTerm $bterm_name]
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "${bterm_name}_chain"]
    $bterm connect $net
  }
  return $net
}

# scan_out, freed from the tie cell of the RTL
proc scan_output_net { block bterm_name } {
  set bterm [$block findBTerm $bterm_name]
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "${bterm_name}_chain"]
    $bterm connect $net
    return $net
  }
  if { [llength [$net getBTerms]] > 1 } {
    $bterm disconnect
    set net [odb::dbNet_create $block "${bterm_name}_chain"]
    $bterm connect $net
    return $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    $iterm disconnect
    if { [string match TIE* [[$inst getMaster] getName]] } {
      set used 0
      foreach other [$inst getITerms] {
        if { [$other getNet] != "NULL" && [$other isOutputSignal] } {
          set used 1
        }
      }
      if { !$used } {
        odb::dbInst_destroy $inst
      }
    }
  }
  return $net
}

# out from the ports in the near half of a slice, back in the far half
proc out_and_back { items } {
  set middle [expr { [llength $items] / 2 }]
  set outward [lsort -integer -index 2 [lrange $items 0 [expr { $middle - 1 }]]]
  set inward [lsort -integer -decreasing -index 2 [lrange $items $middle end]]
  return [lmap item [concat $outward $inward] { lindex $item 0 }]
}

proc new_cell { block master_prefix vt name near } {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster ${master_prefix}_ASAP7_75t_$vt] $name]
  set box [$near getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  return $inst
}

# the top holds the partitions, whose chains it joins as the RTL does
set top_level 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [[$inst getMaster] findMTerm {scan_in[0]}] != "NULL" } {
    set top_level 1
    break
  }
}

set lengths {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set first [expr { $chain * $flop_count / $chain_count }]
  set last [expr { ($chain + 1) * $flop_count / $chain_count - 1 }]
  set slice [lrange $flops $first $last]

  set other [out_and_back [lsearch -all -inline -not -exact -index 3 $slice $main_clock]]
  set main [out_and_back [lsearch -all -inline -exact -index 3 $slice $main_clock]]

  # A partition's chain runs from scan_in to scan_out. At the top, each
  # chain enters the partitions' chains from scan_in as the RTL joins them
  # (lanes 2, 0, 1 and 3, then the egress partition), and the top's own flops
  # follow the egress partition's scan_out and end at the top's scan_out.
  set previous [port_net $block "scan_in\[$chain\]"]

  # partition pins behind scan_in, past the buffers of placement
  set entry {}
  set in_buffers {}
  set todo [list $previous]
  while { $todo != {} } {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [[$inst getMaster] isBlock] } {
        lappend entry $iterm
      } elseif { [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] == "A" } {
        lappend in_buffers $inst
        lappend todo [[$inst findITerm Y] getNet]
      }
    }
  }

  # partition pin before scan_out, behind its port buffer
  set source {}
  set out_buffers {}
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  for { set depth 0 } { $depth < 256 && $net != "NULL" } { incr depth } {
    set driver {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == {} } {
      break
    }
    set master [[$driver getInst] getMaster]
    if { [$master isBlock] } {
      set source $driver
      break
    }
    if { ![regexp {^(BUF|HB|INV)} [$master getName]] } {
      break
    }
    lappend out_buffers [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }

  # the other clock's flops sit between two of the main clock's, so that
  # each crossing in the chain runs from flop to flop; from scan_in, whose
  # delay counts from the core clock's mean arrival, the crossing's bound
  # read the arrival 533 ps late
  if { [llength $main] > 1 && $other != {} } {
    set sequence [concat [lrange $main 0 0] $other [lrange $main 1 end]]
  } else {
    set sequence [concat $other $main]
  }
  if { $entry != {} && $source != {} } {
    # the buffers that placement strung from the egress partition's scan_out
    # to the port go, since the top's own flops come between
    $source disconnect
    foreach inst $out_buffers {
      set nets {}
      foreach iterm [$inst getITerms] {
        if { [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "SIGNAL" } {
          lappend nets [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      foreach net $nets {
        if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
          odb::dbNet_destroy $net
        }
      }
    }
    set previous [odb::dbNet_create $block "scan_chain_${chain}_partitions"]
    $source connect $previous
    # The top's flops run as a loop out from the ports and back. The chain
    # enters that loop at the core-clock flop nearest to the egress
    # partition's scan_out and goes round it, so that it ends beside that
    # flop. The top's own stitch step then moves each chain's end onto a
    # core-clock flop beside the scan ports, which keeps the long hop
    # between two flops and leaves scan_out its budget.
    set source_box [$source getBBox]
    set source_x [expr { ([$source_box xMin] + [$source_box xMax]) / 2 }]
    set source_y [expr { ([$source_box yMin] + [$source_box yMax]) / 2 }]
    set start -1
    set nearest 0
    for { set index 0 } { $index < [llength $sequence] } { incr index } {
      set inst [lindex $sequence $index]
      set name [$inst getName]
      set before [lindex $sequence [expr { $index - 1 }]]
      if { [dict get $flop_clocks $inst] != $main_clock || [dict exists $second_stages $name]
           || ($index > 0 && [string match $sync_pattern [$before getName]]) } {
        continue
      }
      set box [$inst getBBox]
      set distance [expr { abs(([$box xMin] + [$box xMax]) / 2 - $source_x) + abs(([$box yMin] + [$box yMax]) / 2 - $source_y) }]
      if { $start < 0 || $distance < $nearest } {
        set start $index
        set nearest $distance
      }
    }
    if { $start > 0 } {
      set sequence [concat [lrange $sequence $start end] [lrange $sequence 0 [expr { $start - 1 }]]]
    }
  } elseif { $entry != {} || $source != {} } {
    error "scan stitch: chain $chain reaches [llength $entry] partition pins from scan_in and [llength $source] before scan_out"
  }

  # a chain must not end on a synchronizer's first stage
  if { [llength $sequence] > 1 && [string match $sync_pattern [[lindex $sequence end] getName]] } {
    set sequence [concat [lrange $sequence 0 end-2] [lindex $sequence end] [lindex $sequence end-1]]
  }

  # a lockup latch wherever the chain changes clock, on the launching flop's clock
  set count 0
  set lockups 0
  set launch {}
  foreach inst $sequence {
    if { $launch != {} && [dict get $flop_clocks $launch] != [dict get $flop_clocks $inst] } {
      regexp {_ASAP7_75t_(\w+)$} [[$launch getMaster] getName] -> vt
      set name [expr { $lockups == 0 ? "scan_lockup_$chain" : "scan_lockup_${chain}_$lockups" }]
      set lockup [new_cell $block DLLx1 $vt $name $launch]
      [$lockup findITerm D] connect $previous
      [$lockup findITerm CLK] connect [[$launch findITerm CLK] getNet]
      set previous [odb::dbNet_create $block "${name}_q"]
      incr lockups
      [$lockup findITerm Q] connect $previous
    }
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $previous
    }
    set launch $inst
    incr count
  }

  # buffer to the chain's end, off the last flop's functional net
  regexp {_ASAP7_75t_(\w+)$} [[$launch getMaster] getName] -> vt
  set buffer [new_cell $block BUFx2 $vt "scan_out_buffer_$chain" $launch]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect [scan_output_net $block "scan_out\[$chain\]"]
  lappend lengths $count
}

puts "scan stitch: $chain_count chains on the $edge edge, clocks $domains, lengths $lengths"

# supplies of the new buffers and latches
global_connect
