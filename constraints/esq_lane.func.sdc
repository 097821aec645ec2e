source /opt/signoff/sdc.tcl

set clock_period 741
set setup_uncertainty 22
set hold_uncertainty 8
set lane_output 610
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
set memories [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

set outside [at_mean_arrival clk]

# Port delays are the figures of the Constraint figures section of Partition
# port budgets, rounded outward from the routed top's budgets.

# resets and advance
set_input_delay {*}$outside -max 330 [get_ports rst]
set_input_delay {*}$outside -min 20 [get_ports rst]
set_input_delay {*}$outside -max 330 [get_ports advance]
set_input_delay {*}$outside -min 30 [get_ports advance]
set_input_delay {*}$outside -max 330 [get_ports lane_id]
set_input_delay {*}$outside -min 0 [get_ports lane_id]

# crossbar responses
set_input_delay {*}$outside -max 360 [get_ports cxb_in]
set_input_delay {*}$outside -min 40 [get_ports cxb_in]
set_input_delay {*}$outside -max 420 [get_ports cxr_in]
set_input_delay {*}$outside -min 20 [get_ports cxr_in]
set_input_delay {*}$outside -max 430 [get_ports pqb_in]
set_input_delay {*}$outside -min 20 [get_ports pqb_in]
set_input_delay {*}$outside -max 400 [get_ports pv_in]
set_input_delay {*}$outside -min 20 [get_ports pv_in]

# crossbar requests
set_output_delay {*}$outside -max 340 [get_ports cxq_out]
set_output_delay {*}$outside -min -20 [get_ports cxq_out]
set_output_delay {*}$outside -max 470 [get_ports cxb_out]
set_output_delay {*}$outside -min -10 [get_ports cxb_out]
set_output_delay {*}$outside -max 440 [get_ports pq_out]
set_output_delay {*}$outside -min -20 [get_ports pq_out]
set_output_delay {*}$outside -max 340 [get_ports pvb_out]
set_output_delay {*}$outside -min 30 [get_ports pvb_out]

# configuration bus and events
set_input_delay {*}$outside -max 530 [get_ports cfg_in]
set_input_delay {*}$outside -min 50 [get_ports cfg_in]
set_output_delay {*}$outside -max 500 [get_ports cfg_rdata]
set_output_delay {*}$outside -min 80 [get_ports cfg_rdata]
set_output_delay {*}$outside -max 430 [get_ports ev_out]
set_output_delay {*}$outside -min 50 [get_ports ev_out]

# copy report
set_output_delay {*}$outside -max 530 [get_ports cp_out]
set_output_delay {*}$outside -min -10 [get_ports cp_out]

# ingress broadcast
set_input_delay {*}$outside -max 550 [get_ports bc_in]
set_input_delay {*}$outside -min 0 [get_ports bc_in]

# lane output, from the output register at the spine-facing pins
set_output_delay {*}$outside -max $lane_output [get_ports lo_out]
set_output_delay {*}$outside -min 20 [get_ports lo_out]

# scan
set_input_delay {*}$outside -max $scan_delay [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max 580 [get_ports scan_in]
set_input_delay {*}$outside -min 100 [get_ports scan_in]
set_output_delay {*}$outside -max 560 [get_ports scan_out]
set_output_delay {*}$outside -min 100 [get_ports scan_out]
