# Tap, filler and decap cells carry no logic, so they stay out of the simulated netlist.
read_db $::env(POWER_DB)

set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $::env(POWER_NETLIST)
