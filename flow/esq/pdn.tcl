source [file join [file dirname [info script]] ../common/geometry.tcl]

# nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set core_x [expr { [[[ord::get_db_block] getCoreArea] xMin] / 1000.0 }]

# rails of the top's own cells
# the rails meet the M7 straps directly: M5 straps would cover the lanes'
# spine pins, whose two columns sit on different M5 patterns, and M6 straps
# would cut off the rails beneath them
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M7 pairs every 10.8 um outside the partitions
set m7_width 0.544
set m7_pitch 10.8
set pair_spacing 0.256
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $pair_spacing -pitch $m7_pitch -offset 2.0

# M8 over the whole die, alternating straps below the 0.5 um width at which
# the spacing rule grows, so that both nets lie within 0.5 um of every pin
add_pdn_stripe -grid core -layer M8 -width 0.48 -spacing 0.04 -pitch 1.04 -offset 0.5

# M9 under the bump columns, 50 um apart for each net and 25 um between the
# nets, each column a bundle of straps 22 um wide
# At this offset the lanes' centre lines lie 3.0 and 3.1 um from the nearest
# VDD column and inside a VSS column, the least M8 length that the 50 um
# pitch allows for both columns of lanes.
set bump_pitch 50.0
set vdd_column 21.5
set column_width 22.0
set m9_pitch 0.56
set m9_straps [expr { int(($column_width + $m9_pitch - 0.48) / $m9_pitch) }]
foreach { net column } [list VDD $vdd_column VSS [expr { $vdd_column + $bump_pitch / 2.0 }]] {
  set first [expr { $column - ($m9_straps * $m9_pitch - $m9_pitch + 0.48) / 2.0 + 0.24 - $core_x }]
  set first [expr { round($first / 0.08) * 0.08 }]
  for { set strap 0 } { $strap < $m9_straps } { incr strap } {
    add_pdn_stripe -grid core -layer M9 -width 0.48 -pitch $bump_pitch -nets $net \
      -offset [expr { $first + $strap * $m9_pitch }]
  }
}

# vias
# V6 and V8 arrays need a cut pitch of their own to keep the deck's spacing:
# with the defaults, V6 cuts stood 34 nm apart against the 45 nm of rule
# V6.S.1-2-3; at 0.078 um they stand 46 nm apart.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions: M7 straps land on every M6 pin
# Sign-off's drop analysis loads a partition's current at the middle of each of
# its M6 pins. So each partition gets a bundle of M7 straps on its centre line,
# ground, power, ground, power, with the middle gap on the line, so that each
# net has a strap 0.036 um from the pins' middle on one side and 0.652 um on the
# other. Pairs every 10.8 um, at the first offset on the M7 pitch that keeps
# them 1 um clear of the bundle, cover the rest of the partition. At 0.13 um
# the grid builder dropped the pair's strap beside the bundle.
set m7_spacing 0.072
set bundle_half [expr { 2 * $m7_width + 1.5 * $m7_spacing }]
foreach cell {esq_lane esq_egress} {
  set centre [expr { [[[ord::get_db] findMaster $cell] getWidth] / 2000.0 }]
  define_pdn_grid -name $cell -macro -cells $cell -voltage_domains CORE
  add_pdn_stripe -grid $cell -layer M7 -width $m7_width -spacing $m7_spacing \
    -pitch [expr { 2 * ($m7_width + $m7_spacing) }] -number_of_straps 2 -starts_with GROUND \
    -offset [expr { $centre - $bundle_half + $m7_width / 2.0 }]

  set pair_offset ""
  for { set step 0 } { $step * 0.064 < $m7_pitch } { incr step } {
    set low [expr { $step * 0.064 - $m7_width / 2.0 - 1.0 }]
    set high [expr { $low + 2 * $m7_width + $pair_spacing + 2.0 }]
    set near [expr { $centre - floor(($centre - $low) / $m7_pitch) * $m7_pitch }]
    if { $near - $bundle_half >= $high && $near + $bundle_half - $m7_pitch <= $low } {
      set pair_offset [expr { $step * 0.064 }]
      break
    }
  }
  if { $pair_offset eq "" } {
    error "no offset of the M7 pairs clears the bundle of $cell"
  }
  add_pdn_stripe -grid $cell -layer M7 -width $m7_width -spacing $pair_spacing -pitch $m7_pitch -offset $pair_offset

  add_pdn_connect -grid $cell -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $cell -layers {M7 M8}
}
