source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(TOP_BUILD)/4_global.odb
source $::env(FLOW_COMMON)/constraints.tcl
source $::env(FLOW_COMMON)/setup_check.tcl
source $::env(FLOW_COMMON)/rc.tcl
set_dont_use $::env(DONT_USE_REPAIR)
set reports $::env(TOP_BUILD)/reports
file mkdir $reports

# ELECTRICAL REPAIR
# buffer_ports leaves out inputs under case analysis, so scan_en gets its buffer by hand.
estimate_parasitics -placement
buffer_ports
insert_buffer -net scan_en -buffer_cell $::env(DRIVER_CELL) -buffer_name scan_en_input -net_name scan_en_buffered
repair_design

# LEGALIZATION
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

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
