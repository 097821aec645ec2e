# template stacks: two memories at each end of the east side

source [file join [file dirname [info script]] ../common/geometry.tcl]

set ::template_gap 2.0

# spine centre in the egress partition's own frame
proc spine_centre { } {
  lassign [partition_place u_lane3] x south_y
  lassign [partition_place u_lane1] x north_y
  lassign [partition_place u_egress] x egress_y
  return [expr { ($south_y + $::lane_height + $north_y) / 2.0 - $egress_y }]
}

# lower and upper edge of each stack
proc template_stacks { } {
  set master [[ord::get_db] findMaster fakeram7_64x256]
  set height [expr { [$master getHeight] / 1000.0 }]
  set span [expr { 2 * $height + $::template_gap }]
  set halo $::env(MACRO_ROWS_HALO_Y)
  set south_bottom [expr { $::core_margin + $halo }]
  set north_top [expr { $::egress_height - $::core_margin - $halo }]
  return [list [list $south_bottom [expr { $south_bottom + $span }]] [list [expr { $north_top - $span }] $north_top]]
}
