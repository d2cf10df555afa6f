# TYPICAL CORNER
# Only cells and SRAM. The tile is read as its netlist, so its own timing views stay out.
foreach lib [concat $::env(LIBS_LVT_TT) $::env(LIBS_SLVT_TT) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# NETLISTS
read_verilog $::env(POWER_TILE_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design nsq_top
set tiles [get_cells -filter "ref_name == nsq_tile" *]
if {[llength $tiles] != 8} {
  error "found [llength $tiles] instances of nsq_tile, expected 8"
}

# PARASITICS
# The tile's SPEF is read once for every copy, under that copy's instance name.
if {$::env(POWER_TOP_SPEF) ne ""} {
  read_spef $::env(POWER_TOP_SPEF)
}
if {$::env(POWER_TILE_SPEF) ne ""} {
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(POWER_TILE_SPEF)
  }
}
report_parasitic_annotation

# CONSTRAINTS
# Clocks propagate only where the netlists carry a built clock tree. Without one the port would drive every clock
# pin directly, and its slew would inflate the flops' internal power.
read_sdc $::env(POWER_SDC)
if {$::env(POWER_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# ACTIVITY
# An unannotated clock pin is taken as toggling with its clock, so a gated or stopped clock would count as running.
# Every pin must therefore be in the trace.
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
sta::redirect_string_begin
report_activity_annotation -report_unannotated
set annotation [sta::redirect_string_end]
puts $annotation
set annotated 0
set unannotated -1
foreach line [split $annotation "\n"] {
  regexp {^\s*vcd\s+(\d+)\s*$} $line -> annotated
  regexp {^\s*unannotated\s+(\d+)\s*$} $line -> unannotated
}
if {$unannotated < 0} {
  error "no count of unannotated pins in the report"
}
if {$unannotated > 0} {
  error "$unannotated of [expr {$annotated + $unannotated}] pins have no activity from the trace"
}

# POWER
report_power -digits 6
report_power -format json -digits 6 > $::env(POWER_REPORT)
