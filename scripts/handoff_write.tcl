set_thread_count $::env(HANDOFF_THREADS)
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set base $::env(HANDOFF_DIR)/[$block getName]

# NETLISTS
# Every cell with its supply pins for LVS, and the logic alone for timing and simulation, since taps, fill and
# decap have no Liberty.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [$master isFiller]} {
    lappend physical [$master getName]
  }
}
write_verilog -include_pwr_gnd $base.v
write_verilog -remove_cells [lsort -unique $physical] ${base}_logic.v
puts "netlists: [llength [$block getInsts]] instances, [llength $physical] of them physical only"

# CUT RESISTANCE
# The flow's set_layer_rc leaves the platform's via resistances on the cut layers of the database. Without them
# every via of a signal net would be extracted as a short.
foreach name {V1 V2 V3 V4 V5 V6 V7 V8} {
  if {[[[ord::get_db_tech] findLayer $name] getResistance] <= 0} {
    error "cut layer $name has no resistance in $::env(HANDOFF_DB)"
  }
}

# EXTRACTION
# The kit has one set of extraction rules, so this file serves SS, TT and FF alike. The database is not written
# again, because extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef ${base}_SS.spef
