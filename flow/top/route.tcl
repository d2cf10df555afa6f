source [file join [file dirname [info script]] procs.tcl]
read_db $::env(TOP_BUILD)/7_grt.odb
set_thread_count $::env(TOP_THREADS)
set reports $::env(TOP_BUILD)/reports

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 1 -verbose 1
check_antennas -report_file $reports/route_antennas.rpt

puts "detailed route: [route_markers $reports/route_drc.rpt] markers left"

write_db $::env(TOP_BUILD)/8_route.odb
