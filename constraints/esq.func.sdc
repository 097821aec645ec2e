source /opt/signoff/sdc.tcl

set clock_period 741
set apb_clock_period 10000
set setup_uncertainty 22
set hold_uncertainty 8
set port_input 330
set port_output 300
set apb_input 4000
set apb_output 4000
set scan_share 0.5
set scan_in_share 0.25
set crossing_bound 741
set reset_bound 741
set port_min_delay 0

set scan_delay [expr {$scan_share * $clock_period}]

# clocks
create_clock -name clk -period $clock_period [get_ports clk]
create_clock -name apb_clk -period $apb_clock_period [get_ports apb_clk]
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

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

# The memories sit inside the partitions, so their libraries are loaded only in flat timing.
set memories [get_lib_cells -quiet {*/fakeram_256x128 */fakeregfile_128x64 */fakeram7_64x256}]
if {[llength $memories] > 0} {
    set_timing_derate -early -cell_delay 0.90 $memories
    set_timing_derate -late -cell_delay 1.10 $memories
}

set core [at_mean_arrival clk]
set apb [at_mean_arrival apb_clk]

# ingress
set ingress_inputs [get_ports {in_valid in_sop in_data in_desc}]
set_input_delay {*}$core -max $port_input $ingress_inputs
set_input_delay {*}$core -min $port_min_delay $ingress_inputs
set_output_delay {*}$core -max $port_output [get_ports in_ready]
set_output_delay {*}$core -min $port_min_delay [get_ports in_ready]

# egress
set egress_outputs [get_ports {out_valid out_sop out_data out_desc}]
set_output_delay {*}$core -max $port_output $egress_outputs
set_output_delay {*}$core -min $port_min_delay $egress_outputs
set_input_delay {*}$core -max $port_input [get_ports out_ready]
set_input_delay {*}$core -min $port_min_delay [get_ports out_ready]

# scan
# Here scan_en is 0, so no register takes scan_in. It goes straight into lane 2,
# as the RTL joins the chains, from the mouth of the channel between lanes 2 and
# 3 up to the lane's pins on the spine, and takes a quarter of the core period
# outside the block, where the other scan ports take half.
set_input_delay {*}$core -max $scan_delay [get_ports scan_en]
set_input_delay {*}$core -min $port_min_delay [get_ports scan_en]
set_input_delay {*}$core -max [expr {$scan_in_share * $clock_period}] [get_ports scan_in]
set_input_delay {*}$core -min $port_min_delay [get_ports scan_in]
set_output_delay {*}$core -max $scan_delay [get_ports scan_out]
set_output_delay {*}$core -min $port_min_delay [get_ports scan_out]

# scan entries
# With scan_en at 0 every scan flop's SE is low and no SI pin is sampled, but
# the cells' and the partitions' views' setup checks on SI and scan_in carry no
# SE condition. Setup into them is therefore false in this mode, and the
# equivalence of every level's netlist with its RTL under scan_en = 0 shows that
# no SI value reaches a register. Hold stays timed, and so does the bound of
# the chains' crossings between the two clocks, so each false path runs only
# from the entry's own clock. At the top the partitions are views, whose
# scan_in pins are entries of the core clock, and in flat timing their flops'
# SI pins are. Synthesis comes before the scan flops and reads the partitions
# as black boxes, so it has no entries.
set scan_entries [get_pins -quiet -hierarchical */SI]
if {[llength $scan_entries] > 0} {
    set core_registers [dict create]
    foreach register [all_registers -clock [get_clocks clk] -edge_triggered] {
        dict set core_registers [get_full_name $register] 1
    }
    set core_entries {}
    set apb_entries {}
    foreach pin $scan_entries {
        if {[dict exists $core_registers [get_full_name [get_cells -of_objects $pin]]]} {
            lappend core_entries $pin
        } else {
            lappend apb_entries $pin
        }
    }
    if {[llength [get_lib_cells -quiet {*/esq_lane */esq_egress}]] > 0} {
        set core_entries [concat $core_entries [get_pins {u_lane*/scan_in[*] u_egress/scan_in[*]}]]
    }
    set_false_path -setup -from [get_clocks clk] -to $core_entries
    if {[llength $apb_entries] > 0} {
        set_false_path -setup -from [get_clocks apb_clk] -to $apb_entries
    }
}

# scan exits
# In this mode scan_out follows the last flop of its chain and is not to be
# read, as the interface manual defines it, so its setup is false here. Hold
# stays timed, and shift mode times it in full.
set_false_path -setup -to [get_ports scan_out]

# apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata}]
set_input_delay {*}$apb -max $apb_input $apb_inputs
set_input_delay {*}$apb -min $port_min_delay $apb_inputs
set apb_outputs [get_ports {apb_prdata apb_pready apb_pslverr}]
set_output_delay {*}$apb -max $apb_output $apb_outputs
set_output_delay {*}$apb -min $port_min_delay $apb_outputs

# resets
# Each reset counts from its clock's edge, not from the mean register, so that
# the bound below holds its wire alone. Counted from the mean, the bound also
# took the tree's 530 to 600 ps of latency, and flat timing, whose mean counts
# the lanes' registers, missed it by 6.5 ps on a wire of 114 ps.
set_input_delay -clock [get_clocks clk] 0 [get_ports rst_n]
set_input_delay -clock [get_clocks apb_clk] 0 [get_ports apb_rst_n]
# rst_n is asynchronous and feeds only its two-stage synchronizer, so its wire is bounded rather than timed to a clock.
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n]
# no hold check on the asynchronous rst_n
set_false_path -hold -from [get_ports rst_n]
# apb_rst_n is asynchronous and feeds only its two-stage synchronizer, so its wire is bounded rather than timed to a clock.
# That synchronizer is clocked by apb_clk, so the bound is one APB period.
set_max_delay $apb_clock_period -ignore_clock_latency -from [get_ports apb_rst_n]
# no hold check on the asynchronous apb_rst_n
set_false_path -hold -from [get_ports apb_rst_n]

# apb crossing
# The clocks are asynchronous. A request or acknowledge crosses through a two-stage synchronizer, and the held
# address, data and read data are stable until it arrives, so one core period bounds every crossing path.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
# no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
# The acknowledge and the read data back to the APB side have the same bound.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
# no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
