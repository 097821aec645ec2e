# usage: tclsh scripts/route_check.tcl LEVEL DRC_REPORT FINAL_REPORT
# fails on a router violation, negative setup or hold slack, or a report
# that lacks one of its figures

lassign $argv level drc_report final_report

proc read_file { path } {
  if { ![file readable $path] } {
    puts "ROUTE CHECK FAIL $::level: cannot read $path"
    exit 1
  }
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

set failed 0

proc result { ok item text } {
  puts [format "%-6s %-14s %s" [expr { $ok ? "PASS" : "FAIL" }] $item $text]
  if { !$ok } {
    set ::failed 1
  }
}

# router violations by type
set counts [dict create]
foreach line [split [read_file $drc_report] "\n"] {
  if { [regexp {^violation type: (.+)$} $line -> type] } {
    dict incr counts [string trim $type]
  }
}
set violations 0
set kinds {}
dict for { type count } $counts {
  incr violations $count
  lappend kinds "$type $count"
}
result [expr { $violations == 0 }] violations [expr { $violations == 0 ? "none" : "$violations: [join $kinds {, }]" }]

# slack from the final report, in ps
set text [read_file $final_report]
foreach { key pattern } {
  tns {\ntns max (-?[0-9.]+)}
  wns {\nwns max (-?[0-9.]+)}
  worst {\nworst slack max (-?[0-9.]+)}
} {
  if { ![regexp $pattern $text -> value] } {
    puts "ROUTE CHECK FAIL $level: no '$key' figure in $final_report"
    exit 1
  }
  set figure($key) $value
}
set hold_section [regexp -inline {report_checks -path_delay min\n.*?\n=====} $text]
if { ![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $hold_section -> hold] } {
  puts "ROUTE CHECK FAIL $level: no hold path in $final_report"
  exit 1
}
result [expr { $figure(worst) >= 0 }] setup [format "worst %.1f ps, TNS %.1f ns" $figure(worst) [expr { $figure(tns) / 1000.0 }]]
result [expr { $hold >= 0 }] hold [format "worst %.1f ps" $hold]

if { $failed } {
  puts "ROUTE CHECK FAIL $level"
  exit 1
}
puts "ROUTE CHECK PASS $level"
