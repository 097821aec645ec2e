source /opt/signoff/sdc.tcl

set clock_period 741
set setup_uncertainty 22
set hold_uncertainty 8
set lane_input 630
set lane_input_min 30
set scan_share 0.5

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

# Port delays are the figures of the Constraint figures section of Partition
# port budgets, rounded outward from the routed top's budgets.

# resets and advance
set_input_delay {*}$outside -max 340 [get_ports rst]
set_input_delay {*}$outside -min 80 [get_ports rst]
set_input_delay {*}$outside -max 330 [get_ports advance]
set_input_delay {*}$outside -min 30 [get_ports advance]
set_output_delay {*}$outside -max 370 [get_ports adv_req]
set_output_delay {*}$outside -min 0 [get_ports adv_req]

# configuration bus, templates and events
set_input_delay {*}$outside -max 500 [get_ports cfg_in]
set_input_delay {*}$outside -min 100 [get_ports cfg_in]
set_input_delay {*}$outside -max 450 [get_ports template_access]
set_input_delay {*}$outside -min 100 [get_ports template_access]
set_output_delay {*}$outside -max 480 [get_ports cfg_rdata]
set_output_delay {*}$outside -min 120 [get_ports cfg_rdata]
set_output_delay {*}$outside -max 400 [get_ports ev_out]
set_output_delay {*}$outside -min 130 [get_ports ev_out]

# merged lane stream, which goes straight into the input register
set_input_delay {*}$outside -max $lane_input [get_ports lane_in]
# The stream leaves a lane's output register beside the lane's pins and passes
# the top's two rows of OR gates, so it changes no earlier than 30 ps after the
# clock even at the fast corner (the lane's view gives 161 ps from its clock
# pin, of which its tree takes under 135 ps). With a minimum of 0 ps the input
# register's skew left no delay that met both setup and hold on every bit.
set_input_delay {*}$outside -min $lane_input_min [get_ports lane_in]

# egress port
set_output_delay {*}$outside -max 410 [get_ports {out_valid out_data}]
set_output_delay {*}$outside -min 20 [get_ports out_valid]
set_output_delay {*}$outside -min 10 [get_ports out_data]
set_output_delay {*}$outside -max 390 [get_ports out_sop]
set_output_delay {*}$outside -min 10 [get_ports out_sop]
set_output_delay {*}$outside -max 400 [get_ports out_desc]
set_output_delay {*}$outside -min 10 [get_ports out_desc]
set_input_delay {*}$outside -max 420 [get_ports out_ready]
set_input_delay {*}$outside -min -30 [get_ports out_ready]

# scan
set_input_delay {*}$outside -max $scan_delay [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max 480 [get_ports scan_in]
set_input_delay {*}$outside -min 80 [get_ports scan_in]
set_output_delay {*}$outside -max 440 [get_ports scan_out]
set_output_delay {*}$outside -min 20 [get_ports scan_out]
