set database $::env(INSERTION_DB)
set spef $::env(INSERTION_SPEF)
set libraries $::env(INSERTION_LIBS)
set sdc $::env(INSERTION_SDC)
set out $::env(INSERTION_OUT)
set written_sdc $::env(INSERTION_WRITTEN_SDC)

proc stop { message } {
  puts "CLOCK INSERTION ERROR: $message"
  exit 2
}

foreach file [concat $libraries [list $database $spef $sdc]] {
  if { ![file isfile $file] || ![file readable $file] } {
    stop "cannot read $file"
  }
}

# routed partition with its extracted parasitics
foreach library $libraries {
  read_liberty $library
}
read_db $database
read_spef $spef

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if { [info commands mean_clock_arrival] == "" } {
  stop "$sdc defines no mean_clock_arrival"
}

# The clock port has no driving cell here, so the mean counts from an ideal edge at
# the partition's clock pin, as its timing views do.
set design [[ord::get_db_block] getName]
set channel [open $out w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set mean [mean_clock_arrival $name]
  if { $mean <= 0 } {
    stop "clock $name reaches no register"
  }
  puts $channel [format "clock\t%s\t%s\t%.3f" $design $name $mean]
}

# ports that the partition's own constraints time in this mode
set block [ord::get_db_block]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if { $name == "clk" || [[$block findBTerm $name] getSigType] in {POWER GROUND} } continue
  set timed {}
  set slacks {}
  foreach kind {max min} {
    set slack [get_property $port slack_$kind]
    set finite [expr { [string is double -strict $slack] && abs($slack) < 1e9 }]
    lappend timed $finite
    lappend slacks [expr { $finite ? [format %.3f $slack] : "-" }]
  }
  puts $channel [join [list port $design $name [get_property $port direction] {*}$timed {*}$slacks] "\t"]
}
close $channel

# the constraints as the timer holds them, for the budget check
write_sdc -digits 4 $written_sdc
