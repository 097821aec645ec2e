source [file join [file dirname [info script]] ../common/pins.tcl]
source [file join [file dirname [info script]] ../common/lane_pins.tcl]
source [file join [file dirname [info script]] ../common/tracks.tcl]

# west and east edges
foreach bit [port_bits bc_in] y [lane_bc_heights [bus_width bc_in]] {
  regexp {\[(\d+)\]$} $bit -> index
  edge_pin $bit M4 west $y
  edge_pin "bc_out\[$index\]" M4 east $y
}
set pairs [lane_pairs [bus_width pt_in]]
foreach bit [port_bits pt_in] y [dict get $pairs pt] {
  regexp {\[(\d+)\]$} $bit -> index
  edge_pin $bit M6 west $y
  edge_pin "pt_out\[$index\]" M6 east $y
}
foreach bit [port_bits lo_out] y [dict get $pairs lo] {
  edge_pin $bit M6 east $y
}

# south edge, facing the spine
set south {}
foreach port {
  pq_out pqb_in pvb_out pv_in cxq_out cxb_in cxb_out
  lane_id rst clk advance scan_en
  cxr_in cfg_in cfg_rdata cp_out ev_out scan_in scan_out
} {
  lappend south {*}[port_bits $port]
}
pin_band $south M5 south [expr { $::lane_width / 2.0 }]

check_all_pins_placed
