source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(TOP_BUILD)/8_route.odb
set ::clock_tree_built 1
source $::env(FLOW_COMMON)/constraints.tcl
set_propagated_clock [all_clocks]
source $::env(FLOW_COMMON)/rc.tcl
set_dont_use $::env(DONT_USE_REPAIR)
set block [ord::get_db_block]
set reports $::env(TOP_BUILD)/reports

# EXTRACTED PARASITICS
set spef $::env(TOP_BUILD)/8_route.spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef -corner ss $spef
read_spef -corner ff $spef
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $reports/eco_setup_before.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -digits 1 > $reports/eco_hold_before.rpt

if {$setup >= 0 && $hold >= 0} {
  puts "eco: no setup or hold miss on the routed top, database passed on unchanged"
  write_db $::env(TOP_BUILD)/9_eco.odb
  exit
}

# REPAIR
# Cells that exist now are locked, so that legalization moves only the cells that repair adds or resizes.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental
repair_timing -setup -repair_tns 100 -max_passes 4
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 2 -max_buffer_percent 5
set_dont_use $::env(DONT_USE_REPAIR)
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# REROUTE
# The wires of every net that touches a new, resized or moved cell are removed, and those nets are routed again.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
}
puts "eco: [dict size $changed] nets to route again"
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
check_placement -verbose
global_connect

# REPORTS
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef -corner ss $spef
read_spef -corner ff $spef
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

write_db $::env(TOP_BUILD)/9_eco.odb
