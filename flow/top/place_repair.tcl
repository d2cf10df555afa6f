source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(TOP_BUILD)/4_global.odb
source $::env(FLOW_COMMON)/constraints.tcl
source $::env(FLOW_COMMON)/setup_check.tcl
source $::env(FLOW_COMMON)/rc.tcl
set_dont_use $::env(DONT_USE_REPAIR)
set reports $::env(TOP_BUILD)/reports
file mkdir $reports

# ELECTRICAL REPAIR
# The functional SDC holds scan_en at 0, and the resizer leaves a constant net alone, so the enable is freed while
# the ports and nets are repaired, to give its 7,000 scan and gate pins a buffer tree. Timing is then repaired and
# reported with it held again.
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
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
source $::env(FLOW_COMMON)/supply_check.tcl

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner ss -group_path_count 40 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -digits 1 > $reports/hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area

write_db $::env(TOP_BUILD)/5_place.odb
write_def $::env(TOP_BUILD)/5_place.def
