# The round reads 5_3_fillcell.odb, of which the route stage's 5_route.odb is a
# copy, because the stage's result replaces 5_route.odb for the final stage.
# A second run then starts from the router again, not from its own output.
set start [clock seconds]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)

# extracted wires, read for each corner
# OpenROAD extracts the layout as sign-off does, since the router's own
# extraction read the routed top 9% above sign-off's capacitance (routed-eco
# run). The constraints are read again on the result, because their port
# delays count from the register of mean clock arrival, and the one that the
# tree's estimate gave lay 6.8 ps from sign-off's pick on the top's worst path.
set extract_script [file join [file dirname [info script]] extract.tcl]
proc extract_for_timing { spef } {
  set ::env(EXTRACT_DEF) [file rootname $spef].def
  set ::env(EXTRACT_SPEF) $spef
  write_def $::env(EXTRACT_DEF)
  exec openroad -exit -no_init -threads $::env(NUM_CORES) $::extract_script \
    > [file rootname $spef].extract.log 2>@1
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC_FILE)
  set_propagated_clock [all_clocks]
}

proc worst_slack { corner path_delay } {
  set path [lindex [find_timing_paths -path_delay $path_delay -corner $corner -sort_by_slack -group_path_count 1] 0]
  if { $path == "" } {
    return 1e9
  }
  return [get_property $path slack]
}

# worst setup and hold over the corners, with a line each in the log and report
proc slack_summary { label report } {
  set worst [dict create max 1e9 min 1e9]
  foreach corner $::env(CORNERS) {
    foreach path_delay { max min } {
      set slack($path_delay) [worst_slack $corner $path_delay]
      if { $slack($path_delay) < [dict get $worst $path_delay] } {
        dict set worst $path_delay $slack($path_delay)
      }
    }
    set line [format "%-8s %-6s setup %8.1f ps  hold %8.1f ps" $label $corner $slack(max) $slack(min)]
    puts "eco: $line"
    puts $report $line
  }
  return $worst
}

proc cell_place { inst } {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc cell_places { block } {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [cell_place $inst]
  }
  return $places
}

proc net_pins { block } {
  set nets [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

proc destroy_wire { net } {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
    return 1
  }
  return 0
}

# router violations left by the route stage
# extraction refuses a layout with many faults, so the count goes into the
# log ahead of it
set violations 0
set channel [open $reports/5_route_drc.rpt r]
foreach line [split [read $channel] "\n"] {
  if { [string match "violation type:*" $line] } {
    incr violations
  }
}
close $channel
puts "eco: the route left $violations router violations"

# timing of the routed database
set report [open $reports/5_4_eco.rpt w]
extract_for_timing $results/5_4_eco_routed.spef
set before [slack_summary routed $report]
# Setup is repaired up to a margin, as hold is, for what the extraction and
# the constraints read again still leave between this stage and sign-off.
set repair_setup [expr { [dict get $before max] < $setup_margin }]
# Hold is repaired up to the margin, since sign-off read hold on the egress
# partition's stream inputs 6 ps below this stage's figure (buses run).
set repair_hold [expr { [dict get $before min] < $hold_margin }]
# slew and capacitance over the libraries' limits, which extraction can show
# on a long wire that a small hold buffer drives (buses run, lane)
set slew_misses [sta::max_slew_violation_count]
set capacitance_misses [sta::max_capacitance_violation_count]
set repair_electrical [expr { $slew_misses + $capacitance_misses > 0 }]
set line "routed   $slew_misses slew and $capacitance_misses capacitance misses"
puts "eco: $line"
puts $report $line

# Setup is repaired only for small misses. A larger one goes back to the flow,
# since the routed rows leave room for a few new and larger cells only.
if { $repair_setup && [dict get $before max] < -$::env(ECO_SETUP_REACH) } {
  puts "eco: setup misses by [format %.1f [expr { -[dict get $before max] }]] ps,\
    beyond the $::env(ECO_SETUP_REACH) ps that the stage takes on, so setup is left as routed"
  puts $report "setup left as routed, beyond reach"
  set repair_setup 0
}

if { !$repair_setup && !$repair_hold && !$repair_electrical } {
  file copy -force $results/5_3_fillcell.odb $results/5_4_eco.odb
  file copy -force $reports/5_route_drc.rpt $reports/5_4_eco_drc.rpt
  puts "eco: nothing to fix, the routed database passes through unchanged\
    ([expr { [clock seconds] - $start }] s)"
  puts $report "nothing to fix, database passed through unchanged"
  close $report
  exit
}

# repair
remove_fillers
set cells_before [cell_places $block]
set nets_before [net_pins $block]
global_route -start_incremental

if { $repair_electrical } {
  repair_design -verbose
}
if { $repair_setup } {
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -verbose
}
repair_timing -hold -hold_margin $hold_margin -verbose

# hold repair can leave a few endpoints unmended (RSZ-0064), and a delay cell
# right ahead of each endpoint pin takes those
set mended 0
foreach path [find_timing_paths -path_delay min -slack_max -0.01 -group_path_count 100 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if { [get_property $pin slack_max] <= $setup_margin } {
    puts "eco: [get_full_name $pin] misses hold by [get_property $path slack] ps with no setup slack to spare"
    continue
  }
  insert_buffer -load_pins [list $pin] -buffer_cell $::env(HOLD_BUF_CELL) \
    -buffer_name eco_hold_$mended -net_name eco_hold_net_$mended
  incr mended
}
puts "eco: delay cells ahead of $mended endpoints that hold repair left"

# placement of new, resized and moved cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] == "PLACED" && [dict exists $cells_before $name]
       && [dict get $cells_before $name] == [cell_place $inst] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# nets whose pins changed or moved lose their wires
set cells_after [cell_places $block]
set touched [dict create]
dict for { name pins } [net_pins $block] {
  if { ![dict exists $nets_before $name] || [dict get $nets_before $name] != $pins } {
    dict set touched $name 1
  }
}
set added 0
set changed 0
dict for { name place } $cells_after {
  if { ![dict exists $cells_before $name] } {
    incr added
  } elseif { [dict get $cells_before $name] != $place } {
    incr changed
  } else {
    continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] 1
    }
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net != "NULL" } {
    destroy_wire $net
    incr rerouted
  }
}
set line "cells added $added, resized or moved $changed, nets rerouted $rerouted"
puts "eco: $line"
puts $report $line
global_route -end_incremental

