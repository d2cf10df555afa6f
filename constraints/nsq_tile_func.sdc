# CLOCK
create_clock -name clk_core -period 888.8 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST MODE
# Shift is off in functional mode, so the scan muxes and the clock-gate test enables are held at their functional value.
set_case_analysis 0 [get_ports scan_en]

# ENVIRONMENT
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports clk_core]
set data_inputs [get_ports {rst_core_n tile_id[*] feed_* coef_*}]
set data_outputs [get_ports {code_*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $data_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {scan_en scan_in[*]}]
set_load 8 $data_outputs
set_load 8 [get_ports {scan_out[*]}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# feed, coefficients, reset and tile index from the top's spine registers
set_input_delay {*}$outside -max 455 $data_inputs
set_input_delay {*}$outside -min 20 $data_inputs

# codes to the top's spine registers
set_output_delay {*}$outside -max 400 $data_outputs
set_output_delay {*}$outside -min -8 $data_outputs

# scan enable and chains, which carry no functional path in this mode
set_input_delay {*}$outside -max 455 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 20 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -8 [get_ports {scan_out[*]}]
