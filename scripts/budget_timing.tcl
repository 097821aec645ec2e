set database $::env(BUDGET_DB)
set spef $::env(BUDGET_SPEF)
set libraries $::env(BUDGET_LIBS)
set sdc $::env(BUDGET_SDC)
set out $::env(BUDGET_OUT)

proc stop { message } {
  puts "BUDGET TIMING ERROR: $message"
  exit 2
}

foreach file [concat $libraries [list $database $spef $sdc]] {
  if { ![file isfile $file] || ![file readable $file] } {
    stop "cannot read $file"
  }
}
if { [llength [lsearch -all -glob $libraries *_budget_*.lib]] != 2 } {
  stop "the libraries hold not exactly two budget views"
}

# routed top with the partitions' budget views
foreach library $libraries {
  read_liberty $library
}
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# worst slack through every pin of every partition instance
set partitions [lmap cell [get_cells -filter "is_hierarchical == 0" *] {
  if { [get_property $cell ref_name] in {esq_lane esq_egress} } { set cell } else continue
}]
if { [llength $partitions] != 5 } {
  stop "found [llength $partitions] partition instances, not 5"
}
set channel [open $out w]
foreach kind {max min} {
  set failing 0
  set timed 0
  set worst ""
  foreach cell $partitions {
    foreach pin [get_pins -of_objects $cell] {
      if { [get_property $pin lib_pin_name] == "clk" } continue
      set slack [get_property $pin slack_$kind]
      if { ![string is double -strict $slack] || abs($slack) >= 1e9 } continue
      incr timed
      if { $worst == "" || $slack < [lindex $worst 0] } {
        set worst [list $slack [get_full_name $pin]]
      }
      if { $slack < 0 } {
        incr failing
        puts $channel [format "miss\t%s\t%s\t%.3f" $kind [get_full_name $pin] $slack]
      }
    }
  }
  if { $timed == 0 } {
    stop "no partition pin is timed at the $kind"
  }
  puts $channel [format "worst\t%s\t%s\t%.3f" $kind [lindex $worst 1] [lindex $worst 0]]
  puts $channel "pins\t$kind\t$timed\t$failing"
  puts [format "budget timing, %s: %d of %d timed partition pins miss, worst %.1f ps at %s" \
    $kind $failing $timed [lindex $worst 0] [lindex $worst 1]]
}
puts $channel "# end"
close $channel
