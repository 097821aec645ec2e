source [file join [file dirname [info script]] geometry.tcl]

proc bus_bits { name width } {
  set bits {}
  for { set i 0 } { $i < $width } { incr i } {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# two buses merged by position, so that the shorter one spreads evenly
proc interleave { first second } {
  set keyed {}
  set count [llength $first]
  for { set i 0 } { $i < $count } { incr i } {
    lappend keyed [list [expr { ($i + 0.5) / $count }] 0 [lindex $first $i]]
  }
  set count [llength $second]
  for { set i 0 } { $i < $count } { incr i } {
    lappend keyed [list [expr { ($i + 0.5) / $count }] 1 [lindex $second $i]]
  }
  return [lmap item [lsort -real -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

# heights of bc and pt on M4, the same on both edges, and of lo_out on M6
# each lo_out bit takes the free M6 track nearest to its pt bit, so that it
# meets the next lane's pt_in, or the egress input, at the same height
proc lane_edge_plan { bc_width lo_width } {
  set m4_pitch 0.048
  set m4_offset 0.012
  set m6_pitch 0.064
  set m6_offset 0.028

  # M4 slots, clear of the M6 strap heights
  set order [interleave [bus_bits pt $lo_width] [bus_bits bc $bc_width]]
  set slots {}
  set track 0
  while { [llength $slots] < [llength $order] + 400 } {
    set y [expr { $m4_offset + $track * $m4_pitch }]
    if { [m6_strap_clear $y 0.032 esq_lane] } {
      lappend slots $y
      incr track 2
    } else {
      incr track
    }
  }

  # band centred on the edge
  set used [llength $order]
  set best 0
  set best_error $::lane_height
  for { set start 0 } { $start + $used <= [llength $slots] } { incr start } {
    set middle [expr { ([lindex $slots $start] + [lindex $slots [expr { $start + $used - 1 }]]) / 2.0 }]
    set error [expr { abs($middle - $::lane_height / 2.0) }]
    if { $error < $best_error } {
      set best $start
      set best_error $error
    }
  }

  set m4 {}
  set pt_heights {}
  foreach bit $order y [lrange $slots $best [expr { $best + $used - 1 }]] {
    lappend m4 $bit [format %.3f $y]
    if { [string match pt* $bit] } {
      lappend pt_heights $y
    }
  }

  # lo_out on M6
  set m6 {}
  set last -1
  set i 0
  foreach y $pt_heights {
    set nearest [expr { round(($y - $m6_offset) / $m6_pitch) }]
    set best {}
    for { set track [expr { max($last + 1, $nearest - 3) }] } { $best == {} || $track <= $nearest + 3 } { incr track } {
      set candidate [expr { $m6_offset + $track * $m6_pitch }]
      if { [m6_strap_clear $candidate 0.032 esq_lane] &&
           ($best == {} || abs($candidate - $y) < abs([lindex $best 1] - $y)) } {
        set best [list $track $candidate]
      }
    }
    lassign $best last height
    lappend m6 "lo\[$i\]" [format %.3f $height]
    incr i
  }

  return [list $m4 $m6]
}
