# template column: four memories stacked on the east side, centred on the spine

source [file join [file dirname [info script]] ../common/geometry.tcl]

set ::template_gap 2.0

# spine centre in the egress partition's own frame
proc spine_centre { } {
  lassign [partition_place u_lane3] x south_y
  lassign [partition_place u_lane1] x north_y
  lassign [partition_place u_egress] x egress_y
  return [expr { ($south_y + $::lane_height + $north_y) / 2.0 - $egress_y }]
}

# lower and upper edge of the column
proc template_column { } {
  set master [[ord::get_db] findMaster fakeram7_64x256]
  set height [expr { [$master getHeight] / 1000.0 }]
  set span [expr { 4 * $height + 3 * $::template_gap }]
  set bottom [expr { [spine_centre] - $span / 2.0 }]
  return [list $bottom [expr { $bottom + $span }]]
}
