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
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]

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
set memories [get_lib_cells */fakeram7_64x256]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

set outside [at_mean_arrival clk]

# scan
set_input_delay {*}$outside -max $scan_delay [get_ports scan_in]
set_input_delay {*}$outside -min $port_min_delay [get_ports scan_in]
set_output_delay {*}$outside -max $scan_delay [get_ports scan_out]
set_output_delay {*}$outside -min $port_min_delay [get_ports scan_out]

# functional ports
set inputs [delete_from_list [all_inputs] [get_ports {clk scan_en scan_in}]]
set_input_delay {*}$outside -max $port_delay $inputs
set_input_delay {*}$outside -min $port_min_delay $inputs
# The merged lane stream changes no earlier than 30 ps after the clock, for the
# reason that the functional constraints give.
set_input_delay {*}$outside -min 30 [get_ports lane_in]
set outputs [delete_from_list [all_outputs] [get_ports scan_out]]
set_output_delay {*}$outside -max $port_delay $outputs
set_output_delay {*}$outside -min $port_min_delay $outputs
