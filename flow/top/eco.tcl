source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] timing_procs.tcl]
read_db $::env(TOP_BUILD)/8_route.odb
set ::clock_tree_built 1
source $::env(FLOW_COMMON)/constraints.tcl
set_propagated_clock [all_clocks]
source $::env(FLOW_COMMON)/rc.tcl
set reports $::env(TOP_BUILD)/reports

# EXTRACTED PARASITICS
# The extraction stage wrote them in a session of its own. Every change below swaps a cell for its twin in the
# other threshold flavour, whose footprint, pins and wires are the same, so the routed nets and their parasitics stand
# and no routing runs here. A router ECO on the whole die took over 30 minutes an iteration, as long as a new route.
set spef $::env(TOP_BUILD)/8_route.spef
read_spef -corner ss $spef
read_spef -corner ff $spef
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $reports/eco_setup_before.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -digits 1 > $reports/eco_hold_before.rpt

# THRESHOLD SWAPS
# Hold first, to a target above zero, then setup to its margin, each swap undone if it takes the other check
# under its margin. Two rounds, since a setup swap can take hold on another path through the same cell.
for {set round 1} {$round <= 2} {incr round} {
  puts "eco: round $round"
  vt_swap hold $::env(TOP_ECO_HOLD_TARGET_PS) $::env(TOP_ECO_SETUP_MARGIN_PS) $::env(TOP_SLVT_CAP)
  vt_swap setup $::env(TOP_ECO_SETUP_MARGIN_PS) $::env(TOP_ECO_HOLD_TARGET_PS) $::env(TOP_SLVT_CAP)
}
check_placement -verbose
write_db $::env(TOP_BUILD)/9_eco.odb

# REPORTS
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $reports/eco_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -digits 1 > $reports/eco_hold.rpt
