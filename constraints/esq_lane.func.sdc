source /opt/signoff/sdc.tcl

set clock_period 741
set setup_uncertainty 22
set hold_uncertainty 8
set station_input 400
set station_output 400
set broadcast_input 400
set broadcast_info_input 440
set broadcast_data_input 480
set lane_output 580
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
set memories [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

set outside [at_mean_arrival clk]

# top stations
set station_inputs [get_ports {rst advance lane_id cxb_in cxr_in pqb_in pv_in cfg_in}]
set_input_delay {*}$outside -max $station_input $station_inputs
set_input_delay {*}$outside -min $port_min_delay $station_inputs
set station_outputs [get_ports {cxq_out cxb_out pq_out pvb_out cfg_rdata cp_out ev_out}]
set_output_delay {*}$outside -max $station_output $station_outputs
set_output_delay {*}$outside -min $port_min_delay $station_outputs

# ingress broadcast, by field
# The lane's paths from the valid, kind, lane and beat bits (bc_in[591:586])
# and from the descriptor (bc_in[73:0]) run 45 to 65 ps longer than those from
# the header beat (bc_in[585:74]), which goes straight into the input register,
# so the top takes more of the cycle on the beat.
proc broadcast_ports { msb lsb } {
    set names {}
    for {set bit $lsb} {$bit <= $msb} {incr bit} {
        lappend names "bc_in\[$bit\]"
    }
    return [get_ports $names]
}
set_input_delay {*}$outside -max $broadcast_input [broadcast_ports 591 586]
set_input_delay {*}$outside -max $broadcast_info_input [broadcast_ports 73 0]
set_input_delay {*}$outside -max $broadcast_data_input [broadcast_ports 585 74]
set_input_delay {*}$outside -min $port_min_delay [get_ports bc_in]

# lane output, from the output register at the spine-facing pins, which leaves
# the top about 400 ps for the spine and the two or gates of the merge
set_output_delay {*}$outside -max $lane_output [get_ports lo_out]
set_output_delay {*}$outside -min $port_min_delay [get_ports lo_out]

# scan
set_input_delay {*}$outside -max $scan_delay [get_ports {scan_en scan_in}]
set_input_delay {*}$outside -min $port_min_delay [get_ports {scan_en scan_in}]
set_output_delay {*}$outside -max $scan_delay [get_ports scan_out]
set_output_delay {*}$outside -min $port_min_delay [get_ports scan_out]
