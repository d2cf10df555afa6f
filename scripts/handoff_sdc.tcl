set_thread_count $::env(HANDOFF_THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
source [file join [file dirname [info script]] handoff_names.tcl]

# CONSTRAINTS
# The mode's own SDC on the built tree, written out with its port budgets resolved to reference pins, so that the
# file stands without the sign-off helper that it sources.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
source $::env(FLOW_COMMON)/constraints.tcl
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_sdc -no_timestamp $::env(HANDOFF_SDC)
