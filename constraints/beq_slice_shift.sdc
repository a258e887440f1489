# beq_slice scan shift mode (ps, fF)

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk cfg_clk}]

# Test controls on
# Shift mode holds test mode on, so the reset ports reach the logic directly and the weight banks stay disabled.
set_case_analysis 1 [get_ports test_mode]
# Shift mode holds scan_en on: every scan flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Core side ports
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set core_inputs [concat [get_ports {core_rst_n beam_valid beam_start beam_tag[*] beam_data[*] scan_en test_mode}] $core_scan_in]
set core_outputs [concat [get_ports {est_valid est_user[*] est_tag[*] est_data[*]}] $core_scan_out]
set_input_delay {*}$core_outside -min 0 $core_inputs
set_input_delay {*}$core_outside -max 2000 $core_inputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_output_delay {*}$core_outside -max 2000 $core_outputs

# Config side ports
set cfg_inputs [get_ports {cfg_rst_n cfg_in_valid cfg_in_data[*] cfg_rsp_ready scan_in[8]}]
set cfg_outputs [get_ports {cfg_in_ready cfg_rsp_valid cfg_rsp_data[*] scan_out[8]}]
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_input_delay {*}$cfg_outside -max 2000 $cfg_inputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs
set_output_delay {*}$cfg_outside -max 2000 $cfg_outputs

# Config crossing
# The only paths between the two clocks are those of the two config FIFOs, and the clock ports stay independent in
# shift. As in the functional mode, we bound the Gray pointers and FIFO words to one functional core period.
set_max_delay 943 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# Same reason: the two clocks are asynchronous, so the crossing has no hold relation.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# The same for the pointers and words that cross from the core side.
set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# Same reason: the two clocks are asynchronous, so the crossing has no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# Reset ports
# The tester holds both resets released while it shifts, so they are constant in this mode. With test_mode on they
# would otherwise reach the logic of both domains directly, with hold and removal checks that no shift can exercise.
set_case_analysis 1 [get_ports {core_rst_n cfg_rst_n}]
