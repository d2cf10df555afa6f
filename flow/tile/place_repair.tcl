source $::env(FLOW_COMMON)/libraries.tcl
read_db $::env(TILE_DIR)/4_global.odb
source $::env(FLOW_COMMON)/constraints.tcl
source $::env(FLOW_COMMON)/setup_check.tcl
source $::env(FLOW_COMMON)/rc.tcl
set_dont_use $::env(DONT_USE_REPAIR)
set reports $::env(TILE_DIR)/reports
file mkdir $reports

# ELECTRICAL REPAIR
# The functional SDC holds scan_en at 0, and the resizer leaves a constant net alone, so the enable is freed while
# the ports and nets are repaired, to give it an input buffer and its 1,500 scan and gate pins a buffer tree.
# Timing is then repaired and reported with it held again.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
buffer_ports
repair_design
set_case_analysis 0 [get_ports scan_en]

# LEGALIZATION
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
# Vt swaps are left out so that SLVT stays on the engine loop that synthesis gave it.
repair_timing -setup -repair_tns 100 -skip_vt_swap -skip_crit_vt_swap
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner ss -group_path_count 30 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -digits 1 > $reports/hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area

write_db $::env(TILE_DIR)/5_placed.odb
write_def $::env(TILE_DIR)/5_placed.def
