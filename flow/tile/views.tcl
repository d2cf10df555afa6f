# One corner a session, since with several corners loaded the fast view gets the slow clock-to-output.
set_thread_count $::env(NUM_CORES)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set corner $::env(VIEW_CORNER)
define_corners $corner
foreach lib [concat $::env(LIBS_LVT_$corner) $::env(LIBS_SLVT_$corner)] {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# PARASITICS
# The final tile is timed on its extracted SPEF with the built tree. The placed tile has no tree yet, so its views
# are estimates.
# The SPEF is read again after the SDC, whose port loads are otherwise timed wrongly.
if {$::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEW_SPEF)
} else {
  read_sdc $::env(FLOW_SDC)
  source $::env(FLOW_COMMON)/rc.tcl
  estimate_parasitics -placement
}

# ABSTRACT, CONSTRAINTS AND TIMING VIEW
if {$corner eq "SS"} {
  write_abstract_lef $::env(TILE_DIR)/nsq_tile.lef
  write_sdc -no_timestamp $::env(TILE_DIR)/nsq_tile.sdc
}
write_timing_model -library_name nsq_tile_$::env(VIEW_NAME) $::env(TILE_DIR)/nsq_tile_$::env(VIEW_NAME).raw.lib
