set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
file mkdir $out

# LIBRARIES
# Only cells and SRAM. The tile is read as its netlist, so its own timing views stay out.
foreach lib [concat $::env(LIBS_LVT_$corner) $::env(LIBS_SLVT_$corner) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# NETLISTS
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design nsq_top
set tiles [get_cells -filter "ref_name == nsq_tile" *]
if {[llength $tiles] != 8} {
  error "found [llength $tiles] instances of nsq_tile, expected 8"
}

# PARASITICS
# The tile's SPEF is read once for each copy, under that copy's instance name. A net that crosses a tile's edge
# gets its top part from the top's file and its tile part from the tile's, so the tiles' files always follow the
# top's: read alone, the top's file leaves the tile part of those nets without parasitics.
proc read_parasitics {} {
  if {$::env(FLAT_TOP_SPEF) ne ""} {
    read_spef $::env(FLAT_TOP_SPEF)
  }
  if {$::env(FLAT_TILE_SPEF) ne ""} {
    foreach tile $::tiles {
      read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
    }
  }
}
read_parasitics

# CONSTRAINTS
# The SDC picks its port reference register from the propagated tree once clock_tree_built is set. Its set_load
# comes after the parasitics, so the parasitics are read again to time the output ports with that load.
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
  read_parasitics
}
report_parasitic_annotation > $out/annotation.rpt

# WHOLE DESIGN
proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}
set failed 0
set summary [open $out/summary.txt w]
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  if {$worst > 1e20} {
    set line "FAIL  $mode $corner $check: no path is timed"
    incr failed
  } else {
    set state [expr {$worst < 0 ? "FAIL" : "ok  "}]
    set line "$state  $mode $corner $check WNS [ps $worst] ps, TNS [ps $total] ps"
    if {$worst < 0} {
      incr failed
    }
  }
  puts $line
  puts $summary $line
}

# ACROSS THE TILE BOUNDARY
set boundary [get_pins -of_objects $tiles]
foreach {check side} {setup max hold min} {
  report_checks -path_delay $side -through $boundary -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $out/${check}_boundary.rpt
  set path [lindex [find_timing_paths -path_delay $side -through $boundary] 0]
  if {$path eq ""} {
    set line "FAIL  $mode $corner $check across the tile boundary: no path is timed"
    incr failed
  } else {
    set slack [format %.1f [get_property $path slack]]
    set state [expr {$slack < 0 ? "FAIL" : "ok  "}]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set line "$state  $mode $corner $check across the tile boundary $slack ps, $start to $end"
    if {$slack < 0} {
      incr failed
    }
  }
  puts $line
  puts $summary $line
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $out/hold.rpt

set verdict [expr {$failed ? "FAIL" : "PASS"}]
puts "flat timing $mode $corner $verdict"
puts $summary "flat timing $mode $corner $verdict"
close $summary
exit [expr {$failed ? 1 : 0}]
