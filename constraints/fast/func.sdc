# 1.1 GHz grade
# These are the 1.0 GHz constraints with the core clock at 909 ps. The crossings and the
# asynchronous inputs are bounded by that period. The port delays stay at their 1.0 GHz values
# in picoseconds, because the neighbouring blocks do not speed up with this one, and the
# register clock, the scan shift clock, the uncertainties and the derates stay as they are.

source /opt/signoff/sdc.tcl

set west_inputs [get_ports {llr_valid llr_data[*] llr_last llr_stream[*] llr_desc[*]}]
set west_outputs [get_ports llr_ready]
set east_inputs [get_ports out_ready]
set east_outputs [get_ports {out_valid out_data[*] out_stream[*] out_last out_error}]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# clocks
create_clock -name clk -period 909 [get_ports clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk cfg_clk}]

# scan enable
if {[info exists ::env(SIGNOFF_MODE)]} {
    # functional sign-off holds the scan enable low; the flow leaves it free so that its repair also covers the shift paths
    set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 $west_outputs
set_load 10 $east_outputs
set_load 5 $register_outputs
set_load 5 $scan_outputs

# west llr port
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 400 $west_inputs
set_input_delay {*}$core -min 0 $west_inputs
set_output_delay {*}$core -max 500 $west_outputs
set_output_delay {*}$core -min 0 $west_outputs

# east output port
set_input_delay {*}$core -max 500 $east_inputs
set_input_delay {*}$core -min 0 $east_inputs
set_output_delay {*}$core -max 500 $east_outputs
set_output_delay {*}$core -min 0 $east_outputs

# north register port
set register [at_mean_arrival cfg_clk]
set_input_delay {*}$register -max 2000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 2250 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# north scan port
set_input_delay {*}$core -max 400 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 400 $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs
if {[info exists ::env(SIGNOFF_MODE)]} {
    # the chains are stitched after global placement, and until then nothing reads scan_in
    set stitched [llength [get_pins -quiet -of_objects [get_nets -quiet {scan_in[*]}]]]
    if {$stitched} {
        # with the scan enable held low the chain inputs reach only unselected scan data pins, and shift mode times them
        set_false_path -from [get_ports {scan_in[*]}]
        # with the scan enable held low the chain outputs carry no functional data, and shift mode times them
        set_false_path -to $scan_outputs
    }
}

# resets
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock cfg_clk [get_ports cfg_rst_n]
# rst_n is asynchronous and enters through a two-flop synchronizer, so its delay is bounded by one core period (909 ps) with no hold check
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to clk
set_false_path -hold -from [get_ports rst_n]
# cfg_rst_n is asynchronous and enters through a two-flop synchronizer, so its delay is bounded by one core period (909 ps) with no hold check
set_max_delay 909 -ignore_clock_latency -from [get_ports cfg_rst_n]
# cfg_rst_n has no hold relation to cfg_clk
set_false_path -hold -from [get_ports cfg_rst_n]

# register block crossings
# configuration and status cross from clk to cfg_clk through synchronizers and held data, bounded by one core period (909 ps)
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# the asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
# requests and held configuration cross from cfg_clk to clk through synchronizers, bounded by one core period (909 ps)
set_max_delay 909 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# the asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the register files have a typical view only, so they carry twice the derate of the cells
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]
