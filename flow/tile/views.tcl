# One corner a session, since with several corners loaded the fast view gets the slow clock-to-output.
set_thread_count $::env(NUM_CORES)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set corner $::env(VIEW_CORNER)
define_corners $corner
foreach lib [concat $::env(LIBS_LVT_$corner) $::env(LIBS_SLVT_$corner)] {
  read_liberty $lib
}
read_db $::env(TILE_DIR)/5_placed.odb
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_COMMON)/rc.tcl
estimate_parasitics -placement

# ABSTRACT AND TIMING VIEW
if {$corner eq "SS"} {
  write_abstract_lef $::env(TILE_DIR)/nsq_tile.lef
}
write_timing_model -library_name nsq_tile_$::env(VIEW_NAME) $::env(TILE_DIR)/nsq_tile_$::env(VIEW_NAME).raw.lib
