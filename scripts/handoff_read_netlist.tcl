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
set block [ord::get_db_block]
set failed 0

# CELLS
# Linking found a LEF master for every instance. Each master also needs a Liberty cell, except the physical-only
# ones, which only the full netlist may hold.
set counts [dict create]
foreach inst [$block getInsts] {
  dict incr counts [[$inst getMaster] getName]
}
set physical 0
set untimed {}
dict for {name count} $counts {
  if {[get_lib_cells -quiet */$name] ne ""} {
    continue
  }
  set master [[ord::get_db] findMaster $name]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [$master isFiller]} {
    incr physical $count
  } else {
    lappend untimed $name
  }
}
set instances [llength [$block getInsts]]
if {[llength $untimed]} {
  puts "FAIL  masters without a Liberty cell: $untimed"
  incr failed
} elseif {$::env(READ_PHYSICAL) && $physical == 0} {
  puts "FAIL  no tap, fill or decap in the full netlist"
  incr failed
} elseif {!$::env(READ_PHYSICAL) && $physical} {
  puts "FAIL  $physical physical-only instances in the logic netlist"
  incr failed
} else {
  puts "ok    $instances instances of [dict size $counts] masters linked, $physical of them physical only"
}

# DATABASE
# The full netlist holds every instance of the database, whose DEF gives the count, and the supply ports.
if {$::env(READ_PHYSICAL)} {
  if {[$block findBTerm VDD] eq "NULL" || [$block findBTerm VSS] eq "NULL"} {
    puts "FAIL  no supply ports VDD and VSS"
    incr failed
  } else {
    puts "ok    supply ports VDD and VSS"
  }
  set file [open $::env(READ_DEF)]
  set components ""
  while {[gets $file line] >= 0} {
    if {[regexp {^COMPONENTS (\d+) ;} $line -> components]} {
      break
    }
  }
  close $file
  if {$components ne $instances} {
    puts "FAIL  $instances instances, against '$components' components in $::env(READ_DEF)"
    incr failed
  } else {
    puts "ok    instance count equal to the database's"
  }
}

# PORTS
# Written for the LEF and Liberty read-backs.
if {[info exists ::env(READ_PORTS)]} {
  set file [open $::env(READ_PORTS) w]
  foreach bterm [$block getBTerms] {
    puts $file "[$bterm getName] [string tolower [$bterm getIoType]]"
  }
  close $file
  puts "ok    [llength [$block getBTerms]] ports written to $::env(READ_PORTS)"
}

if {$failed} {
  puts "read-back of $::env(READ_NETLIST) FAIL"
  exit 1
}
puts "read-back of $::env(READ_NETLIST) PASS"
