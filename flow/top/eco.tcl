source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] timing_procs.tcl]
source [file join [file dirname [info script]] procs.tcl]
read_db $::env(TOP_BUILD)/$::env(ECO_INPUT).odb
set ::clock_tree_built 1
source $::env(FLOW_COMMON)/constraints.tcl
set_propagated_clock [all_clocks]
source $::env(FLOW_COMMON)/rc.tcl
set_dont_use $::env(DONT_USE_REPAIR)
set_thread_count $::env(TOP_THREADS)
set block [ord::get_db_block]
set reports $::env(TOP_BUILD)/reports
set tag [string range $::env(ECO_OUTPUT) 2 end]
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
set spef $::env(TOP_BUILD)/$::env(ECO_INPUT).spef
read_spef -corner ss $spef
read_spef -corner ff $spef
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $reports/${tag}_setup_before.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -digits 1 > $reports/${tag}_hold_before.rpt

# The scan enable is held in both modes, and repair passes over a held net, but signoff reads its slew.
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${tag}_electrical_before.rpt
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
unset_case_analysis [get_ports scan_en]
repair_design
upsize_slew_drivers $::env(TOP_ECO_SLEW_MARGIN_PCT) $reports/${tag}_slew_drivers.rpt ${tag}_slew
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
insert_hold_cells $::env(TOP_ECO_HOLD_TARGET_PS) $::env(TOP_ECO_SETUP_MARGIN_PS) ${tag}_hold
unset_case_analysis [get_ports scan_en]
insert_hold_cells $::env(TOP_ECO_HOLD_TARGET_PS) $::env(TOP_ECO_SETUP_MARGIN_PS) ${tag}_hold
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
# Threshold swaps keep footprint and pins, so a top with no other change keeps its wires. Otherwise the changed
# nets lose their wires and are routed again among the others, which stay as they are. A new route of every net
# (rebuild-5, rebuild-6) moved other long nets over the slew limit, so it is kept for a failed incremental route.
# The incremental route stops on DRT-1231 where a pin of an untouched net next to a moved cell has no access
# point (top-eco-8, and rebuild-5's routed top in a probe); that net then loses its wire too, and the route starts
# again, up to TOP_ECO_ROUTE_TRIES times.
set nets [changed_nets $before]
puts "eco: [llength $nets] nets on new, resized or moved cells"
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/congestion_${tag}.rpt
if {[llength $nets]} {
  set drc $reports/${tag}_drc.rpt
  set log $::env(TOP_BUILD)/logs/${tag}.log
  set routed 0
  for {set try 1} {$try <= $::env(TOP_ECO_ROUTE_TRIES)} {incr try} {
    if {![catch {detailed_route -output_drc $drc -verbose 1} message]} {
      set routed [expr {[route_markers $drc] == 0}]
      break
    }
    set channel [open $log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
    close $channel
    set freed 0
    foreach {line pin_name} $pins {
      set iterm [$block findITerm $pin_name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
        odb::dbWire_destroy [[$iterm getNet] getWire]
        incr freed
      }
    }
    puts "eco: incremental route $try stopped ([string range $message 0 100]); $freed more nets lose their wires"
    if {!$freed} {
      break
    }
    global_route -start_incremental
    global_route -end_incremental
  }
  if {!$routed} {
    puts "eco: the incremental route failed; every signal net is routed again"
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route -output_drc $drc -verbose 1
  }
  puts "eco: detailed route left [route_markers $drc] markers"
  check_antennas -report_file $reports/${tag}_antennas.rpt
} else {
  puts "eco: no cell changed but for threshold swaps; the wires stay"
}
global_connect

# The database goes out before extraction, which drops the router's patches.
write_db $::env(TOP_BUILD)/$::env(ECO_OUTPUT).odb
puts "eco: database written after [expr {[clock seconds] - $start}] s"

# REPORTS
set spef $::env(TOP_BUILD)/$::env(ECO_OUTPUT).spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef -corner ss $spef
read_spef -corner ff $spef
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $reports/${tag}_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -digits 1 > $reports/${tag}_hold.rpt
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${tag}_electrical.rpt
puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses after"
report_worst_slack -min -digits 1
