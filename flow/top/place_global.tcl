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

source [file join [file dirname [info script]] scan_stitch.tcl]
source $::env(FLOW_COMMON)/setup_check.tcl

write_db $::env(TOP_BUILD)/4_global.odb
