# pin placement helpers shared by the partitions

source [file join [file dirname [info script]] geometry.tcl]

# bits of a port in index order, a scalar as itself
proc port_bits { name } {
  set block [ord::get_db_block]
  if { [$block findBTerm $name] != "NULL" } {
    return [list $name]
  }
  set bits {}
  set i 0
  while { [$block findBTerm "$name\[$i\]"] != "NULL" } {
    lappend bits "$name\[$i\]"
    incr i
  }
  if { $bits == {} } {
    error "no port $name"
  }
  return $bits
}

proc bus_width { name } {
  return [llength [port_bits $name]]
}

# pins are 0.24 um into the die on M4 and M5, 0.256 on M6
proc edge_pin { bit layer edge position } {
  set die [[ord::get_db_block] getDieArea]
  set width [expr { [$die dx] / 1000.0 }]
  set height [expr { [$die dy] / 1000.0 }]
  set thickness [dict get {M3 0.018 M4 0.024 M5 0.024 M6 0.032} $layer]
  set length [expr { $layer == "M6" ? 0.256 : 0.24 }]
  set extent [expr { $edge in {west east} ? $height : $width }]
  if { $position < 1.0 || $position > $extent - 1.0 } {
    error "$bit at $position lies off the $edge edge"
  }
  switch $edge {
    west { set location [list [expr { $length / 2 }] $position]; set size [list $length $thickness] }
    east { set location [list [expr { $width - $length / 2 }] $position]; set size [list $length $thickness] }
    south { set location [list $position [expr { $length / 2 }]]; set size [list $thickness $length] }
    north { set location [list $position [expr { $height - $length / 2 }]]; set size [list $thickness $length] }
  }
  place_pin -pin_name $bit -layer $layer -location $location -pin_size $size
}

proc m5_strap_clear { x pin_width } {
  set level $::env(DESIGN_NAME)
  if { ![dict exists $::m5_strap_pitches $level] } {
    return 1
  }
  set pitch [m5_strap_pitch $level]
  set core [[ord::get_db_block] getCoreArea]
  set offset [m5_strap_offset $level [expr { [$core dx] / 1000.0 }]]
  set centre [expr { [$core xMin] / 1000.0 + $offset + ($::m5_strap_width + $::m5_strap_spacing) / 2.0 }]
  set half_pair [expr { $::m5_strap_width + $::m5_strap_spacing / 2.0 }]
  set clearance [expr { $half_pair + $pin_width / 2.0 + 0.024 }]
  set offset [expr { fmod($x - $centre, $pitch) }]
  if { $offset < 0 } {
    set offset [expr { $offset + $pitch }]
  }
  return [expr { $offset >= $clearance && $pitch - $offset >= $clearance }]
}

# a band of pins on every other track of one layer, centred at a position,
# clear of the supply straps on M5 and M6
proc pin_band { bits layer edge centre } {
  set pitch [dict get {M3 0.036 M4 0.048 M5 0.048 M6 0.064} $layer]
  set offset [dict get {M3 0.009 M4 0.012 M5 0.012 M6 0.028} $layer]
  set count [llength $bits]
  set slots {}
  set track [expr { int(($centre - $offset) / $pitch) - $count * 2 - 200 }]
  while { [llength $slots] < $count * 2 + 400 } {
    set position [expr { $offset + $track * $pitch }]
    if { ($layer == "M5" && ![m5_strap_clear $position 0.024])
         || ($layer == "M6" && ![m6_strap_clear $position 0.032 $::env(DESIGN_NAME)]) } {
      incr track
    } else {
      lappend slots $position
      incr track 2
    }
  }

  set best 0
  set best_error 1e9
  for { set start 0 } { $start + $count <= [llength $slots] } { incr start } {
    set middle [expr { ([lindex $slots $start] + [lindex $slots [expr { $start + $count - 1 }]]) / 2.0 }]
    if { abs($middle - $centre) < $best_error } {
      set best $start
      set best_error [expr { abs($middle - $centre) }]
    }
  }
  foreach bit $bits position [lrange $slots $best [expr { $best + $count - 1 }]] {
    edge_pin $bit $layer $edge [format %.3f $position]
  }
}

# every port must have been placed
proc check_all_pins_placed { } {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { [llength [$bterm getBPins]] == 0 } {
      lappend missing [$bterm getName]
    }
  }
  if { $missing != {} } {
    error "ports without a pin: [lrange $missing 0 9]"
  }
}
