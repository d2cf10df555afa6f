source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] timing_procs.tcl]
source [file join [file dirname [info script]] procs.tcl]
read_db $::env(TOP_BUILD)/8_route.odb
set ::clock_tree_built 1
source $::env(FLOW_COMMON)/rc.tcl
set_dont_use $::env(DONT_USE_REPAIR)
set_thread_count $::env(TOP_THREADS)
set block [ord::get_db_block]
set reports $::env(TOP_BUILD)/reports
set start [clock seconds]

# LAYERS
set layers $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock $layers
set_global_routing_layer_adjustment $layers $::env(TOP_LAYER_ADJUSTMENT)
foreach layer $::env(TOP_BUS_LAYERS) {
  set_global_routing_layer_adjustment $layer $::env(TOP_BUS_LAYER_ADJUSTMENT)
}

# EXTRACTED PARASITICS
# The extraction stage wrote them in a session of its own, since extraction drops the router's patches from the
# wires in memory. Nets that the ECO adds or changes have no wire until they are routed. On rebuild-4's routed top
# (top-eco-8), repair_design on these parasitics took the 133 slew misses to 14, counted before the new nets were
# routed; the 14 are INVx2 drivers of long M6 feed nets in u_feed.
set spef $::env(TOP_BUILD)/8_route.spef
read_spef -corner ss $spef
read_spef -corner ff $spef
constraints_on_parasitics
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $reports/eco_setup_before.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -digits 1 > $reports/eco_hold_before.rpt

# The scan enable is held in both modes, and repair passes over a held net, but signoff reads its slew.
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical_before.rpt
puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses before"
set_case_analysis 0 [get_ports scan_en]

# Cells that exist now are locked, so that legalization moves only the cells that the ECO adds or resizes.
set before [placement_state]
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# SLEW AND CAPACITANCE
# The slew step names its split buffers slew_split_N, and global route has made some already, so the count goes on
# from the highest of them: rebuild-8's ECO stopped when its first split took the name of one of global route's.
set ::slew_splits 0
foreach inst [$block getInsts] {
  if {[regexp {^slew_split_([0-9]+)$} [$inst getName] -> number] && $number > $::slew_splits} {
    set ::slew_splits $number
  }
}
puts "eco: split buffers are numbered from [expr {$::slew_splits + 1}]"
unset_case_analysis [get_ports scan_en]
repair_design
upsize_slew_drivers $::env(TOP_ECO_SLEW_MARGIN_PCT) $reports/eco_slew_drivers.rpt
set_case_analysis 0 [get_ports scan_en]

# THRESHOLD SWAPS
# Hold first, to a target above zero, then setup to its margin, each swap undone if it takes the other check
# under its margin. Two rounds, since a setup swap can take hold on another path through the same cell.
for {set round 1} {$round <= 2} {incr round} {
  puts "eco: round $round"
  vt_swap hold $::env(TOP_ECO_HOLD_TARGET_PS) $::env(TOP_ECO_SETUP_MARGIN_PS) $::env(TOP_SLVT_CAP)
  vt_swap setup $::env(TOP_ECO_SETUP_MARGIN_PS) $::env(TOP_ECO_HOLD_TARGET_PS) $::env(TOP_SLVT_CAP)
}

# HOLD DELAY CELLS
# Once in the functional mode and once with the scan enable free, which adds the shift mode's paths.
unset_dont_use [get_lib_cells */HB*]
insert_hold_cells $::env(TOP_ECO_HOLD_TARGET_PS) $::env(TOP_ECO_SETUP_MARGIN_PS) eco_hold
unset_case_analysis [get_ports scan_en]
insert_hold_cells $::env(TOP_ECO_HOLD_TARGET_PS) $::env(TOP_ECO_SETUP_MARGIN_PS) eco_hold
set_case_analysis 0 [get_ports scan_en]
set_dont_use $::env(DONT_USE_REPAIR)

# LEGALIZATION
# Resized cells keep the lock of their old size, so they are freed first.
foreach inst $locked {
  if {[cell_state $inst] ne [dict get $before [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
# Threshold swaps keep footprint and pins, so a top with no other change keeps its wires. Otherwise every signal
# wire goes, and the router starts again from the global route, which the incremental session has updated for the
# changed nets. The router walks the whole die in its first iterations even for a few changed nets, at the pace of a
# new route: an incremental route of 233 nets (top-eco-7) and of 86 nets with the other nets held as special wires
# (top-eco-8) ran as long, and the second stopped on DRT-1231, pins of untouched nets without access points.
set nets [changed_nets $before]
puts "eco: [llength $nets] nets on new, resized or moved cells"
if {[llength $nets]} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
if {[llength $nets]} {
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
  puts "eco: detailed route left [route_markers $reports/eco_drc.rpt] markers"
  check_antennas -report_file $reports/eco_antennas.rpt
} else {
  puts "eco: no cell changed but for threshold swaps; the wires stay"
}
global_connect

# The database goes out before extraction, which drops the router's patches.
write_db $::env(TOP_BUILD)/9_eco.odb
puts "eco: database written after [expr {[clock seconds] - $start}] s"

# REPORTS
set spef $::env(TOP_BUILD)/9_eco.spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef -corner ss $spef
read_spef -corner ff $spef
constraints_on_parasitics
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $reports/eco_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -digits 1 > $reports/eco_hold.rpt
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt
puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses after"
report_worst_slack -min -digits 1
