read_db $::env(NETLIST_DB)

# a bad case edits the database before the netlist is written
if { [info exists ::env(NETLIST_EDIT)] && $::env(NETLIST_EDIT) != "" } {
  source $::env(NETLIST_EDIT)
}

# taps, fillers and decaps carry no signal, as in the flow's final netlist
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        incr signals
      }
    }
    if { $signals == 0 } {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST_OUT)
