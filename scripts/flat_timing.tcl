set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
file mkdir $out
set sdc_file [open $::env(FLAT_SDC)]
set sdc_text [read $sdc_file]
close $sdc_file
set reference_clocks [lsort -unique [lmap {call clock} [regexp -all -inline {\[at_mean_arrival (\S+)\]} $sdc_text] {
  set clock
}]]

# TEST ENABLES OF THE CLOCK GATES
# OpenSTA passes no edge through an ICG whose SE is held at 1, so in shift mode every gated register would be left
# unclocked, both in the mean that sets the reference and in the paths. Their SE pins are set to 0 instead. The
# clock then passes with its enable unknown, as the gate passes it with SE at 1, and the tree is the same.
proc open_test_gates {} {
  if {$::mode ne "shift"} {
    return
  }
  set pins {}
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    lappend pins [get_pins [get_full_name $gate]/SE]
  }
  if {$pins eq {}} {
    error "no clock gate found for the shift mode's test enables"
  }
  set_case_analysis 0 $pins
  puts "shift mode: SE at 0 on [llength $pins] clock gates"
}

# TOP REFERENCE
# The port budgets count from the top's own registers, which the flow, signoff and the top's Liberty and SDC take
# from the top's database with the tiles and SRAMs as macros. This session, in openroad, finds those reference
# registers for the flat session below, which would otherwise take the mean over the tiles' flops too.
if {[info exists ::env(FLAT_STEP)] && $::env(FLAT_STEP) eq "reference"} {
  foreach lib [concat $::env(LIBS_LVT_$corner) $::env(LIBS_SLVT_$corner) $::env(MACRO_LIBS) $::env(FLAT_TILE_LIB_$corner)] {
    read_liberty $lib
  }
  read_db $::env(FLAT_TOP_DB)
  read_spef $::env(FLAT_TOP_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(FLAT_SDC)
  open_test_gates
  set reference [open $out/reference.tcl w]
  foreach clock $reference_clocks {
    set words [at_mean_arrival $clock]
    if {[llength $words] != 4} {
      error "$clock has no reference register in the top alone"
    }
    puts $reference [list set reference_pin($clock) [get_full_name [lindex $words end]]]
    puts $reference [list set reference_mean($clock) [format %.1f [mean_clock_arrival $clock]]]
  }
  close $reference
  exit 0
}

if {$::env(FLAT_CLOCKS) eq "propagated"} {
  file delete $out/reference.tcl
  set ::env(FLAT_STEP) reference
  exec timeout 1200 openroad -no_init -no_splash -threads [sta::thread_count] -exit [info script] \
    >& $out/reference.log
  unset ::env(FLAT_STEP)
  source $out/reference.tcl
}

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

# CONSTRAINTS
# With the tree built, each at_mean_arrival of the SDC is replaced by the top's reference register found above, and
# the copy is read instead.
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
  set flat_sdc $out/[file tail $::env(FLAT_SDC)]
  set flat_text $sdc_text
  foreach clock $reference_clocks {
    if {[llength [get_pins -quiet $reference_pin($clock)]] != 1} {
      error "reference register pin $reference_pin($clock) of $clock is not in the flat design"
    }
    set words "\[list -clock $clock -reference_pin \[get_pins {$reference_pin($clock)}\]\]"
    set flat_text [string map [list "\[at_mean_arrival $clock\]" $words] $flat_text]
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival} $flat_text]} {
    error "$::env(FLAT_SDC) takes a mean clock arrival that was left unreplaced"
  }
  set file [open $flat_sdc w]
  puts -nonewline $file $flat_text
  close $file
  read_sdc $flat_sdc
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(FLAT_SDC)
}
open_test_gates

# PARASITICS
# The tile's SPEF is read once for each copy, under that copy's instance name. A net that crosses a tile's edge
# gets its top part from the top's file and its tile part from the tile's, so the tiles' files always follow the
# top's: read alone, the top's file leaves the tile part of those nets without parasitics.
# Everything is read once, after the SDC and its set_load. Read a second time with no timing update between, the
# tiles' files gave the tiles' nets their wire capacitance twice (2.6 fF became 4.9 fF at u_tile[2]/code_bus/_268_/Y).
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
}
if {$::env(FLAT_TILE_SPEF) ne ""} {
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
  }
}
report_parasitic_annotation > $out/annotation.rpt
set summary [open $out/summary.txt w]

# REFERENCE REGISTERS
# The mean of the top alone and the flat arrival at its register, both midway between early and late.
foreach clock $reference_clocks {
  if {$::env(FLAT_CLOCKS) eq "propagated"} {
    set pin [get_pins $reference_pin($clock)]
    set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    set line "reference  $mode $corner $clock $reference_pin($clock), mean of the top's registers\
      $reference_mean($clock) ps, [format %.1f $arrival] ps here"
  } else {
    set line "reference  $mode $corner $clock ideal"
  }
  puts $line
  puts $summary $line
}

# WHOLE DESIGN
proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}
set failed 0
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

# Worst path of one group: a line for the summary, and a failure when it misses or no path is timed.
proc judge {check where path} {
  if {$path eq ""} {
    incr ::failed
    return "FAIL  $::mode $::corner $check $where: no path is timed"
  }
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set figure "[format %.1f $slack] ps, $start to $end"
  if {$slack < 0} {
    incr ::failed
    return "FAIL  $::mode $::corner $check $where $figure"
  }
  return "ok    $::mode $::corner $check $where $figure"
}

# ACROSS THE TILE BOUNDARY
set boundary [get_pins -of_objects $tiles]
foreach {check side} {setup max hold min} {
  report_checks -path_delay $side -through $boundary -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $out/${check}_boundary.rpt
  set line [judge $check "across the tile boundary" [lindex [find_timing_paths -sort_by_slack -path_delay $side -through $boundary] 0]]
  puts $line
  puts $summary $line
}

# PORT PATHS
set port_ends [list inputs [list -from [all_inputs -no_clocks]] outputs [list -to [all_outputs]]]
foreach {check side} {setup max hold min} {
  foreach {ports ends} $port_ends {
    report_checks -path_delay $side {*}$ends -group_path_count 20 -endpoint_path_count 1 -digits 1 \
      > $out/${check}_$ports.rpt
    set line [judge $check "at the $ports" [lindex [find_timing_paths -sort_by_slack -path_delay $side {*}$ends] 0]]
    puts $line
    puts $summary $line
  }
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $out/hold.rpt

set verdict [expr {$failed ? "FAIL" : "PASS"}]
puts "flat timing $mode $corner $verdict"
puts $summary "flat timing $mode $corner $verdict"
close $summary
exit [expr {$failed ? 1 : 0}]
