source $::env(FLOW_COMMON)/libraries.tcl
read_db $::env(TILE_DIR)/3_pins.odb
source $::env(FLOW_COMMON)/constraints.tcl
source $::env(FLOW_COMMON)/rc.tcl
set_dont_use $::env(DONT_USE_REPAIR)

source $::env(FLOW_COMMON)/macro_check.tcl

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density 0.68 -pad_left 1 -pad_right 1

source $::env(FLOW_COMMON)/scan_stitch.tcl
source $::env(FLOW_COMMON)/setup_check.tcl

write_db $::env(TILE_DIR)/4_global.odb
