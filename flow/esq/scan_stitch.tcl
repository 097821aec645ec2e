# scan chains of the top
source [file join [file dirname [info script]] ../common/scan_stitch.tcl]

# The shared stitch ends each chain where it entered the top's flops, beside
# the egress partition. Each chain's exit flop is then a core-clock flop beside
# the scan ports, taken out of its place in a chain, so that scan_out keeps its
# budget and the long hop runs between two flops.
proc scan_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return {}
}

proc scan_flop { inst clock } {
  upvar 1 flop_clocks flop_clocks
  return [expr { $inst != {} && [string match SDF* [[$inst getMaster] getName]]
                 && [dict exists $flop_clocks $inst] && [dict get $flop_clocks $inst] == $clock }]
}

set taken {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set buffer [$block findInst "scan_out_buffer_$chain"]
  if { $buffer == "NULL" } {
    error "scan exit: chain $chain has no scan_out_buffer_$chain"
  }
  set end_net [[$buffer findITerm A] getNet]
  set last [scan_driver $end_net]
  if { ![scan_flop $last $main_clock] } {
    error "scan exit: chain $chain does not end on a flop of $main_clock"
  }

  # nearest flop of the core clock whose chain neighbours are of that clock too
  set best {}
  set best_distance 0
  foreach inst [$block getInsts] {
    if { $inst == $last || [lsearch -exact $taken $inst] >= 0 || ![scan_flop $inst $main_clock] } {
      continue
    }
    set name [$inst getName]
    if { [string match $sync_pattern $name] || [dict exists $second_stages $name] } {
      continue
    }
    set in_net [[$inst findITerm SI] getNet]
    set out_net [[$inst findITerm QN] getNet]
    if { $in_net == "NULL" || $out_net == "NULL" || ![scan_flop [scan_driver $in_net] $main_clock] } {
      continue
    }
    set next {}
    foreach iterm [$out_net getITerms] {
      if { [[$iterm getMTerm] getName] == "SI" } {
        lappend next $iterm
      }
    }
    if { [llength $next] != 1 || ![scan_flop [[lindex $next 0] getInst] $main_clock] } {
      continue
    }
    set box [$inst getBBox]
    set distance [expr { abs(([$box xMin] + [$box xMax]) / 2 - $port_x) + abs(([$box yMin] + [$box yMax]) / 2 - $port_y) }]
    if { $best == {} || $distance < $best_distance } {
      set best $inst
      set best_distance $distance
      set best_in $in_net
      set best_out $out_net
      set best_next [lindex $next 0]
    }
  }
  if { $best == {} } {
    error "scan exit: no flop of $main_clock can end chain $chain"
  }

  # out of its place, then between the last flop and the buffer
  $best_next disconnect
  $best_next connect $best_in
  [$best findITerm SI] disconnect
  [$best findITerm SI] connect $end_net
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $best_out
  set box [$best getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  lappend taken $best
  puts "scan exit: chain $chain ends on [$best getName], [format %.1f [expr { $best_distance / 1000.0 }]] um from the scan ports"
}
