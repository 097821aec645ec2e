source /opt/signoff/sdc.tcl

set clock_period 10000
set setup_uncertainty 22
set hold_uncertainty 8
set scan_share 0.5
set port_share 0.3
set port_min_delay 0

set scan_delay [expr {$scan_share * $clock_period}]
set port_delay [expr {$port_share * $clock_period}]

# clocks
# Both clocks come from the tester in shift mode and are timed as one synchronous pair.
create_clock -name clk -period $clock_period [get_ports clk]
create_clock -name apb_clk -period $clock_period [get_ports apb_clk]
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# shift mode holds the scan enable high
set_case_analysis 1 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories sit inside the partitions, so their libraries are loaded only in flat timing.
set memories [get_lib_cells -quiet {*/fakeram_256x128 */fakeregfile_128x64 */fakeram7_64x256}]
if {[llength $memories] > 0} {
    set_timing_derate -early -cell_delay 0.90 $memories
    set_timing_derate -late -cell_delay 1.10 $memories
}

set core [at_mean_arrival clk]
set apb [at_mean_arrival apb_clk]

# scan
set_input_delay {*}$core -max $scan_delay [get_ports scan_in]
set_input_delay {*}$core -min $port_min_delay [get_ports scan_in]
set_output_delay {*}$core -max $scan_delay [get_ports scan_out]
set_output_delay {*}$core -min $port_min_delay [get_ports scan_out]

# apb
set apb_inputs [get_ports {apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata}]
set_input_delay {*}$apb -max $port_delay $apb_inputs
set_input_delay {*}$apb -min $port_min_delay $apb_inputs
set apb_outputs [get_ports {apb_prdata apb_pready apb_pslverr}]
set_output_delay {*}$apb -max $port_delay $apb_outputs
set_output_delay {*}$apb -min $port_min_delay $apb_outputs

# resets
# rst_n and apb_rst_n are asynchronous at the pins and enter only their two-stage
# synchronizers, so their wires are bounded by the shift period rather than
# timed to a clock
set_max_delay $clock_period -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}]
# no hold check on the asynchronous resets
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

# other functional ports
set core_inputs [delete_from_list [all_inputs] [concat [get_ports {clk apb_clk scan_en scan_in}] $apb_inputs]]
set_input_delay {*}$core -max $port_delay $core_inputs
set_input_delay {*}$core -min $port_min_delay $core_inputs
set core_outputs [delete_from_list [all_outputs] [concat [get_ports scan_out] $apb_outputs]]
set_output_delay {*}$core -max $port_delay $core_outputs
set_output_delay {*}$core -min $port_min_delay $core_outputs
