# GRID
proc snap_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

# INSTANCES
# Instances of a master whose hierarchical name matches a glob, in the order of the index in their name.
proc instances_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [list [instance_index $inst] $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# The first array index in a hierarchical name (u_in_bank[3]/u_macro gives 3).
proc instance_index {inst} {
  if {![regexp {\[(\d+)} [$inst getName] -> index]} {
    error "no index in [$inst getName]"
  }
  return $index
}

proc master_size {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc master_area {inst} {
  lassign [master_size $inst] width height
  return [expr {$width * $height}]
}

# PORTS
proc bus_ports {name low high} {
  set ports {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend ports [get_ports "$name\[$bit\]"]
  }
  return $ports
}

# Ports in the given order, spread evenly over low..high (um) along one die edge, centred on routing tracks.
proc spread_pins {ports side low high} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  if {$side in {left right}} {
    set layer M4
    set size {0.084 0.024}
  } else {
    set layer M5
    set size {0.024 0.084}
  }
  set count [llength $ports]
  set pitch [snap_down [expr {($high - $low) / max($count - 1, 1)}] 0.048]
  if {$pitch < 0.096} {
    error "[llength $ports] pins do not fit on the $side edge between $low and $high um"
  }
  set start [expr {0.012 + [snap_up [expr {($low + $high - $pitch * ($count - 1)) / 2.0}] 0.048]}]
  set die_width [ord::dbu_to_microns [$die xMax]]
  set die_height [ord::dbu_to_microns [$die yMax]]
  set position $start
  foreach port $ports {
    switch $side {
      left { set location [list 0.042 $position] }
      right { set location [list [expr {$die_width - 0.042}] $position] }
      top { set location [list $position [expr {$die_height - 0.042}]] }
    }
    place_pin -pin_name [get_full_name $port] -layer $layer -location $location -pin_size $size
    set position [expr {$position + $pitch}]
  }
}

# Markers that the router left, from its own report.
proc route_markers {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $markers
}
