# further router calls
# The router can leave a few knots after its last round. A further call starts
# from its own wires, and the last one also from fresh wires of the nets that
# the knots name, along their global routes. The top's route once left two
# shorts at the north end of the channel between lanes 2 and 3, and one call
# from the old wires left one of them.
set block [ord::get_db_block]
for { set call 1 } { $call <= 2 } { incr call } {
  set violations 0
  set knotted {}
  set channel [open $::env(REPORTS_DIR)/5_route_drc.rpt r]
  foreach line [split [read $channel] "\n"] {
    if { [string match "violation type:*" $line] } {
      incr violations
    }
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      lappend knotted $name
    }
  }
  close $channel
  if { $violations == 0 } {
    break
  }

  if { $call == 2 } {
    foreach name [lsort -unique $knotted] {
      set net [$block findNet $name]
      if { $net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
        puts "route: routing $name again from its global route"
      }
    }
  }
  puts "route: $violations router violations left, routing again"
  detailed_route {*}$::all_args
}
