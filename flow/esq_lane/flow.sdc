# layout flow
# The flow leaves scan_en free so that shift paths get hold repair, and
# sign-off's modes fix it. It gives scan_en the whole cycle rather than half, so
# that its buffer tree is still timed but the repairs do not chase a budget that
# no mode asks for.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -max 0 [get_ports scan_en]

# The flow times the lane output 30 ps tighter until the clock tree is built,
# which keeps the output register at its pin. The tree's skew and derates take
# that share afterwards.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set_output_delay {*}$outside -max [expr {$lane_output + 30}] [get_ports lo_out]
}
