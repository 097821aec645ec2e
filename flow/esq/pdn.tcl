source [file join [file dirname [info script]] ../common/geometry.tcl]

# nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps of the top's own cells
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $::m5_strap_width -spacing $::m5_strap_spacing \
  -pitch $::m5_strap_pitch -offset $::m5_strap_offset

# M6 on the partitions' pattern, so that their M6 pins meet no strap
set core_y [expr { [[[ord::get_db_block] getCoreArea] yMin] / 1000.0 }]
set m6_offset [expr { [m6_pair_centre esq] - $core_y - ($::m6_strap_width + $::m6_strap_spacing) / 2.0 }]
while { $m6_offset < 0 } {
  set m6_offset [expr { $m6_offset + $::m6_strap_pitch }]
}
add_pdn_stripe -grid core -layer M6 -width $::m6_strap_width -spacing $::m6_strap_spacing \
  -pitch $::m6_strap_pitch -offset $m6_offset

# M7 over the whole die, partitions included, and M8 and M9 above
# M9 repeats at the bumps' pitch of 50 um per rail
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -pitch 25.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -pitch 50.0 -offset 10.5

# vias
# V6 and V8 cuts need a pitch of their own to keep the deck's spacing
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions: the M7 straps land on their M6 pins
define_pdn_grid -name partitions -macro -cells {esq_lane esq_egress} -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
