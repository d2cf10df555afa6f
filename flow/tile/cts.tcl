source $::env(FLOW_COMMON)/libraries.tcl
read_db $::env(TILE_DIR)/5_placed.odb
source $::env(FLOW_COMMON)/constraints.tcl
source $::env(FLOW_COMMON)/rc.tcl
set_dont_use $::env(DONT_USE_REPAIR)
set reports $::env(TILE_DIR)/reports
file mkdir $reports

# CLOCK TREE
# LVT buffers only, so that SLVT stays on the engine loop. -balance_levels gives the branches behind the root gate
# and the slot gates the same depth as the ungated port registers, which keeps one insertion delay at the ports.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels -repair_clock_nets
set_placement_padding -global -left 1 -right 1
detailed_placement
source $::env(FLOW_COMMON)/scan_reorder.tcl

# PORT BUDGETS AFTER THE TREE
# The budgets count from the mean arrival at the registers, so the SDC is read again once the tree is in.
set ::clock_tree_built 1
source $::env(FLOW_COMMON)/constraints.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1 > $reports/cts_latency.rpt

# TIMING REPAIR
# Hold is repaired a second time with scan_en free, so that the shift paths (chain flop to chain flop, and the
# enable to every SE pin) get their buffers here and not at the top. The functional SDC gives scan_en a budget of
# the core clock, which its 2,000-pin tree cannot meet, so that pass may break setup on the enable: shift runs at
# 10 ns, and the functional mode holds scan_en at 0.
repair_timing -setup -repair_tns 100 -skip_vt_swap -skip_crit_vt_swap
repair_timing -hold -hold_margin 6
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 6 -allow_setup_violations
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner ss -group_path_count 30 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/cts_setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -digits 1 > $reports/cts_hold_ff.rpt
report_design_area

write_db $::env(TILE_DIR)/5_1_cts.odb
