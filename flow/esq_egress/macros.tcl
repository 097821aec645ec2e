source [file join [file dirname [info script]] ../common/macros.tcl]
source [file join [file dirname [info script]] plan.tcl]

# Two stacks on the east side took the vertical tracks beside them over two
# thirds of the partition's height, where the datapath needs them, and left
# only a short band of the east edge for the output port. The templates
# therefore stand in two pairs at the south and north edges.
set templates [macros_of fakeram7_64x256]
lassign [macro_size [lindex $templates 0]] width height
lassign [macro_halves $templates] low high
lassign [template_pairs] south north

# low halves, back to back at the middle of the south edge
set x [expr { $::egress_width / 2.0 - $width - $::template_gap / 2.0 }]
set y [lindex $south 0]
put_macro [lindex $low 0] $x $y R0
set gap_x [expr { $x + $width }]
keep_out $gap_x $y [expr { $gap_x + $::template_gap }] [expr { $y + $height }]
put_macro [lindex $low 1] [expr { $gap_x + $::template_gap }] $y MY

# high halves, facing each other across a column at the north edge
# The column west of the north pair holds the stream's input stage, and a
# memory whose pins faced it left every router violation of the partition
# there, so the north memories face a column of their own, which takes the
# row multiplexer and the template registers.
set east_x [expr { $::egress_width - $::core_margin - $::env(MACRO_ROWS_HALO_X) - $width }]
set y [lindex $north 0]
put_macro [lindex $high 1] $east_x $y R0
put_macro [lindex $high 0] [expr { $east_x - $::template_column - $width }] $y MY
