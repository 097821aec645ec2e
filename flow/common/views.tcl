# timing view and abstract of a partition, one corner a session
source $::env(SCRIPTS_DIR)/load.tcl
set source $::env(VIEWS_SOURCE)
set results $::env(RESULTS_DIR)
set corner $::env(CORNERS)
if { [llength $corner] != 1 } {
  error "views: one corner a session, not '$corner'"
}
load_design $source.odb $source.sdc

if { [file exists $results/$source.spef] } {
  read_spef $results/$source.spef
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}
# the source latency is the top's, not the view's
set_clock_latency -source 0 [all_clocks]

set view $results/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -scene $corner $view

# minimum period of the clock pin
# With the tree propagated, the written minimum period came out above the
# partition's own least period (egress slow view 744.7 ps, where the same
# session reports 709.9 ps over the register paths, and the partition meets
# 741 ps). The view takes the least period that this session reports, with
# the tree, its reconvergence pessimism, the derates and the setup
# uncertainty, because the top checks its clock pin against that figure.
set channel [open $view]
set text [read $channel]
close $channel
set template {(related_pin : "NAME";\s*timing_type : minimum_period;\s*rise_constraint\(scalar\) \{\s*values\(")([0-9.]+)("\);\s*\}\s*fall_constraint\(scalar\) \{\s*values\(")([0-9.]+)}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set least [expr { [sta::find_clk_min_period $clock 0] * 1e12 }]
  if { !($least > 0.0) } {
    error "views: no least period for $name ($least)"
  }
  set pattern [string map [list NAME $name] $template]
  set found [regexp -all $pattern $text]
  if { $found != 1 } {
    error "views: $view has $found minimum periods for $name, not one"
  }
  regexp $pattern $text -> before written
  set text [regsub $pattern $text "\\1[format %.5f $least]\\3[format %.5f $least]"]
  puts "views: $corner minimum period of $name [format %.2f $least] ps, the generator wrote $written ps"
}
set channel [open $view w]
puts -nonewline $channel $text
close $channel

write_abstract_lef -bloat_occupied_layers $results/$::env(DESIGN_NAME).lef
