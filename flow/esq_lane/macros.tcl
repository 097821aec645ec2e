source [file join [file dirname [info script]] ../common/macros.tcl]
source [file join [file dirname [info script]] ../common/geometry.tcl]

# every port is on the south edge, so the memories hang from the north edge
# and the logic takes the strip along the pins and a region of full height
# between the token buckets and the staging ring
# The contexts stand at the west end rather than over the station band,
# because at 84 um they leave only 63 um below them, too little for the
# rewrite window and the buses to the east end.
set contexts [macros_of fakeram_256x128]
set buckets [macros_of fakeregfile_128x64]
set staging [macros_of fakeram7_64x256]
lassign [macro_size [lindex $contexts 0]] context_width context_height
lassign [macro_size [lindex $buckets 0]] bucket_width bucket_height
lassign [macro_size [lindex $staging 0]] staging_width staging_height

set halo $::env(MACRO_ROWS_HALO_X)
set channel 8.0
set bucket_channel 6.0
set gap 2.0

# every memory has its clock and enables at the top of its pin column, which
# hanging from the north edge put 85 um from the logic, so the memories are
# mirrored about x and those pins sit at the lower end, nearest the registers.
# their pins land on M4 tracks when the lower edge is half a pitch off the grid.
set m4_pitch 0.048
proc snap_down { value pitch } {
  set phase [expr { $pitch / 2.0 }]
  return [expr { round((floor(($value - $phase) / $pitch + 1e-6) * $pitch + $phase) * 1000) / 1000.0 }]
}
set top [expr { $::lane_height - $::core_margin - $halo }]

# contexts
# a channel holds one half of the row for both pairs, which keeps the read
# multiplexer and the write data of that half inside it
set context_y [snap_down [expr { $top - $context_height }] $m4_pitch]
set context_top [expr { $context_y + $context_height }]
set x [expr { $::core_margin + $halo }]
set order [concat {*}[macro_halves $contexts]]
foreach { west east } $order {
  put_macro $west $x $context_y R180
  set x [expr { $x + $context_width }]
  channel_keep_out $x $context_y [expr { $x + $channel }] $context_top 50
  set x [expr { $x + $channel }]
  put_macro $east $x $context_y MX
  set x [expr { $x + $context_width }]
  if { $east != [lindex $order end] } {
    keep_out $x $context_y [expr { $x + $gap }] $context_top
    set x [expr { $x + $gap }]
  }
}

# token buckets, each with its pins west into a channel of its own
# where an M5 track crosses a bucket's pins, the router drops its vias onto
# them and the M4 ends meet the bucket's own supply stripes, about 300
# violations a bucket; with the pin edge a quarter pitch east of a track, no
# track crosses the pins and the buckets route clean
set m5_pitch 0.048
set pin_phase 0.024
set bucket_y [snap_down [expr { $top - $bucket_height }] $m4_pitch]
foreach bucket $buckets {
  set channel_x $x
  set x [expr { $x + $bucket_channel }]
  set x [expr { ceil(($x - $pin_phase) / $m5_pitch) * $m5_pitch + $pin_phase }]
  set x [expr { round($x * 1000) / 1000.0 }]
  channel_keep_out $channel_x $bucket_y $x [expr { $bucket_y + $bucket_height }] 50
  put_macro $bucket $x $bucket_y MX
  set x [expr { $x + $bucket_width }]
}

# staging ring, pins west towards the output logic
set x [expr { $::lane_width - $::core_margin - $halo - $staging_width }]
set upper_y [snap_down [expr { $top - $staging_height }] $m4_pitch]
set lower_y [snap_down [expr { $upper_y - $gap - $staging_height }] $m4_pitch]
put_macro [lindex $staging 0] $x $lower_y MX
keep_out $x [expr { $lower_y + $staging_height }] [expr { $x + $staging_width }] $upper_y
put_macro [lindex $staging 1] $x $upper_y MX
