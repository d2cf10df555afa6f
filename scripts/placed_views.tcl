set_thread_count $::env(CHECKS_THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(LIBS_LVT_SS) $::env(LIBS_SLVT_SS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
if {[info exists ::env(VIEW_TILE_LIB)]} {
  read_liberty $::env(VIEW_TILE_LIB)
}
read_db $::env(VIEW_DB)

# NETLIST
# Tap cells have no function and no Liberty, so they stay out, as in the flow's final netlist.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(VIEW_NETLIST)

# ESTIMATED PARASITICS
source $::env(PLATFORM_RC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $::env(VIEW_SPEF)
