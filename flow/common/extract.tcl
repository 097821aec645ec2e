# extraction of a routed DEF, as sign-off extracts it
set platform $::env(PLATFORM_DIR)
read_lef $::env(TECH_LEF)
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
  read_lef $lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cuts no resistance, so they take the platform's
# per-cut figures, which its RC file gives in kilohms.
set channel [open $platform/setRC.tcl]
set cuts 0
foreach line [split [read $channel] "\n"] {
  if { [regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms] } {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr { $kilohms * 1000.0 }]
    incr cuts
  }
}
close $channel
if { $cuts == 0 } {
  error "extract: no cut resistance in $platform/setRC.tcl"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
