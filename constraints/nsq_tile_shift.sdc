# CLOCK
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# ENVIRONMENT
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports clk_core]
set data_inputs [get_ports {rst_core_n tile_id[*] feed_* coef_*}]
set data_outputs [get_ports {code_*}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $data_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $scan_inputs
set_load 8 $data_outputs
set_load 8 $scan_outputs

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# functional ports keep their functional budgets
set_input_delay {*}$outside -max 455 $data_inputs
set_input_delay {*}$outside -min 20 $data_inputs
set_output_delay {*}$outside -max 400 $data_outputs
set_output_delay {*}$outside -min -8 $data_outputs

# scan enable and chains from the top's north pins
set_input_delay {*}$outside -max 4000 $scan_inputs
set_input_delay {*}$outside -min 20 $scan_inputs
set_output_delay {*}$outside -max 4000 $scan_outputs
set_output_delay {*}$outside -min -8 $scan_outputs
