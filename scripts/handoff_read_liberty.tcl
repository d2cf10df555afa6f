read_liberty $::env(READ_LIB)
set failed 0
set cell [get_lib_cells -quiet $::env(READ_LIBRARY)/$::env(READ_TOP)]
if {$cell eq ""} {
  puts "FAIL  $::env(READ_LIB) has no cell $::env(READ_LIBRARY)/$::env(READ_TOP)"
  exit 1
}

# PORTS
# The bit ports of the view against the netlist's ports, names and directions, with the clocks marked as such.
# write_timing_model gives the supply pins as plain inputs without load, and those are set apart.
set view {}
set clocks {}
set supplies {}
foreach port [get_lib_pins -of_objects $cell] {
  if {[$port is_bus] || [$port is_pwr_gnd]} {
    continue
  }
  if {[get_full_name $port] in $::env(READ_SUPPLIES)} {
    lappend supplies [get_full_name $port]
    continue
  }
  lappend view "[get_full_name $port] [get_property $port direction]"
  if {[get_property $port is_clock]} {
    lappend clocks [get_full_name $port]
  }
}
set file [open $::env(READ_PORTS)]
set netlist [lsort [split [string trim [read $file]] "\n"]]
close $file
set view [lsort $view]
set missing {}
foreach port $netlist {
  if {$port ni $view} {
    lappend missing $port
  }
}
set extra {}
foreach port $view {
  if {$port ni $netlist} {
    lappend extra $port
  }
}
if {[llength $missing] || [llength $extra]} {
  puts "FAIL  ports differ from the netlist: missing {[lrange $missing 0 9]}, extra {[lrange $extra 0 9]}"
  incr failed
} else {
  puts "ok    [llength $view] ports, equal to the netlist's in name and direction"
}
if {[lsort $supplies] ne [lsort $::env(READ_SUPPLIES)]} {
  puts "FAIL  supply pins {$supplies}, expected {$::env(READ_SUPPLIES)}"
  incr failed
}
if {[lsort $clocks] ne [lsort $::env(READ_CLOCKS)]} {
  puts "FAIL  clock pins {$clocks}, expected {$::env(READ_CLOCKS)}"
  incr failed
} else {
  puts "ok    clock pins $clocks"
}

if {$failed} {
  puts "read-back of $::env(READ_LIB) FAIL"
  exit 1
}
puts "read-back of $::env(READ_LIB) PASS"
