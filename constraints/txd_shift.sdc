# CLOCKS
# The tester drives both clocks from one 100 MHz source, so they are timed as related clocks.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Both scan modes hold test_mode high.
set_case_analysis 1 [get_ports test_mode]
# The chains shift, so scan_en is held high.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it carries 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# CORE CLOCK PORTS
# Every port has 40% of the test period outside the block.
set outside [at_mean_arrival clk]
set core_inputs [get_ports {rst_n scan_in[*]}]
lappend core_inputs {*}[get_ports {quad_in_valid quad_in_pixel[*] quad_out_ready}]
lappend core_inputs {*}[get_ports {l1_req_ready l1_ret_valid l1_ret_data[*]}]
lappend core_inputs {*}[get_ports {lsu_in_data[*] lsu_in_ctrl[*]}]
set_input_delay {*}$outside -max 4000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs

set core_outputs [get_ports {scan_out[*]}]
lappend core_outputs {*}[get_ports {quad_in_ready quad_out_valid quad_out_texel[*]}]
lappend core_outputs {*}[get_ports {l1_req_valid l1_req_data[*] l1_ret_credit}]
lappend core_outputs {*}[get_ports {lsu_out_data[*] lsu_out_ctrl[*]}]
set_output_delay {*}$outside -max 4000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# RING CLOCK PORTS
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs
