source $::env(FLOW_COMMON)/libraries.tcl
read_db $::env(TILE_DIR)/5_1_cts.odb
set ::clock_tree_built 1
source $::env(FLOW_COMMON)/constraints.tcl
source $::env(FLOW_COMMON)/rc.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_REPAIR)
set reports $::env(TILE_DIR)/reports

# GLOBAL ROUTE
# Signals route M2 to M6. M1 carries the rails and the cell pins only.
set_routing_layers -signal M2-M6 -clock M2-M6
set_global_routing_layer_adjustment M2-M6 0.25
pin_access
global_route -congestion_report_file $reports/congestion.rpt -verbose

# REPAIR ON ROUTE PARASITICS
estimate_parasitics -global_routing
repair_design
repair_timing -setup -repair_tns 100 -skip_vt_swap -skip_crit_vt_swap
repair_timing -hold -hold_margin 6
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 6 -allow_setup_violations
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner ss -group_path_count 30 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/grt_setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -digits 1 > $reports/grt_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.rpt

write_db $::env(TILE_DIR)/5_2_grt.odb
