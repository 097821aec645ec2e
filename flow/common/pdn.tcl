source [file join [file dirname [info script]] geometry.tcl]

# nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins M6 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
set level $::env(DESIGN_NAME)
set core [[ord::get_db_block] getCoreArea]
add_pdn_stripe -grid core -layer M5 -width $::m5_strap_width -spacing $::m5_strap_spacing \
  -pitch [m5_strap_pitch $level] -offset [m5_strap_offset $level [expr { [$core dx] / 1000.0 }]]

# M6 pins for the top's M7 straps
# an offset counts to the centre line of the first strap
set pair_centre [m6_pair_centre $level]
set core_y [expr { [$core yMin] / 1000.0 }]
set m6_offset [expr { $pair_centre - $core_y - ($::m6_strap_width + $::m6_strap_spacing) / 2.0 }]
while { $m6_offset < 0 } {
  set m6_offset [expr { $m6_offset + $::m6_strap_pitch }]
}
add_pdn_stripe -grid core -layer M6 -width $::m6_strap_width -spacing $::m6_strap_spacing \
  -pitch $::m6_strap_pitch -offset $m6_offset

# vias
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# memories: their M4 stripes meet the M5 straps above them
define_pdn_grid -name memories -macro -cells {fakeram.*} -voltage_domains CORE -halo 1.0
add_pdn_connect -grid memories -layers {M4 M5}

# The token buckets are 8.4 um wide, so the core's M5 pitch crosses each with
# one or two pairs, and the lane dropped 1.9% there against its 1.0% share.
# Their own grid adds pairs at a quarter of that pitch, kept 1.5 um clear of
# the pin edge, where the router needs the M5 tracks for its pin vias.
set buckets 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] == "fakeregfile_128x64" } {
    incr buckets
  }
}
if { $buckets > 0 } {
  define_pdn_grid -name buckets -macro -cells {fakeregfile_128x64} -voltage_domains CORE -halo 1.0
  add_pdn_stripe -grid buckets -layer M5 -width $::m5_strap_width -spacing $::m5_strap_spacing \
    -pitch [expr { [m5_strap_pitch esq_lane] / 4.0 }] -offset 1.5
  add_pdn_connect -grid buckets -layers {M4 M5}
  add_pdn_connect -grid buckets -layers {M5 M6}
}
