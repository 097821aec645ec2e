source [file join [file dirname [info script]] ../common/macros.tcl]
source [file join [file dirname [info script]] ../common/geometry.tcl]

# plain channels between the partitions
# the buses cross them straight, so only a fifth of their rows may take cells
foreach { west east } {u_lane0 u_lane1 u_lane2 u_lane3 u_lane1 u_egress u_lane3 u_egress} {
  lassign [partition_place $west] west_x y
  lassign [partition_place $east] east_x
  channel_keep_out [expr { $west_x + $::lane_width }] $y $east_x [expr { $y + $::lane_height }] 20
}

# spine at the mouth of the channel between lanes 2 and 3
# the configuration controller, the APB side and the crossbar met the clock,
# APB and scan wires there at 68% cell density, and the detailed router stalled
# at about 200 violations in that spot
lassign [partition_place u_lane2] west_x south_y
lassign [partition_place u_lane3] east_x
set mouth [expr { ($west_x + $::lane_width + $east_x) / 2.0 }]
set spine_bottom [expr { $south_y + $::lane_height }]
create_blockage -region [list [expr { $mouth - 25.0 }] $spine_bottom [expr { $mouth + 25.0 }] [expr { $spine_bottom + 45.0 }]] -max_density 45
