source [file join [file dirname [info script]] ../common/macros.tcl]
source [file join [file dirname [info script]] ../common/geometry.tcl]

# bank along the west part of the south side, above the strip of spine port
# registers, and staging ring in the south-east corner beside the lane output,
# all below the bc band
# every vertical cut through a memory loses its M2 and M4 tracks over the
# memory's height, so the contexts sit at the west end, where the lane's flow
# to the east is narrowest, and the short token buckets take the middle
set contexts [macros_of fakeram_256x128]
set buckets [macros_of fakeregfile_128x64]
set staging [macros_of fakeram7_64x256]
lassign [macro_size [lindex $contexts 0]] context_width context_height
lassign [macro_size [lindex $buckets 0]] bucket_width bucket_height
lassign [macro_size [lindex $staging 0]] staging_width staging_height

# narrow channels leave more than 16 um between the last bucket and the
# staging ring, whose pins face that gap, so it needs no density cap; as a
# capped 9 um channel it cost a tenth more overflow
set halo $::env(MACRO_ROWS_HALO_X)
set bank_y 12.0
set channel 8.0
set bucket_channel 6.0
set gap 2.0

# contexts
# a channel holds one half of the row for both pairs, which keeps the read
# multiplexer and the write data of that half inside it
set context_top [expr { $bank_y + $context_height }]
set bucket_top [expr { $bank_y + $bucket_height }]
set x [expr { $::core_margin + $halo }]
set order [concat {*}[macro_halves $contexts]]
foreach { west east } $order {
  put_macro $west $x $bank_y MY
  set x [expr { $x + $context_width }]
  channel_keep_out $x $bank_y [expr { $x + $channel }] $context_top 50
  set x [expr { $x + $channel }]
  put_macro $east $x $bank_y R0
  set x [expr { $x + $context_width }]
  if { $east != [lindex $order end] } {
    keep_out $x $bank_y [expr { $x + $gap }] $context_top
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
foreach bucket $buckets {
  set channel_x $x
  set x [expr { $x + $bucket_channel }]
  set x [expr { ceil(($x - $pin_phase) / $m5_pitch) * $m5_pitch + $pin_phase }]
  set x [expr { round($x * 1000) / 1000.0 }]
  channel_keep_out $channel_x $bank_y $x $bucket_top 50
  put_macro $bucket $x $bank_y R0
  set x [expr { $x + $bucket_width }]
}

# staging ring, pins west towards the output logic
set x [expr { $::lane_width - $::core_margin - $halo - $staging_width }]
set y [expr { $::core_margin + $halo }]
put_macro [lindex $staging 0] $x $y R0
set y [expr { $y + $staging_height }]
keep_out $x $y [expr { $x + $staging_width }] [expr { $y + $gap }]
put_macro [lindex $staging 1] $x [expr { $y + $gap }] R0
