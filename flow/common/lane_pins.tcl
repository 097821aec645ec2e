source [file join [file dirname [info script]] geometry.tcl]

# heights of pt and lo_out, in bit order, on pairs of neighbouring M6 tracks
# pt takes the lower track of a pair and lo_out the upper one, so that both
# run straight over the memories, which block M1 to M4, and each lo_out bit
# meets the next lane's pt_in, or the egress input, one track from its height
proc lane_pairs { width } {
  set pitch 0.064
  set offset 0.028

  # pairs clear of the straps
  set pairs {}
  set track 0
  while { $offset + ($track + 1) * $pitch < $::lane_height - 1.0 } {
    set low [expr { $offset + $track * $pitch }]
    set high [expr { $low + $pitch }]
    if { $low > 1.0 && [m6_strap_clear $low 0.032 esq_lane] && [m6_strap_clear $high 0.032 esq_lane] } {
      lappend pairs [list $low $high]
      incr track 2
    } else {
      incr track
    }
  }
  if { [llength $pairs] < $width } {
    error "the lane's edge has [llength $pairs] M6 pairs for $width bits"
  }

  # centred on the edge
  set best 0
  set best_error $::lane_height
  for { set start 0 } { $start + $width <= [llength $pairs] } { incr start } {
    set middle [expr { ([lindex $pairs $start 0] + [lindex $pairs [expr { $start + $width - 1 }] 1]) / 2.0 }]
    set error [expr { abs($middle - $::lane_height / 2.0) }]
    if { $error < $best_error } {
      set best $start
      set best_error $error
    }
  }

  set pt {}
  set lo {}
  foreach pair [lrange $pairs $best [expr { $best + $width - 1 }]] {
    lappend pt [format %.3f [lindex $pair 0]]
    lappend lo [format %.3f [lindex $pair 1]]
  }
  return [dict create pt $pt lo $lo]
}

# heights of bc, in bit order, on every other M4 track below the north edge,
# above the memories and clear of the M6 strap heights
proc lane_bc_heights { width } {
  set pitch 0.048
  set offset 0.012
  set heights {}
  set track [expr { int(($::lane_height - 1.2 - $offset) / $pitch) }]
  while { [llength $heights] < $width } {
    set y [expr { $offset + $track * $pitch }]
    if { $y < 1.0 } {
      error "the lane's edge has room for [llength $heights] of $width bc bits"
    }
    if { [m6_strap_clear $y 0.032 esq_lane] } {
      lappend heights [format %.3f $y]
      incr track -2
    } else {
      incr track -1
    }
  }
  return [lreverse $heights]
}
