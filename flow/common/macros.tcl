# instances of a master, in name order
proc macros_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found $inst
    }
  }
  if { $found == {} } {
    error "no instance of $master_name"
  }
  return [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $found]
}

# low and high halves of the rows, each in pair order
proc macro_halves { instances } {
  set low {}
  set high {}
  foreach inst $instances {
    if { [string match *u_low* [$inst getName]] } {
      lappend low $inst
    } elseif { [string match *u_high* [$inst getName]] } {
      lappend high $inst
    }
  }
  if { [llength $low] + [llength $high] != [llength $instances] || [llength $low] != [llength $high] } {
    set half [expr { [llength $instances] / 2 }]
    return [list [lrange $instances 0 [expr { $half - 1 }]] [lrange $instances $half end]]
  }
  return [list $low $high]
}

proc macro_size { inst } {
  set master [$inst getMaster]
  return [list [expr { [$master getWidth] / 1000.0 }] [expr { [$master getHeight] / 1000.0 }]]
}

# lower left corner in um
proc put_macro { inst x y orientation } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# hard keep-out
proc keep_out { x1 y1 x2 y2 } {
  create_blockage -region [list $x1 $y1 $x2 $y2]
}

# density cap in a channel
# the cap stops short of the tap cells at the row ends, because the detailed
# placer rejects a fixed cell under a blockage
proc channel_keep_out { x1 y1 x2 y2 density } {
  set margin [expr { $::env(MACRO_ROWS_HALO_X) + 0.3 }]
  create_blockage -region [list [expr { $x1 + $margin }] $y1 [expr { $x2 - $margin }] $y2] -max_density $density
}
