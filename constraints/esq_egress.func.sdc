source /opt/signoff/sdc.tcl

set clock_period 741
set setup_uncertainty 22
set hold_uncertainty 8
set station_input 400
set station_output 400
set lane_input 540
set lane_input_min 30
set egress_output 320
set ready_input 400
set advance_output 400
set scan_share 0.5
set port_min_delay 0

set scan_delay [expr {$scan_share * $clock_period}]

# clocks
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]

# functional mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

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

# top stations
set station_inputs [get_ports {rst advance cfg_in template_access}]
set_input_delay {*}$outside -max $station_input $station_inputs
set_input_delay {*}$outside -min $port_min_delay $station_inputs
set station_outputs [get_ports {cfg_rdata ev_out}]
set_output_delay {*}$outside -max $station_output $station_outputs
set_output_delay {*}$outside -min $port_min_delay $station_outputs

# merged lane stream, which goes straight into the input register
set_input_delay {*}$outside -max $lane_input [get_ports lane_in]
# The stream leaves a lane's output register beside the lane's pins and passes
# the top's two rows of OR gates, so it changes no earlier than 30 ps after the
# clock even at the fast corner (the lane's view gives 161 ps from its clock
# pin, of which its tree takes under 135 ps). Between 0 and 540 ps the input
# register's skew left no delay that met both setup and hold on every bit.
set_input_delay {*}$outside -min $lane_input_min [get_ports lane_in]

# egress port
set egress_outputs [get_ports {out_valid out_sop out_data out_desc}]
set_output_delay {*}$outside -max $egress_output $egress_outputs
set_output_delay {*}$outside -min $port_min_delay $egress_outputs
set_input_delay {*}$outside -max $ready_input [get_ports out_ready]
set_input_delay {*}$outside -min $port_min_delay [get_ports out_ready]

# advance request
set_output_delay {*}$outside -max $advance_output [get_ports adv_req]
set_output_delay {*}$outside -min $port_min_delay [get_ports adv_req]

# scan
set_input_delay {*}$outside -max $scan_delay [get_ports {scan_en scan_in}]
set_input_delay {*}$outside -min $port_min_delay [get_ports {scan_en scan_in}]
set_output_delay {*}$outside -max $scan_delay [get_ports scan_out]
set_output_delay {*}$outside -min $port_min_delay [get_ports scan_out]
