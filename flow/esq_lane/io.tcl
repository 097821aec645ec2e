source [file join [file dirname [info script]] ../common/pins.tcl]
source [file join [file dirname [info script]] ../common/tracks.tcl]

# Every port is on the south edge, which faces the spine in both rows (the
# south row is mirrored). From west to east: the ingress broadcast, which
# comes along the spine from the strip; the station ports, whose crossbar sits
# at the spine's centre; and the lane output, which the top merges with the
# facing lane's where their pins meet and carries east to the egress
# partition. The two buses take M3, the station ports M5, each on every other
# track, so that the top reaches the three bands on both vertical layers.
set station {}
foreach port {
  pq_out pqb_in pvb_out pv_in cxq_out cxb_in cxb_out
  lane_id rst clk advance scan_en
  cxr_in cfg_in cfg_rdata cp_out ev_out scan_in scan_out
} {
  lappend station {*}[port_bits $port]
}
pin_band [port_bits bc_in] M3 south 34.0
pin_band $station M5 south 104.0
pin_band [port_bits lo_out] M3 south 176.0

check_all_pins_placed
