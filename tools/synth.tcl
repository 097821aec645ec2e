set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# libraries
read_liberty {*}$::env(SYNTH_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)
set_dont_use $::env(SYNTH_DONT_USE)

# sources
set sources {}
foreach name $::env(SYNTH_FILE_LISTS) {
    set list [open $name]
    foreach line [split [read $list] \n] {
        set line [string trim $line]
        if {$line ne "" && ![string match "#*" $line] && $line ni $sources} {
            lappend sources $line
        }
    }
    close $list
}
set boxes {}
foreach box $::env(SYNTH_BLACKBOXES) { lappend boxes -blackbox $box }
read_rtl -top $top {*}$boxes $sources

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Port budgets count from the registers' mean clock arrival. A zero network latency stops
# synthesis from moving port delays by its own estimate of the clock tree.
set_clock_latency 0 [all_clocks]

# A clock gate whose enable synthesis finds always on would be dropped, so every
# instance of the wrapper's gate is kept.
set gates [get_cells -quiet -hierarchical -filter {ref_name =~ ICG*} *u_icg]
if {[llength $gates] > 0} {
    set_dont_touch $gates
}
puts "clock gates kept: [llength $gates]"

# the inner stages guide the equivalence check and leave the netlist as it is
file delete -force $out/stages
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# reports
report_results > $out/$top.results.txt
report_cell_usage > $out/$top.cells.txt
report_checks -path_count 10 > $out/$top.paths.txt
report_estimate > $out/$top.estimate.txt

# cell counts
set counts [dict create cells 0 macros 0 registers 0 LVT 0 RVT 0 SLVT 0]
set area 0.0
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    if {![string match *_ASAP7_75t_* $name]} {
        dict incr counts macros
        continue
    }
    dict incr counts cells
    set area [expr {$area + [get_property $cell area]}]
    if {[regexp {^(DFF|SDF|ASYNC_DFF)} $name]} {
        dict incr counts registers
    }
    switch -glob -- $name {
        *_SL { dict incr counts SLVT }
        *_L { dict incr counts LVT }
        *_R { dict incr counts RVT }
    }
}
set report [open $out/$top.counts.txt w]
dict for {key value} $counts {
    puts $report "$key $value"
}
puts $report "cell_area [format %.1f $area]"
puts $report "worst_slack_ps [format %.1f [worst_slack -max]]"
close $report

write_netlist $out/$top.v
