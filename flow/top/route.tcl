read_db $::env(TOP_BUILD)/7_grt.odb
set_thread_count $::env(TOP_THREADS)
set reports $::env(TOP_BUILD)/reports

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 1 -verbose 1
check_antennas -report_file $reports/route_antennas.rpt

# The router's own count of the markers that it left.
set markers 0
if {[file exists $reports/route_drc.rpt]} {
  set channel [open $reports/route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "detailed route: $markers markers left"

write_db $::env(TOP_BUILD)/8_route.odb
