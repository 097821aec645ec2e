# layout flow
# The flow leaves scan_en free so that shift paths get hold repair, and
# sign-off's modes fix it. It gives scan_en the whole cycle rather than half, so
# that its buffer tree is still timed but the repairs do not chase a budget that
# no mode asks for.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core -max 0 [get_ports scan_en]
# No mode times scan_en at the core period: func holds it at 0, and shift runs
# both clocks at 10 ns. The partitions' views already spend a whole core period
# on their own scan_en trees, so the flow bounds the top's share by the shift
# period, into the registers of either clock.
set_max_delay 10000 -from [get_ports scan_en]

if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    # Before the tree, the core clock gets an ideal latency equal to the
    # partitions' insertion delay. It then reaches the top's registers and ports
    # at the same time as the partitions' registers, whose clock pins it reaches
    # that much earlier by the clock tree paths of their timing views, as the
    # tree will balance them. Each partition's delay is read from its slow
    # view, midway between its shortest and longest clock tree path at zero
    # input slew, which is the ideal clock's. The constraint check reads the
    # partitions as netlists, whose registers need no such latency.
    if {[info exists ::env(SLOW_BLOCK_LIBS)]} {
        set insertion_delays {}
        foreach view $::env(SLOW_BLOCK_LIBS) {
            set channel [open $view]
            set text [read $channel]
            close $channel
            set paths {}
            foreach kind {min max} {
                set at [string first "timing_type : ${kind}_clock_tree_path;" $text]
                if {$at < 0 || ![regexp -start $at {cell_rise\([^)]*\)\s*\{\s*values\("([^,"]+)} $text -> delay]} {
                    error "$view has no $kind clock tree path"
                }
                lappend paths $delay
            }
            lappend insertion_delays [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]
        }
        set partition_latency [expr {[tcl::mathop::+ {*}$insertion_delays] / [llength $insertion_delays]}]
        puts "core clock latency before the tree: [format %.1f $partition_latency] ps, the mean of [join [lmap delay $insertion_delays {format %.1f $delay}] { and }]"
        set_clock_latency $partition_latency [get_clocks clk]
    }
} else {
    # The ideal latency goes with the tree, and so do the hold exceptions between
    # the clocks. Shift mode runs both clocks from the tester at 10 ns as one
    # synchronous pair, and the repairs must leave the crossing paths the hold
    # that shift mode needs, because the core clock reaches its registers later
    # than the APB clock by the partitions' insertion delay. Before the tree that
    # hold stays false, since the ideal latency is the slow corner's at every
    # corner.
    unset_clock_latency [get_clocks clk]
    unset_path_exceptions -hold -from [get_clocks apb_clk] -to [get_clocks clk]
    unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks apb_clk]
}

