source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(TOP_BUILD)/5_place.odb
source $::env(FLOW_COMMON)/constraints.tcl
source $::env(FLOW_COMMON)/rc.tcl
estimate_parasitics -placement
set report $::env(TOP_BUILD)/reports/paths_ss.rpt
file delete $report

# PATH CLASSES
# The worst setup path of each stage of the data flow, at SS.
set classes [list \
  "in_valid to the sequencer" [list -from [get_ports in_valid] -to [get_cells u_sequencer/*]] \
  "in_valid to the input register gates" [list -from [get_ports in_valid] -to [get_pins u_in_stage/*/icg/ENA]] \
  "input registers to the banks" [list -from [get_cells u_in_stage/*] -to [get_cells u_input_bank*/ram]] \
  "SRAM read to the capture" [list -through [get_pins u_input_bank*/ram/rdata_out*]] \
  "capture to rotation" [list -from [get_cells u_feed/capture_word*] -to [get_cells u_feed/g_rotate*]] \
  "rotation to the middle stage" [list -from [get_cells u_feed/g_rotate*] -to [get_cells u_feed/g_transport*]] \
  "transport to the near tiles" [list -to [get_pins {u_tile[0]/feed_data* u_tile[4]/feed_data*}]] \
  "transport to the far tiles" [list -to [get_pins {u_tile[3]/feed_data* u_tile[7]/feed_data*}]] \
  "coefficients to the tiles" [list -to [get_pins u_tile*/coef_*]] \
  "tile codes to the collection" [list -through [get_pins u_tile*/code_*] -to [get_cells u_collect/*]] \
  "collection to the output banks" [list -from [get_cells u_collect/*] -to [get_cells u_output_bank*/ram]] \
  "output read to the output stage" [list -through [get_pins u_output_bank*/ram/rdata_out*]] \
  "output registers to the east pins" [list -to [get_ports {out_valid out_data[*]}]] \
]
foreach {label arguments} $classes {
  set path [lindex [find_timing_paths -path_delay max -sort_by_slack {*}$arguments] 0]
  if {$path eq ""} {
    puts [format "%-40s no path" $label]
    continue
  }
  puts [format "%-40s %8.1f ps  %s -> %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  sta::redirect_file_append_begin $report
  puts "# $label"
  report_checks -path_delay max -corner ss -fields {slew cap fanout} -digits 1 {*}$arguments
  sta::redirect_file_end
}
