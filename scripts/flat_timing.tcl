set top $::env(FLAT_TOP)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report_file $::env(FLAT_REPORT)
set libraries $::env(FLAT_LIBS)
set netlists $::env(FLAT_NETLISTS)
set top_spef $::env(FLAT_TOP_SPEF)
set block_spefs $::env(FLAT_BLOCK_SPEFS)
set sdc $::env(FLAT_SDC)
set clocks $::env(FLAT_CLOCKS)
set path_count 10

proc stop { message } {
  puts "FLAT TIMING ERROR: $message"
  exit 2
}

# inputs
if { [llength $block_spefs] % 2 != 0 } {
  stop "FLAT_BLOCK_SPEFS must pair each instance with a file"
}
if { $clocks ni {propagated ideal} } {
  stop "FLAT_CLOCKS is $clocks, not propagated or ideal"
}
foreach file [concat $libraries $netlists [list $top_spef] [dict values $block_spefs] [list $sdc]] {
  if { ![file isfile $file] || ![file readable $file] } {
    stop "cannot read $file"
  }
}

# netlists of every level, linked into one flat design
foreach library $libraries {
  read_liberty $library
}
foreach netlist $netlists {
  read_verilog $netlist
}
if { ![link_design -no_black_boxes $top] } {
  stop "$top does not link: a module or cell is missing"
}

# every partition instance needs its own parasitics
set partitions {}
foreach cell [get_cells *] {
  if { [get_property $cell is_hierarchical] } {
    lappend partitions [get_full_name $cell]
  }
}
foreach instance [dict keys $block_spefs] {
  if { $instance ni $partitions } {
    stop "$instance is not a partition instance of $top"
  }
}
foreach instance $partitions {
  if { ![dict exists $block_spefs $instance] } {
    stop "the partition instance $instance has no SPEF"
  }
}

# A boundary net is described twice, by the top's file up to the partition pin and by the
# partition's file beyond it, and the timer joins the two parts into one net.
dict for {instance spef} $block_spefs {
  read_spef -path $instance $spef
}
read_spef $top_spef

# parasitics on every driven net, but for constant nets and drivers without loads
with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
set drivers {}
set summary {}
foreach line [split $listing "\n"] {
  set line [string trim $line]
  if { [regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind] } {
    dict set summary $kind $count
  } elseif { $line != "" } {
    lappend drivers $line
  }
}
if { ![dict exists $summary unannotated] || ![dict exists $summary "partially unannotated"] } {
  stop "the annotation report could not be read"
}
if { [llength $drivers] != [dict get $summary unannotated] + [dict get $summary "partially unannotated"] } {
  stop "the annotation report lists [llength $drivers] drivers against its own count"
}
set constant 0
set unloaded 0
set missing {}
foreach name $drivers {
  set pin [get_pins -quiet $name]
  if { $pin == "" } {
    set pin [get_ports -quiet $name]
  }
  if { $pin == "" } {
    stop "the annotation report names $name, which is no pin or port"
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads {}
  if { $net != "" } {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set loads [concat $loads [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if { [llength $loads] == 0 } {
    incr unloaded
  } elseif { [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]] } {
    incr constant
  } else {
    lappend missing $name
  }
}

# constraints of the mode
if { $clocks == "propagated" } {
  set ::clock_tree_built 1
}
read_sdc $sdc
if { $clocks == "propagated" } {
  set_propagated_clock [all_clocks]
}

# figures and paths
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]
with_output_to_variable setup_paths [list report_checks -path_delay max -group_path_count $path_count \
  -endpoint_path_count 1 -sort_by_slack -fields {slew capacitance fanout} -digits 1]
with_output_to_variable hold_paths [list report_checks -path_delay min -group_path_count $path_count \
  -endpoint_path_count 1 -sort_by_slack -fields {slew capacitance fanout} -digits 1]

# worst paths through each partition's boundary, which start in one level and end in another
set crossings {}
foreach instance [lsort $partitions] {
  foreach kind {max min} {
    set paths [find_timing_paths -through [get_pins $instance/*] -path_delay $kind -group_path_count 3 -endpoint_path_count 1]
    if { [llength $paths] == 0 } {
      lappend crossings [format "%-8s %s %s" $instance $kind "no constrained path"]
    }
    foreach path $paths {
      lappend crossings [format "%-8s %s %9.1f ps  %s -> %s" $instance $kind [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}

set lines {}
lappend lines "flat timing of $top, mode $mode, corner $corner, clocks $clocks"
lappend lines ""
lappend lines "## inputs"
lappend lines "netlists: $netlists"
lappend lines "libraries: [llength $libraries] files"
lappend lines "constraints: $sdc"
lappend lines "parasitics of $top: $top_spef"
dict for {instance spef} $block_spefs {
  lappend lines "parasitics of $instance: $spef"
}
lappend lines ""
lappend lines "## annotation"
lappend lines "unannotated drivers: [llength $drivers]"
lappend lines "on constant nets: $constant"
lappend lines "without loads: $unloaded"
lappend lines "other: [llength $missing]"
foreach name [lrange $missing 0 19] {
  lappend lines "  $name"
}
lappend lines ""
lappend lines "## summary"
lappend lines [format "setup wns %.1f ps tns %.1f ps failing endpoints %d" $setup_wns $setup_tns $setup_failing]
lappend lines [format "hold wns %.1f ps tns %.1f ps failing endpoints %d" $hold_wns $hold_tns $hold_failing]
lappend lines ""
lappend lines "## worst setup paths"
lappend lines $setup_paths
lappend lines ""
lappend lines "## worst hold paths"
lappend lines $hold_paths
lappend lines ""
lappend lines "## worst crossing paths"
lappend lines {*}$crossings
lappend lines ""

if { [llength $missing] > 0 } {
  set verdict "FLAT TIMING ERROR: [llength $missing] driven [expr { [llength $missing] == 1 ? "net" : "nets" }] without parasitics"
} elseif { $setup_wns < 0 || $hold_wns < 0 } {
  set verdict [format "FLAT TIMING NOT MET: setup %.1f ps, hold %.1f ps" $setup_wns $hold_wns]
} else {
  set verdict [format "FLAT TIMING MET: setup %.1f ps, hold %.1f ps" $setup_wns $hold_wns]
}
lappend lines $verdict

set channel [open $report_file w]
puts $channel [join $lines "\n"]
close $channel

# the report is read back, and each section must hold what it names
set channel [open $report_file r]
set text [read $channel]
close $channel
foreach {section pattern} {
  "## annotation" {unannotated drivers: \d+}
  "## summary" {setup wns -?\d}
  "## worst setup paths" {slack}
  "## worst hold paths" {slack}
  "## worst crossing paths" {(max|min) +-?\d}
} {
  set start [string first $section $text]
  if { $start < 0 } {
    stop "the report lacks its section '$section'"
  }
  set end [string first "\n## " $text [expr { $start + 1 }]]
  set body [string range $text $start [expr { $end < 0 ? "end" : $end }]]
  if { ![regexp $pattern $body] } {
    stop "the section '$section' of the report holds no '$pattern'"
  }
}

puts $verdict
if { [string match "FLAT TIMING ERROR*" $verdict] } {
  exit 2
}
