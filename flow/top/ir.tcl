# TYPICAL CORNER
foreach lib [concat $::env(LIBS_LVT_TT) $::env(LIBS_SLVT_TT) $::env(MACRO_LIBS) $::env(TOP_TILE_LIB_SLOW)] {
  read_liberty $lib
}
read_db $::env(TOP_BUILD)/5_place.odb
read_sdc $::env(TOP_SDC)
source $::env(FLOW_COMMON)/rc.tcl
estimate_parasitics -placement

# The platform gives M8 and M9 no resistance, which stops the analysis. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# POWER
# Cells from their Liberty at the default activity, 3 mW for each SRAM, and for each tile the estimate in
# TOP_TILE_POWER_MW until its own run gives a figure.
set_power_activity -input -activity 0.2
foreach inst [[ord::get_db_block] getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 { set_pdnsim_inst_power -inst [$inst getName] -power 3e-3 }
    nsq_tile { set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(TOP_TILE_POWER_MW) * 1e-3}] }
  }
}
report_power

# DROP
# Each rail is fed from bumps on a 50 um pitch, 16 um wide, over the M9 straps.
set_pdnsim_source_settings -bump_dx 50 -bump_dy 50 -bump_size 16
set reports $::env(TOP_BUILD)/reports
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type BUMPS -voltage_file $reports/ir_$net.csv
}
