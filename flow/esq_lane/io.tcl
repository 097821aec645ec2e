source [file join [file dirname [info script]] ../common/pins.tcl]
source [file join [file dirname [info script]] ../common/lane_pins.tcl]
source [file join [file dirname [info script]] ../common/tracks.tcl]

# west and east edges
if { [bus_width bc_in] != $::lane_bc_width } {
  error "bc_in is [bus_width bc_in] bits, the egress pins expect $::lane_bc_width"
}
lassign [lane_edge_plan [bus_width bc_in] [bus_width pt_in]] m4 m6
foreach {bit y} $m4 {
  regexp {^(bc|pt)\[(\d+)\]$} $bit -> bus index
  edge_pin "${bus}_in\[$index\]" M4 west $y
  edge_pin "${bus}_out\[$index\]" M4 east $y
}
foreach {bit y} $m6 {
  regexp {^lo\[(\d+)\]$} $bit -> index
  edge_pin "lo_out\[$index\]" M6 east $y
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
