source $::env(FLOW_COMMON)/libraries.tcl

# MACROS
# The SRAM has only a typical view, so the same file serves both corners.
foreach corner {ss ff} {
  foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_liberty -corner ss $::env(TOP_TILE_LIB_SLOW)
read_liberty -corner ff $::env(TOP_TILE_LIB_FAST)
