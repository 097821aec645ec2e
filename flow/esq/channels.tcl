source [file join [file dirname [info script]] ../common/macros.tcl]
source [file join [file dirname [info script]] ../common/geometry.tcl]

# plain channels between the partitions
# the buses cross them straight, so only a fifth of their rows may take cells
foreach { west east } {u_lane0 u_lane1 u_lane2 u_lane3 u_lane1 u_egress u_lane3 u_egress} {
  lassign [partition_place $west] west_x y
  lassign [partition_place $east] east_x
  channel_keep_out [expr { $west_x + $::lane_width }] $y $east_x [expr { $y + $::lane_height }] 20
}
