foreach library $::env(CHECK_LIBS) {
    read_liberty $library
}
foreach netlist $::env(CHECK_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(CHECK_TOP)

# Warnings of read_sdc name the objects that match nothing.
utl::teeStringBegin
read_sdc $::env(CHECK_SDC)
set sdc_messages [utl::teeStringEnd]

utl::teeStringBegin
check_setup -verbose
set setup_messages [utl::teeStringEnd]

# worst paths
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1
report_wns -digits 1
report_tns -digits 1

set faults 0
foreach line [split "$sdc_messages\n$setup_messages" \n] {
    if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
        incr faults
    }
}
if {[string trim $setup_messages] ne ""} {
    incr faults
}
puts "sdc check: $::env(CHECK_SDC): $faults faults"
exit [expr {$faults > 0}]
