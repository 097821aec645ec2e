source [file join [file dirname [info script]] ../common/geometry.tcl]

# nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails of the top's own cells
# the rails meet the M7 straps directly: M5 straps would cover the lanes'
# spine pins, whose two columns sit on different M5 patterns, and M6 straps
# would cut off the rails beneath them
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M7 over the whole die, partitions included, and M8 and M9 above
# M9 repeats at the bumps' pitch of 50 um per rail
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -pitch 25.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -pitch 50.0 -offset 10.5

# vias
# V6 and V8 arrays need a cut pitch of their own to keep the deck's spacing:
# with the defaults, V6 cuts stood 34 nm apart against the 45 nm of rule
# V6.S.1-2-3 (buses run); at 0.078 um they stand 46 nm apart.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions: the M7 straps land on their M6 pins
define_pdn_grid -name partitions -macro -cells {esq_lane esq_egress} -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
