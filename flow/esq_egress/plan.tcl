# templates: the low halves back to back at the south edge, the high halves
# facing each other at the north edge

source [file join [file dirname [info script]] ../common/geometry.tcl]

set ::template_gap 2.0
set ::template_column 30.0

# spine centre in the egress partition's own frame
proc spine_centre { } {
  lassign [partition_place u_lane3] x south_y
  lassign [partition_place u_lane1] x north_y
  lassign [partition_place u_egress] x egress_y
  return [expr { ($south_y + $::lane_height + $north_y) / 2.0 - $egress_y }]
}

# lower and upper edge of each pair
proc template_pairs { } {
  set master [[ord::get_db] findMaster fakeram7_64x256]
  set height [expr { [$master getHeight] / 1000.0 }]
  set halo $::env(MACRO_ROWS_HALO_Y)
  set south_bottom [expr { $::core_margin + $halo }]
  set north_top [expr { $::egress_height - $::core_margin - $halo }]
  return [list [list $south_bottom [expr { $south_bottom + $height }]] [list [expr { $north_top - $height }] $north_top]]
}
