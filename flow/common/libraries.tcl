# CORNERS
# Setup is repaired and reported at SS, hold is read at FF.
set_thread_count $::env(NUM_CORES)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners ss ff
foreach lib [concat $::env(LIBS_LVT_SS) $::env(LIBS_SLVT_SS)] {
  read_liberty -corner ss $lib
}
foreach lib [concat $::env(LIBS_LVT_FF) $::env(LIBS_SLVT_FF)] {
  read_liberty -corner ff $lib
}
