set database $::env(BUDGET_DB)
set spef $::env(BUDGET_SPEF)
set libraries $::env(BUDGET_LIBS)
set sdc $::env(BUDGET_SDC)
set insertion_files $::env(BUDGET_INSERTIONS)
set out $::env(BUDGET_OUT)

proc stop { message } {
  puts "PORT BUDGETS ERROR: $message"
  exit 2
}

foreach file [concat $libraries $insertion_files [list $database $spef $sdc]] {
  if { ![file isfile $file] || ![file readable $file] } {
    stop "cannot read $file"
  }
}

# mean register arrival of each partition, from its own clock pin
set insertion {}
foreach file $insertion_files {
  set channel [open $file r]
  foreach line [split [string trim [read $channel]] "\n"] {
    set fields [split $line "\t"]
    if { [lindex $fields 0] == "port" } continue
    if { [llength $fields] != 4 || [lindex $fields 0] != "clock" || ![string is double -strict [lindex $fields 3]] } {
      stop "$file: cannot read '$line'"
    }
    dict set insertion [lindex $fields 1] [lindex $fields 2] [lindex $fields 3]
  }
  close $channel
}

# routed top with the partitions' timing views
foreach library $libraries {
  read_liberty $library
}
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
foreach name {setup_uncertainty hold_uncertainty} {
  if { ![info exists ::$name] } {
    stop "$sdc sets no $name"
  }
}

# {clock {edge rise fall}} of one line per clock and edge, each time early:late
proc times { command pin } {
  with_output_to_variable text [list $command -digits 3 $pin]
  set found {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if { $line == "" } continue
    if { ![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock edge rise_early rise_late fall_early fall_late] } {
      stop "$command [get_full_name $pin]: cannot read '$line'"
    }
    dict set found $clock $edge [list $rise_early $rise_late $fall_early $fall_late]
  }
  return $found
}

proc finite { values } {
  lmap value $values { if { [string is double -strict $value] } { set value } else continue }
}

proc bus { port } {
  regsub {\[\d+\]$} $port {} base
  return $base
}

set channel [open $out w]
puts $channel "# corner $::env(BUDGET_CORNER) constraints $sdc"
set false_pins 0

set partitions [get_cells -filter "is_hierarchical == 0" *]
set partitions [lmap cell $partitions {
  if { [dict exists $insertion [get_property $cell ref_name]] } { set cell } else continue
}]
if { [llength $partitions] == 0 } {
  stop "no cell of [dict keys $insertion] in the top"
}

