source [file join [file dirname [info script]] ../common/pins.tcl]
source [file join [file dirname [info script]] ../common/tracks.tcl]
source [file join [file dirname [info script]] plan.tcl]

# merged lane stream, west, at the height of the spine, which carries it
pin_band [port_bits lane_in] M4 west [spine_centre]

# spine ports, west
set control {}
foreach port {
  cfg_in cfg_rdata template_access ev_out adv_req advance rst clk scan_en scan_in scan_out
} {
  lappend control {*}[port_bits $port]
}
pin_band $control M6 west [spine_centre]

# output port, east, between the template pairs
lassign [template_pairs] south_pair north_pair
set halo $::env(MACRO_ROWS_HALO_Y)
set south_group [concat [lrange [port_bits out_data] 0 383] [port_bits out_desc]]
set north_group [concat [lrange [port_bits out_data] 384 end] out_valid out_sop]
pin_band $south_group M4 east [expr { [lindex $south_pair 1] + $halo + 1.0 + 0.048 * [llength $south_group] }]
pin_band $north_group M4 east [expr { [lindex $north_pair 0] - $halo - 1.0 - 0.048 * [llength $north_group] }]

# out_ready enables the output registers of both groups, so it enters
# midway between them
pin_band out_ready M6 east [spine_centre]

check_all_pins_placed
