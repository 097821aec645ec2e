# partition outlines, in um
# heights are multiples of 0.192 and widths of 0.432, the joint periods of the
# rows and the M4, M5 and M6 tracks
set ::lane_width 209.952
set ::lane_height 149.952
set ::egress_width 116.64
set ::egress_height 232.512
set ::core_margin 1.08

# places in the top
# lanes sit at multiples of 0.144 in x, so that their M3 and M5 pins on the
# spine-facing edge lie on the top's tracks; a lane in the south row (MX) sits
# 0.120 past a multiple of 0.192 in y, which puts its mirrored M4 and M6 pins
# on the top's tracks; the spine between the rows is 121.992 um high
set ::top_width 599.08
set ::top_height 426.88
set ::partition_places {
  u_lane0 {30.528 274.368 R0}
  u_lane1 {252.432 274.368 R0}
  u_lane2 {30.528 2.424 MX}
  u_lane3 {252.432 2.424 MX}
  u_egress {474.384 97.152 R0}
}

# supply straps, one VDD and VSS pair per pitch
set ::m6_strap_width 0.288
set ::m6_strap_spacing 0.096
set ::m6_strap_pitch 10.8

# the egress partition draws about twice the lane's power per area, so its
# M5 straps are twice as dense, which halves the current of each via stack
# from the rails
set ::m5_strap_width 0.12
set ::m5_strap_spacing 0.072
set ::m5_strap_pitches {esq_lane 5.4 esq_egress 2.7}

proc partition_place { name } {
  return [dict get $::partition_places $name]
}

# centre of the first M6 pair above the die's lower edge
# the lanes' pairs lie symmetric about the spine's centre line, so that one
# pattern in the egress partition stays clear of the pins facing both rows
proc m6_pair_centre { level } {
  lassign [partition_place u_lane3] x south_y
  lassign [partition_place u_lane1] x north_y
  lassign [partition_place u_egress] x egress_y
  set spine_centre [expr { ($south_y + $::lane_height + $north_y) / 2.0 }]
  set half_pitch [expr { $::m6_strap_pitch / 2.0 }]
  set centre [expr { fmod($spine_centre - $north_y, $half_pitch) }]
  while { $centre < $::core_margin + $::m6_strap_width + $::m6_strap_spacing } {
    set centre [expr { $centre + $half_pitch }]
  }
  switch $level {
    esq_egress { set centre [expr { fmod($north_y - $egress_y + $centre, $::m6_strap_pitch) }] }
    esq { set centre [expr { fmod($north_y + $centre, $::m6_strap_pitch) }] }
  }
  return $centre
}

# offset of the first M5 strap's centre line from the core's west edge
# the pairs are centred in the core, so that both nets have a strap near each
# edge of it
proc m5_strap_pitch { level } {
  return [dict get $::m5_strap_pitches $level]
}

proc m5_strap_offset { level core_width } {
  set pitch [m5_strap_pitch $level]
  set pair [expr { 2 * $::m5_strap_width + $::m5_strap_spacing }]
  set count [expr { int(($core_width - $pair) / $pitch) + 1 }]
  set margin [expr { ($core_width - ($count - 1) * $pitch - $pair) / 2.0 }]
  return [expr { round(($margin + $::m5_strap_width / 2.0) * 1000) / 1000.0 }]
}

# y ranges on M6 that a pin of the given height must keep clear of
proc m6_strap_clear { y pin_width level } {
  set half_pair [expr { $::m6_strap_width + $::m6_strap_spacing / 2.0 }]
  set clearance [expr { $half_pair + $pin_width / 2.0 + 0.032 }]
  set centre [m6_pair_centre $level]
  set offset [expr { fmod($y - $centre, $::m6_strap_pitch) }]
  if { $offset < 0 } {
    set offset [expr { $offset + $::m6_strap_pitch }]
  }
  return [expr { $offset >= $clearance && $::m6_strap_pitch - $offset >= $clearance }]
}