# detailed routing
# the router can stop on a pin without an access point (DRT-1231) on a net
# that the round did not touch; those nets lose their wires too and the
# route runs again
set route_args [list -output_drc $reports/5_4_eco_drc.rpt -verbose 1]
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append_env_var route_args OR_SEED -or_seed 1
for { set attempt 1 } { 1 } { incr attempt } {
  if { ![catch { detailed_route {*}$route_args } message] } {
    break
  }
  if { ![string match *DRT-1231* $message] || $attempt == 3 } {
    error $message
  }
  set blocked {}
  foreach word [regexp -all -inline {[^\s'\"(),:;]+} $message] {
    set word [string map {\\ {}} $word]
    set net [$block findNet $word]
    if { $net == "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name pin_name] } {
      set inst [$block findInst $inst_name]
      if { $inst != "NULL" && [$inst findITerm $pin_name] != "NULL" } {
        set net [[$inst findITerm $pin_name] getNet]
      }
    }
    if { $net != "NULL" && ![$net isSpecial] && [destroy_wire $net] } {
      lappend blocked [$net getName]
    }
  }
  if { $blocked == {} } {
    error "eco: DRT-1231 names no net with a wire to route again: $message"
  }
  puts "eco: routing again after DRT-1231, without the wires of [join $blocked {, }]"
}

# further router calls
# The top's round once left 553 violations when the router's count stopped
# falling. A further call goes on from its wires, and the last one also
# from fresh wires of the nets that the violations name.
for { set call 1 } { 1 } { incr call } {
  set violations 0
  set knotted {}
  set channel [open $reports/5_4_eco_drc.rpt r]
  foreach line [split [read $channel] "\n"] {
    if { [string match "violation type:*" $line] } {
      incr violations
    }
    foreach { match name } [regexp -all -inline {net:(\S+)} $line] {
      lappend knotted $name
    }
  }
  close $channel
  if { $violations == 0 } {
    break
  }
  if { $call > 2 } {
    error "eco: $violations router violations left after [expr { $call - 1 }] further calls"
  }
  if { $call == 2 } {
    foreach name [lsort -unique $knotted] {
      set net [$block findNet $name]
      if { $net != "NULL" && ![$net isSpecial] } {
        destroy_wire $net
      }
    }
  }
  puts "eco: $violations router violations left, routing again"
  detailed_route {*}$route_args
}
if { ![design_is_routed] } {
  error "eco: nets are left unrouted"
}
check_antennas -report_file $reports/5_4_eco_antennas.log

# fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# timing of the result
extract_for_timing $results/5_4_eco.spef
slack_summary eco $report
set line "eco      [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses"
puts "eco: $line"
puts $report $line
close $report
write_db $results/5_4_eco.odb
puts "eco: done in [expr { [clock seconds] - $start }] s"
