source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] timing_procs.tcl]
read_db $::env(TOP_BUILD)/6_cts.odb
set ::clock_tree_built 1
source $::env(FLOW_COMMON)/constraints.tcl
set_propagated_clock [all_clocks]
derate_tiles_early
source $::env(FLOW_COMMON)/rc.tcl
set_dont_use $::env(DONT_USE_REPAIR)
set block [ord::get_db_block]
set reports $::env(TOP_BUILD)/reports

# KEEP-OUT
# The floorplan obstructs M1 to M7 over the PLL keep-out. The router never uses M8 and M9, so those obstructions
# are all that keeps signal wires off it, and a database without them must not be routed.
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] == [[$block getDieArea] xMax] && [$box yMin] == 0} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $blocked} {
    error "the keep-out has no routing obstruction on $layer"
  }
}

# LAYERS
# The top routes M2 to M7 and crosses the tiles on M7 alone, which runs north to south. Every east to west bus
# therefore takes the spine, where M4 and M6 carry only bus wires and keep most of their tracks.
set layers $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock $layers
set_global_routing_layer_adjustment $layers $::env(TOP_LAYER_ADJUSTMENT)
foreach layer $::env(TOP_BUS_LAYERS) {
  set_global_routing_layer_adjustment $layer $::env(TOP_BUS_LAYER_ADJUSTMENT)
}

# GLOBAL ROUTE
pin_access
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion_grt.rpt -verbose

# TIMING REPAIR
# Setup and electrical repair on global-route parasitics, then the moved and added cells go back into legal sites
# and their nets are rerouted.
estimate_parasitics -global_routing
constraints_on_parasitics
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
# The slew step and the long-net splits add buffers by database edits, at unlegalized points. They are placed and
# routed before setup repair, which otherwise updates its parasitics through them: a probe on rebuild-7's tree
# database with the splits ahead of repair_timing stopped it with a segmentation fault in the router's pin access.
set_placement_padding -global -left 1 -right 1
repair_design
global_route -start_incremental
upsize_slew_drivers $::env(TOP_SLEW_MARGIN_PCT) $reports/grt_slew_drivers.rpt
split_fixed_driver_nets $::env(TOP_FIXED_DRIVER_SPLIT_UM) $reports/grt_long_nets.rpt
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental

# HOLD REPAIR
# Hold is repaired on the parasitics of the rerouted setup repair. Repaired on the estimates from before that
# reroute, it read -22.1 ps at FF once the nets were rerouted (rebuild-2), and a second pass took it to +13.5 ps.
estimate_parasitics -global_routing
unset_dont_use [get_lib_cells */HB*]
global_route -start_incremental
repair_timing -hold -hold_margin $::env(TOP_GRT_HOLD_MARGIN_PS) -max_buffer_percent 60
shrink_hold_cells $::env(TOP_GRT_SETUP_MARGIN_PS) $::env(TOP_HOLD_MARGIN_PS)
set_dont_use $::env(DONT_USE_REPAIR)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_grt_repair.rpt
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $reports/grt_setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -digits 1 > $reports/grt_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.rpt
report_design_area

write_db $::env(TOP_BUILD)/7_grt.odb
