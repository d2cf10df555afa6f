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
  puts "read-back of $::env(READ_SDC) FAIL"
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
# The mode's hand-off SDC must stand alone: no file sourced, every budget against a named reference.
set channel [open $::env(READ_SDC)]
set text [read $channel]
close $channel
if {[regexp -line {^\s*source\s.*$} $text line] || [regexp -line {^.*(at_mean_arrival|mean_clock_arrival).*$} $text line]} {
  puts "FAIL  $::env(READ_SDC) does not stand alone: [string trim $line]"
  incr failed
} else {
  puts "ok    $::env(READ_SDC) sources no file"
}

# As a chip team's session reads it, with the SPEF read again for the port loads that the SDC sets.
sta::redirect_string_begin
set status [catch {read_sdc $::env(READ_SDC)} error]
set messages [sta::redirect_string_end]
if {$status} {
  puts "FAIL  $::env(READ_SDC) cannot be read: $error"
  puts "read-back of $::env(READ_SDC) FAIL"
  exit 1
}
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
set ideal {}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    lappend ideal [get_full_name $clock]
  }
}
if {$clocks ne [lsort $::env(READ_CLOCKS)]} {
  puts "FAIL  clocks {$clocks}, expected {$::env(READ_CLOCKS)}"
  incr failed
} elseif {[llength $ideal]} {
  puts "FAIL  clocks not propagated: $ideal"
  incr failed
} else {
  puts "ok    clocks $clocks, propagated"
}

# UNCONSTRAINED ENDPOINTS
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
set unconstrained 0
if {[regexp {There are (\d+) unconstrained endpoints} $report -> unconstrained]} {
  set names {}
  foreach line [split $report "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> name] && [llength $names] < 10} {
      lappend names $name
    }
  }
  puts "FAIL  $unconstrained unconstrained endpoints, such as $names"
  incr failed
} elseif {[regexp -nocase {unconstrained} $report]} {
  puts "FAIL  check_setup gave an unparsed report: [string range $report 0 300]"
  incr failed
} else {
  puts "ok    every endpoint is constrained"
}

# SLACK AGAINST THE FINAL DATABASE
# The reference session timed the final database at this corner and mode with the project's SDC.
set reference [dict create]
set channel [open $::env(READ_REFERENCE)]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^(setup|hold|unconstrained) (\S+)$} $line -> key value]} {
    dict set reference $key $value
  }
}
close $channel
foreach key {setup hold unconstrained} {
  if {![dict exists $reference $key]} {
    puts "FAIL  $::env(READ_REFERENCE) has no $key figure"
    puts "read-back of $::env(READ_SDC) FAIL"
    exit 1
  }
}
if {[dict get $reference unconstrained] != 0} {
  puts "FAIL  the reference session had [dict get $reference unconstrained] unconstrained endpoints"
  incr failed
}
set tolerance $::env(READ_TOLERANCE_PS)
foreach {check side} {setup max hold min} {
  set slack [sta::format_time [sta::worst_slack_cmd $side] 2]
  set expected [dict get $reference $check]
  set difference [expr {abs($slack - $expected)}]
  set line [format "%s %.2f ps, final database %.2f ps, %.2f ps apart (at most %.2f)" $check $slack $expected \
    $difference $tolerance]
  if {$difference > $tolerance} {
    puts "FAIL  $line"
    incr failed
  } else {
    puts "ok    $line"
  }
}

if {$failed} {
  puts "read-back of $::env(READ_SDC) FAIL"
  exit 1
}
puts "read-back of $::env(READ_SDC) PASS"
