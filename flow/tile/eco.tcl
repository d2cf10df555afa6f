source $::env(FLOW_COMMON)/libraries.tcl
read_db $::env(TILE_DIR)/5_3_route.odb
set ::clock_tree_built 1
source $::env(FLOW_COMMON)/constraints.tcl
set_propagated_clock [all_clocks]
source $::env(FLOW_COMMON)/rc.tcl
set_dont_use $::env(DONT_USE_REPAIR)
set_routing_layers -signal M2-M6 -clock M2-M6
set reports $::env(TILE_DIR)/reports

# EXTRACTED PARASITICS
# The route shortens short port wires against the global route's estimate: in tile-route-2 a coef_taps path lost
# 20 ps of hold at SS between the two and missed by 8.5 ps in signoff. Hold is repaired here on the extracted wires.
read_spef -corner ss $::env(TILE_DIR)/5_3_route.spef
read_spef -corner ff $::env(TILE_DIR)/5_3_route.spef
report_worst_slack -min -digits 1
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

# HOLD REPAIR
# Both modes, the shift paths with scan_en free, as at the tree and global route stages.
repair_timing -hold -hold_margin $::env(TILE_ECO_HOLD_MARGIN_PS) -allow_setup_violations
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(TILE_ECO_HOLD_MARGIN_PS) -allow_setup_violations
set_case_analysis 0 [get_ports scan_en]
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  }
}
puts "eco: [llength $added] cells added"

# ROUTE AGAIN
# Only the new cells move in legalization. The router then starts from the global route with no wires: in
# tile-eco-1 an incremental route that rerouted only the changed nets kept 154 spacing markers on M1 and M2 for
# three iterations, where the new buffers sit under wires of other nets.
if {[llength $added]} {
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
      $inst setPlacementStatus FIRM
      lappend fixed $inst
    }
  }
  global_route -start_incremental
  detailed_placement
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set_thread_count $::env(NUM_CORES)
  detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
}
check_placement -verbose

write_db $::env(TILE_DIR)/5_4_eco.odb
