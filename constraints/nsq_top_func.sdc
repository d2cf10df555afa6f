# CLOCKS
create_clock -name clk_core -period 888.8 [get_ports clk_core]
create_clock -name clk_cfg -period 5000 [get_ports clk_cfg]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift is off in this mode. scan_en is also the test enable of every clock gate.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so its own delays and checks get 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]
# Both of its checks are tightened: the early factor applies to hold checks.
set_timing_derate -cell_check -early 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_check -late 1.10 [get_lib_cells */fakeregfile_128x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# MODULATOR AND DAC (clk_core)
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 445 [get_ports {in_valid in_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {in_valid in_data[*]}]
set_output_delay {*}$core_outside -max 315 [get_ports {out_valid out_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {out_valid out_data[*]}]

# REGISTER PORT (clk_cfg)
set cfg_outside [at_mean_arrival clk_cfg]
set_input_delay {*}$cfg_outside -max 2500 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$cfg_outside -max 2500 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {cfg_ack cfg_rdata[*]}]

# SCAN
# Chain 3 holds the clk_cfg flops and every other chain clk_core flops. The chains are idle in this mode, but SI is
# still checked, so each pin gets a third of its chain's clock period, as in shift.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 68} {incr chain} {
  if {$chain != 3} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
  }
}
set_input_delay {*}$core_outside -max 296 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 296 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$cfg_outside -max 1666 [get_ports {scan_in[3]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$cfg_outside -max 1666 [get_ports {scan_out[3]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[3]}]

# RESETS
# Both resets are asynchronous and reach only the clear pins of their synchronizers, so the path is bounded to one
# clk_core period instead of timed against an edge, and removal is not checked.
set_max_delay 888.8 -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]

# CROSSINGS
# clk_core and clk_cfg are asynchronous. Every crossing is a toggle through a two-flop synchronizer or data held
# stable under such a toggle, so each is bounded to one clk_core period, well inside the two synchronizer cycles.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
