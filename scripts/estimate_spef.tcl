foreach library $::env(SPEF_LIBS) {
  read_liberty $library
}
read_db $::env(SPEF_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# wires are estimated from the placement, for timing ahead of routing
estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
