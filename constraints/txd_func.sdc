# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode holds both test controls low.
set_case_analysis 0 [get_ports {test_mode scan_en}]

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

# QUAD REQUEST
set outside [at_mean_arrival clk]
set quad_in_inputs [get_ports {quad_in_valid quad_in_pixel[*]}]
set_input_delay {*}$outside -max 350 $quad_in_inputs
set_input_delay {*}$outside -min 0 $quad_in_inputs
set_output_delay {*}$outside -max 350 [get_ports quad_in_ready]
set_output_delay {*}$outside -min 0 [get_ports quad_in_ready]

# FILTERED QUAD
set_input_delay {*}$outside -max 450 [get_ports quad_out_ready]
set_input_delay {*}$outside -min 0 [get_ports quad_out_ready]
set quad_out_outputs [get_ports {quad_out_valid quad_out_texel[*]}]
set_output_delay {*}$outside -max 450 $quad_out_outputs
set_output_delay {*}$outside -min 0 $quad_out_outputs

# L1 REQUEST AND RETURN
set l1_inputs [get_ports {l1_req_ready l1_ret_valid l1_ret_data[*]}]
set l1_outputs [get_ports {l1_req_valid l1_req_data[*] l1_ret_credit}]
set_input_delay {*}$outside -max 550 $l1_inputs
set_input_delay {*}$outside -min 0 $l1_inputs
set_output_delay {*}$outside -max 550 $l1_outputs
set_output_delay {*}$outside -min 0 $l1_outputs

# THROUGH BUS
set lsu_inputs [get_ports {lsu_in_data[*] lsu_in_ctrl[*]}]
set lsu_outputs [get_ports {lsu_out_data[*] lsu_out_ctrl[*]}]
set_input_delay {*}$outside -max 400 $lsu_inputs
set_input_delay {*}$outside -min 0 $lsu_inputs
set_output_delay {*}$outside -max 400 $lsu_outputs
set_output_delay {*}$outside -min 0 $lsu_outputs

# SCAN PORTS
# The specification budgets the scan ports only in the scan modes. Here scan_en holds the chains still, but the
# last register of each chain still drives scan_out and scan_in still reaches the first one's SI pin, so both get
# 40% of the core clock period, the share that the scan modes give, and no endpoint is left untimed.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 400 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 400 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# REGISTER RING
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 1600 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 1600 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# CORE RESET
# rst_n enters through a two-stage synchronizer in ring_clk, and the core domain takes it from the ring node's view,
# so it is timed as an asynchronous input from the pin. The bound of one core cycle on its path keeps its wire short.
set_input_delay {*}$outside -max 0 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]

# CROSSINGS
# Only the register access handshake and the resets cross between the clocks: each reset from the ring node's view
# into the core domain, and from the core domain back to the node. Held access data must settle within one core
# cycle, well before the two synchronizer stages pass the request that qualifies it.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Read data and the acknowledge follow the same bound in the other direction.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
