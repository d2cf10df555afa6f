source $::env(FLOW_COMMON)/libraries.tcl
read_db $::env(TILE_DIR)/5_4_eco.odb
set reports $::env(TILE_DIR)/reports

# FILLER
# Decaps first, then plain fillers. The SLVT set is listed too, since the filler must match the implant of the
# engine loop's SLVT cells beside it.
set fillers {}
foreach vt {L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement -verbose
global_connect
source $::env(FLOW_COMMON)/supply_check.tcl

# DATABASE AND NETLIST
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_db $::env(TILE_DIR)/6_final.odb
write_def $::env(TILE_DIR)/6_final.def
write_verilog -remove_cells $physical_only $::env(TILE_DIR)/6_final.v

# EXTRACTION
# The kit has one set of extraction rules, so the same SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(TILE_DIR)/6_final.spef

# FINAL TIMING
set ::clock_tree_built 1
source $::env(FLOW_COMMON)/constraints.tcl
set_propagated_clock [all_clocks]
read_spef -corner ss $::env(TILE_DIR)/6_final.spef
read_spef -corner ff $::env(TILE_DIR)/6_final.spef
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_clock_skew -digits 1
report_checks -path_delay max -corner ss -group_path_count 30 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/final_setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -digits 1 > $reports/final_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_design_area
