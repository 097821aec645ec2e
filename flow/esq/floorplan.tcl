source [file join [file dirname [info script]] ../common/pins.tcl]
source [file join [file dirname [info script]] ../common/tracks.tcl]

set block [ord::get_db_block]

# partitions
foreach { name place } $::partition_places {
  lassign $place x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set origin [$inst getLocation]
  if { abs([lindex $origin 0] / 1000.0 - $x) > 0.0005 || abs([lindex $origin 1] / 1000.0 - $y) > 0.0005 } {
    error "$name landed at $origin, not at $x $y"
  }
}

# ingress, west, at the spine
lassign [partition_place u_lane3] x south_y
lassign [partition_place u_lane1] x north_y
set spine_centre [expr { ($south_y + $::lane_height + $north_y) / 2.0 }]
set ingress {}
foreach port {in_valid in_ready in_sop in_data in_desc} {
  lappend ingress {*}[port_bits $port]
}
pin_band $ingress M4 west $spine_centre

# egress, east, each pin level with the egress partition's pin that it faces
set egress [$block findInst u_egress]
foreach iterm [$egress getITerms] {
  set mterm [$iterm getMTerm]
  if { ![string match out_* [$mterm getName]] } {
    continue
  }
  set net [$iterm getNet]
  set bterms {}
  if { $net ne "NULL" } {
    set bterms [$net getBTerms]
  }

  # reserved descriptor bits are tied at the top, so their ports sit level with the open partition pins
  if { [llength $bterms] == 0 && [$block findBTerm [$mterm getName]] ne "NULL" } {
    set bterms [list [$block findBTerm [$mterm getName]]]
  }
  if { [llength $bterms] != 1 } {
    error "u_egress/[$mterm getName] does not reach exactly one port"
  }
  set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
  set y [expr { [[$iterm getBBox] yCenter] / 1000.0 }]
  edge_pin [[lindex $bterms 0] getName] $layer east [format %.3f $y]
}

# APB, scan, clocks and resets, south, at the mouth of the channel between
# lanes 2 and 3
lassign [partition_place u_lane2] west_x
lassign [partition_place u_lane3] east_x
set channel_centre [expr { ($west_x + $::lane_width + $east_x) / 2.0 }]
set south {}
foreach port {
  apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr
  scan_en scan_in scan_out apb_clk apb_rst_n clk rst_n
} {
  lappend south {*}[port_bits $port]
}
pin_band $south M5 south $channel_centre

check_all_pins_placed
