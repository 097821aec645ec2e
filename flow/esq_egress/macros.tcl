source [file join [file dirname [info script]] ../common/macros.tcl]
source [file join [file dirname [info script]] plan.tcl]

# template column, pins west
# neighbours hold the same half of a row, so each half's read multiplexer
# sits beside both of its memories
set templates [macros_of fakeram7_64x256]
lassign [macro_size [lindex $templates 0]] width height
set x [expr { $::egress_width - $::core_margin - $::env(MACRO_ROWS_HALO_X) - $width }]
lassign [template_column] y

set order [concat {*}[macro_halves $templates]]
foreach inst $order {
  put_macro $inst $x $y R0
  set y [expr { $y + $height }]
  if { $inst != [lindex $order end] } {
    keep_out $x $y [expr { $x + $width }] [expr { $y + $::template_gap }]
    set y [expr { $y + $::template_gap }]
  }
}
