source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(TOP_BUILD)/9_swap.odb
set block [ord::get_db_block]
set reports $::env(TOP_BUILD)/reports

# FILL
# Fillers only, in both flavours. Decap cells placed after routing can break the spacing to routed wires.
filler_placement $::env(TOP_FILL_CELLS)
global_connect
check_placement -verbose
source $::env(FLOW_COMMON)/supply_check.tcl

# HAND-OFF FILES
# The database and DEF go out before extraction, which drops the router's patches.
write_db $::env(TOP_BUILD)/6_final.odb
write_def $::env(TOP_BUILD)/6_final.def
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [$master isFiller]} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(TOP_BUILD)/6_final.v

# PARASITICS
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(TOP_BUILD)/6_final.spef

# TIMING
# Each corner reads the extracted file itself, so that hold at FF sees the same parasitics as setup at SS.
# The SDC follows the parasitics, so that its mean clock arrival is taken on the extraction.
set ::clock_tree_built 1
read_spef -corner ss $::env(TOP_BUILD)/6_final.spef
read_spef -corner ff $::env(TOP_BUILD)/6_final.spef
source $::env(FLOW_COMMON)/constraints.tcl
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $reports/final_setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -digits 1 > $reports/final_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_design_area
