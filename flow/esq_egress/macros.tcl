source [file join [file dirname [info script]] ../common/macros.tcl]
source [file join [file dirname [info script]] plan.tcl]

# templates in two stacks on the east side, pins west, the low halves of the
# rows at the south end and the high halves at the north end
# the middle of the partition carries the datapath from the stream input to
# the output pins, and a column of templates there took half of its M3 tracks
set templates [macros_of fakeram7_64x256]
lassign [macro_size [lindex $templates 0]] width height
set x [expr { $::egress_width - $::core_margin - $::env(MACRO_ROWS_HALO_X) - $width }]
lassign [macro_halves $templates] low high
foreach stack [template_stacks] half [list $low $high] {
  lassign $stack y
  put_macro [lindex $half 0] $x $y R0
  set y [expr { $y + $height }]
  keep_out $x $y [expr { $x + $width }] [expr { $y + $::template_gap }]
  put_macro [lindex $half 1] $x [expr { $y + $::template_gap }] R0
}
