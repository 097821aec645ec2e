source [file join [file dirname [info script]] ../common/pins.tcl]
source [file join [file dirname [info script]] ../common/lane_pins.tcl]
source [file join [file dirname [info script]] ../common/tracks.tcl]
source [file join [file dirname [info script]] plan.tcl]

# lane streams, west
# each bit faces the lane 1 or lane 3 pin that drives it, and lane 3 is
# mirrored, so its heights count down from its upper edge
lassign [partition_place u_lane1] x north_y
lassign [partition_place u_lane3] x south_y
lassign [partition_place u_egress] x egress_y
set north [expr { $north_y - $egress_y }]
set south_top [expr { $south_y + $::lane_height - $egress_y }]

set pairs [lane_pairs [bus_width lane0_in]]
foreach { north_port south_port half } {lane0_in lane2_in pt lane1_in lane3_in lo} {
  foreach bit [port_bits $north_port] y [dict get $pairs $half] {
    regexp {\[(\d+)\]$} $bit -> index
    foreach port [list $north_port $south_port] height [list [expr { $north + $y }] [expr { $south_top - $y }]] {
      if { ![m6_strap_clear $height 0.032 esq_egress] } {
        error "$port\[$index\] at $height lies on an M6 strap"
      }
      edge_pin "$port\[$index\]" M6 west [format %.3f $height]
    }
  }
}

# spine ports, west
set control {}
foreach port {
  cfg_in cfg_rdata template_access ev_out adv_req advance rst clk scan_en scan_in scan_out
} {
  lappend control {*}[port_bits $port]
}
pin_band $control M4 west [spine_centre]

# output port, east, between the template stacks
lassign [template_stacks] south_stack north_stack
set halo $::env(MACRO_ROWS_HALO_Y)
set south_group [concat [lrange [port_bits out_data] 0 383] [port_bits out_desc]]
set north_group [concat [lrange [port_bits out_data] 384 end] out_valid out_sop]
pin_band $south_group M4 east [expr { [lindex $south_stack 1] + $halo + 1.0 + 0.048 * [llength $south_group] }]
pin_band $north_group M4 east [expr { [lindex $north_stack 0] - $halo - 1.0 - 0.048 * [llength $north_group] }]

# out_ready enables the output registers of both groups, so it enters
# midway between them
pin_band out_ready M6 east [spine_centre]

check_all_pins_placed
