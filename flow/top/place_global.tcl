source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(TOP_BUILD)/3_pdn.odb
source $::env(FLOW_COMMON)/constraints.tcl
source $::env(FLOW_COMMON)/rc.tcl
set_dont_use $::env(DONT_USE_REPAIR)
set_routing_layers -signal $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)

source $::env(FLOW_COMMON)/macro_check.tcl

# TIE CELLS
# Synthesis leaves one tie cell of each kind for the whole die, which would drive the tile indices of all eight
# tiles from one place. Each load gets its own, placed beside it.
foreach tie [list $::env(TIE_HIGH) $::env(TIE_LOW)] {
  repair_tie_fanout -separation 1 [get_lib_pins */[lindex $tie 0]/[lindex $tie 1]]
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $::env(TOP_PLACE_DENSITY) -pad_left 1 -pad_right 1

# GATES ON PORT PATHS
# A gate whose enable is decoded from an input port in the cycle it acts on gets its registers beside it, except
# those that take a port themselves. The placer spreads the active settings registers along the spine, and the tree
# builder then clones their gate by the far group, where the clone's enable from in_valid missed setup by 102.5 ps
# at the tree stage of rebuild-1. The move comes ahead of scan stitching and the scan enable's buffering, because
# registers moved at the tree stage kept their far chain neighbours and enable buffers (SE slew up to 1,660 ps at
# global route in rebuild-3).
set port_gates {}
foreach pin [get_fanout -from [get_ports in_*] -endpoints_only -flat] {
  if {[get_property $pin lib_pin_name] eq "ENA" && ![string match *_bank* [get_full_name $pin]]} {
    dict set port_gates [get_full_name [get_cells -of_objects $pin]] 1
  }
}
set port_registers {}
# Inputs only: timing-driven placement renames the net of cfg_ack, which get_fanout then cannot find.
foreach cell [get_cells -of_objects [get_fanout -from [get_ports -filter "direction == input" {in_* cfg_* scan_in*}] -endpoints_only -flat]] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst ne "" && $inst ne "NULL"} {
    dict set port_registers [$inst getName] 1
  }
}
foreach gate_name [dict keys $port_gates] {
  set gate [sta::sta_to_db_inst [get_cells $gate_name]]
  if {$gate eq "" || $gate eq "NULL"} {
    error "port gate $gate_name has no instance in the database"
  }
  lassign [$gate getLocation] gate_x gate_y
  set moved 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $gate || [dict exists $port_registers [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {abs($x - $gate_x) + abs($y - $gate_y) > 1000 * $::env(TOP_GATE_REACH_UM)} {
      $inst setLocation $gate_x $gate_y
      incr moved
    }
  }
  puts "port gate $gate_name: $moved registers moved beside it"
}

source [file join [file dirname [info script]] scan_stitch.tcl]
source $::env(FLOW_COMMON)/setup_check.tcl

write_db $::env(TOP_BUILD)/4_global.odb
