read_db $::env(SIMS_DB)

# Tap, fill and decap cells have no function, so they stay out, as in the flow's final netlist.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(SIMS_NETLIST)