foreach cell $partitions {
  set instance [get_full_name $cell]
  set module [get_property $cell ref_name]

  # mean register arrival of the instance
  set clock_pin [get_pins $instance/clk]
  set clock_times [times report_arrival $clock_pin]
  if { [dict size $clock_times] != 1 } {
    stop "$instance/clk carries [dict size $clock_times] clocks"
  }
  set clock [lindex [dict keys $clock_times] 0]
  lassign [dict get $clock_times $clock ^] early late
  if { ![string is double -strict $early] || ![string is double -strict $late] } {
    stop "$instance/clk has no rising arrival of $clock"
  }
  if { ![dict exists $insertion $module $clock] } {
    stop "no insertion delay of $module for clock $clock"
  }
  set pin_mean [expr { ($early + $late) / 2.0 }]
  set mean [expr { $pin_mean + [dict get $insertion $module $clock] }]
  set period [get_property [get_clocks $clock] period]
  puts $channel [format "clock\t%s\t%s\t%s\t%.3f\t%.3f\t%.3f" $module $instance $clock $pin_mean $mean $period]

  set figures {}
  foreach pin [get_pins -of_objects $cell] {
    set port [get_property $pin lib_pin_name]
    if { $port == "clk" } continue
    set direction [get_property $pin direction]
    if { $direction == "input" } {
      set found [times report_arrival $pin]
    } elseif { $direction == "output" } {
      set found [times report_required $pin]
    } else {
      stop "$instance/$port is $direction"
    }
    set clocks [lsort [dict keys $found]]

    # budgets against the instance's own clock: input delays from arrivals, output
    # delays from the top's required times, without the uncertainty that both sides apply
    set maximum ""
    set minimum ""
    if { [dict exists $found $clock] } {
      set early {}
      set late {}
      dict for {edge values} [dict get $found $clock] {
        lassign $values rise_early rise_late fall_early fall_late
        lappend early $rise_early $fall_early
        lappend late $rise_late $fall_late
      }
      set early [finite $early]
      set late [finite $late]
      if { $direction == "input" } {
        if { [llength $late] } { set maximum [expr { [tcl::mathfunc::max {*}$late] - $mean }] }
        if { [llength $early] } { set minimum [expr { [tcl::mathfunc::min {*}$early] - $mean }] }
      } else {
        if { [llength $late] } {
          set maximum [expr { $mean + $period - $::setup_uncertainty - [tcl::mathfunc::min {*}$late] }]
        }
        if { [llength $early] } {
          set minimum [expr { $mean + $::hold_uncertainty - [tcl::mathfunc::max {*}$early] }]
        }
      }
    }
    dict set figures $port [list $direction $clocks $maximum $minimum $pin]
  }

  # A bus whose worst pin has no path of a kind is false for it in this mode
  # (setup into the scan entries in func), and then every pin of the bus that
  # has no such path takes no budget of that kind.
  proc worst_pins { figures } {
    set worst {}
    dict for {port entry} $figures {
      lassign $entry direction clocks maximum minimum pin
      set base [bus $port]
      if { $maximum != "" && (![dict exists $worst $base max] || $maximum > [lindex [dict get $worst $base max] 0]) } {
        dict set worst $base max [list $maximum $pin]
      }
      if { $minimum != "" && (![dict exists $worst $base min] || $minimum < [lindex [dict get $worst $base min] 0]) } {
        dict set worst $base min [list $minimum $pin]
      }
    }
    return $worst
  }
  set worst [worst_pins $figures]
  dict for {base ends} $worst {
    dict for {kind entry} $ends {
      if { [llength [find_timing_paths -through [lindex $entry 1] -path_delay $kind -group_path_count 1]] > 0 } continue
      dict for {port figure} $figures {
        if { [bus $port] != $base } continue
        if { [llength [find_timing_paths -through [lindex $figure 4] -path_delay $kind -group_path_count 1]] == 0 } {
          dict set figures $port [lreplace $figure [expr { $kind == "max" ? 2 : 3 }] [expr { $kind == "max" ? 2 : 3 }] ""]
          incr false_pins
        }
      }
    }
  }
  set worst [worst_pins $figures]
  dict for {port entry} $figures {
    lassign $entry direction clocks maximum minimum pin
    set format_max [expr { $maximum == "" ? "-" : [format %.3f $maximum] }]
    set format_min [expr { $minimum == "" ? "-" : [format %.3f $minimum] }]
    puts $channel [join [list pin $module $instance $port $direction [join $clocks ,] $format_max $format_min] "\t"]
  }

  # far end of the worst path of each bus on the instance
  dict for {base ends} $worst {
    dict for {kind entry} $ends {
      set pin [lindex $entry 1]
      set paths [find_timing_paths -through $pin -path_delay $kind -group_path_count 1 -unconstrained]
      if { [llength $paths] == 0 } {
        stop "no $kind path through [get_full_name $pin]"
      }
      set path [lindex $paths 0]
      if { [get_property $pin direction] == "input" } {
        set end [get_full_name [get_property $path startpoint]]
      } else {
        set end [get_full_name [get_property $path endpoint]]
      }
      puts $channel [join [list far $module $instance $base $kind [get_property $pin lib_pin_name] $end] "\t"]
    }
  }
}
puts $channel "# pins without a budget of a kind, whose paths are false in this mode: $false_pins"
puts $channel "# end"
close $channel
