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

# flops by position along that edge
set flops {}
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
  lappend flops [list $inst $along $away]
}
set flops [lsort -integer -index 1 $flops]
set flop_count [llength $flops]

# a chain must not end on a synchronizer's first stage
set sync_pattern {*sync*stage1*}
if { [info exists ::env(SCAN_SYNC_FIRST_STAGE)] } {
  set sync_pattern $::env(SCAN_SYNC_FIRST_STAGE)
}

proc scan_net { block bterm_name } {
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
  if { $net != "NULL" } {
    if { [llength [$net getBTerms]] > 1 } {
      $bterm disconnect
      set net [odb::dbNet_create $block "${bterm_name}_chain"]
      $bterm connect $net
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
  } else {
    set net [odb::dbNet_create $block "${bterm_name}_chain"]
    $bterm connect $net
  }
  return $net
}

set lengths {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set first [expr { $chain * $flop_count / $chain_count }]
  set last [expr { ($chain + 1) * $flop_count / $chain_count - 1 }]
  set slice [lrange $flops $first $last]

  # each slice is one chain, out from the ports in its near half and back in
  # its far half, so that it starts and ends beside them
  set middle [expr { [llength $slice] / 2 }]
  set outward [lsort -integer -index 2 [lrange $slice 0 [expr { $middle - 1 }]]]
  set inward [lsort -integer -decreasing -index 2 [lrange $slice $middle end]]
  set order [lmap item [concat $outward $inward] { lindex $item 0 }]

  if { [string match $sync_pattern [[lindex $order end] getName]] } {
    set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
  }

  set previous [scan_net $block "scan_in\[$chain\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $previous
    }
  }
  set output [scan_output_net $block "scan_out\[$chain\]"]

  # buffer to the port, off the last flop's functional net
  set last_inst [lindex $order end]
  regexp {_ASAP7_75t_(\w+)$} [[$last_inst getMaster] getName] -> vt
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_$vt] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $output
  set box [$last_inst getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  lappend lengths [llength $order]
}

puts "scan stitch: $chain_count chains on the $edge edge, lengths $lengths"
