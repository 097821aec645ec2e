source [file join [file dirname [info script]] ../common/macros.tcl]

# bank above the strip of spine port registers, staging ring at the east end
# every memory faces a channel with its pin edge (west in R0) and a neighbour
# with its back
set contexts [macros_of fakeram_256x128]
set buckets [macros_of fakeregfile_128x64]
set staging [macros_of fakeram7_64x256]
lassign [macro_size [lindex $contexts 0]] context_width context_height
lassign [macro_size [lindex $buckets 0]] bucket_width bucket_height
lassign [macro_size [lindex $staging 0]] staging_width staging_height

set bank_y 12.0
set channel 12.0
set bucket_channel 10.0
set gap 2.0

# token buckets
set x 8.0
set upper_y [expr { $bank_y + $bucket_height + $gap }]
put_macro [lindex $buckets 0] $x $bank_y MY
put_macro [lindex $buckets 2] $x $upper_y MY
set x [expr { $x + $bucket_width + $bucket_channel }]
put_macro [lindex $buckets 1] $x $bank_y R0
put_macro [lindex $buckets 3] $x $upper_y R0
set bucket_channel_x [expr { $x - $bucket_channel }]
set x [expr { $x + $bucket_width }]
set bucket_top [expr { $upper_y + $bucket_height }]
foreach column [list [expr { $bucket_channel_x - $bucket_width }] [expr { $x - $bucket_width }]] {
  keep_out $column [expr { $bank_y + $bucket_height }] [expr { $column + $bucket_width }] $upper_y
}
keep_out $x $bank_y [expr { $x + $gap }] $bucket_top
channel_keep_out $bucket_channel_x $bank_y [expr { $bucket_channel_x + $bucket_channel }] $bucket_top 50

# contexts
# a channel holds one half of the row for both pairs, which keeps the read
# multiplexer and the write data of that half inside it
set context_top [expr { $bank_y + $context_height }]
set x [expr { $x + $gap }]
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

# staging ring
set staging_top [expr { $bank_y + 2 * $staging_height + $gap }]
channel_keep_out $x $bank_y [expr { $x + $channel }] $staging_top 50
set x [expr { $x + $channel }]
put_macro [lindex $staging 0] $x $bank_y R0
put_macro [lindex $staging 1] $x [expr { $bank_y + $staging_height + $gap }] R0
keep_out $x [expr { $bank_y + $staging_height }] [expr { $x + $staging_width }] [expr { $bank_y + $staging_height + $gap }]
