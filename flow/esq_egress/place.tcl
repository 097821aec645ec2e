# port buffers
# Timing repair may take out a port's buffer, which leaves the port on logic
# (lane_in[515] after the repairs of one run), so every buffer on a port net is
# kept from here on.
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK} } {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] getType] == "CORE" && [string match BUF* [[$inst getMaster] getName]] } {
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
puts "port buffers kept: $kept"

source [file join [file dirname [info script]] ../common/place_report.tcl]
