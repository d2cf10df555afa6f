set_thread_count $::env(READ_THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lef $::env(READ_LEFS) {
  read_lef $lef
}
foreach lib $::env(READ_LIBS) {
  read_liberty $lib
}
read_verilog $::env(READ_NETLIST)
link_design $::env(READ_TOP)
set failed 0

# PARASITICS
# Every name in the SPEF must be found, and every driver with a load must be annotated. Drivers without loads
# (the tree's dummy loads, unused port bits) have no wire to annotate.
sta::redirect_string_begin
set status [catch {read_spef $::env(READ_SPEF)} error]
set messages [sta::redirect_string_end]
if {$status} {
  puts "FAIL  $::env(READ_SPEF) cannot be read: $error"
  puts [join [lrange [split $messages "\n"] 0 9] "\n"]
  puts "read-back of $::env(READ_SPEF) FAIL"
  exit 1
}
set lost [regexp -all -line {not found} $messages]
if {$lost} {
  puts "FAIL  $::env(READ_SPEF): $lost names not found"
  puts [join [lrange [split $messages "\n"] 0 9] "\n"]
  incr failed
} else {
  puts "ok    $::env(READ_SPEF) read, every name found"
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
  puts "FAIL  report_parasitic_annotation gave no counts"
  puts $report
  exit 1
}
set loaded {}
set unloaded 0
foreach line [split $report "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  # A port's net carries the port's name, and an unconnected output gives the NULL net.
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    lappend loaded "$name (unknown)"
    continue
  }
  set loads 0
  if {$net ne "" && $net ne "NULL"} {
    foreach other [get_pins -quiet -of_objects $net] {
      if {[get_property $other direction] eq "input"} {
        incr loads
      }
    }
    foreach other [get_ports -quiet -of_objects $net] {
      if {[get_property $other direction] eq "output"} {
        incr loads
      }
    }
  }
  if {$loads} {
    lappend loaded $name
  } else {
    incr unloaded
  }
}
if {[llength $loaded] || $partial} {
  puts "FAIL  [llength $loaded] loaded drivers without parasitics, $partial partially annotated: [lrange $loaded 0 9]"
  incr failed
} else {
  puts "ok    every loaded net annotated ($unannotated drivers without parasitics, $unloaded of them without loads)"
}
if {$unloaded + [llength $loaded] != $unannotated} {
  puts "FAIL  $unannotated unannotated drivers reported, [expr {$unloaded + [llength $loaded]}] listed"
  incr failed
}

# CONSTRAINTS
# The mode's own SDC, on the built tree, with the SPEF read again for the port loads that it sets.
set ::clock_tree_built 1
sta::redirect_string_begin
set status [catch {read_sdc $::env(READ_SDC)} error]
set messages [sta::redirect_string_end]
if {$status} {
  puts "FAIL  $::env(READ_SDC) cannot be read: $error"
  puts "read-back of $::env(READ_SPEF) FAIL"
  exit 1
}
set_propagated_clock [all_clocks]
read_spef $::env(READ_SPEF)
if {[regexp -nocase -line {^.*(warning|error).*$} $messages line]} {
  puts "FAIL  $::env(READ_SDC): $line"
  incr failed
} else {
  puts "ok    $::env(READ_SDC) read without a warning"
}
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_full_name $clock]
}
set clocks [lsort $clocks]
if {$clocks ne [lsort $::env(READ_CLOCKS)]} {
  puts "FAIL  clocks {$clocks}, expected {$::env(READ_CLOCKS)}"
  incr failed
} else {
  puts "ok    clocks $clocks"
}
puts "setup [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"

if {$failed} {
  puts "read-back of $::env(READ_SPEF) FAIL"
  exit 1
}
puts "read-back of $::env(READ_SPEF) PASS"
