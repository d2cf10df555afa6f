# One corner a session, since with several corners loaded the fast view gets the slow clock-to-output.
set_thread_count $::env(TOP_THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set corner $::env(VIEW_CORNER)
define_corners $corner
foreach lib [concat $::env(LIBS_LVT_$corner) $::env(LIBS_SLVT_$corner) $::env(MACRO_LIBS) $::env(VIEW_TILE_LIB)] {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
set block [ord::get_db_block]

# NAMES
# The database is hierarchical, yet many flat instances and nets carry a plain '/' in their names (u_collect/net3650,
# and the tree's clone_1_u_regs/group_gate/icg). The SPEF reader escapes every '/' of a flat name, so they are
# escaped here too, in memory only. Without it the clone gate's nets get no parasitics.
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  set escaped [regsub -all {(^|[^\\])/} [regsub -all {(^|[^\\])/} $name {\1\\/}] {\1\\/}]
  if {$escaped ne $name} {
    $object rename $escaped
    incr renamed
  }
}
puts "names: $renamed escaped"

# PARASITICS
# The SPEF is read again after the SDC, whose port loads are otherwise timed wrongly.
sta::redirect_string_begin
read_spef $::env(VIEW_SPEF)
set messages [sta::redirect_string_end]
if {[regexp -line {^.*not found.*$} $messages line]} {
  error "$::env(VIEW_SPEF) names what the database does not hold: $line"
}
set ::clock_tree_built 1
source $::env(FLOW_COMMON)/constraints.tcl
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# TIMING VIEW
write_timing_model -library_name nsq_top_$::env(VIEW_NAME) $::env(VIEW_DIR)/nsq_top_$::env(VIEW_NAME).lib

# ABSTRACT
# Written after the timing view, so that make finds it newer. Above M7 the top has only its supply mesh. Its M8
# straps join the M9 pins of their nets, in memory only, so that the abstract shows every supply shape there as a
# pin and view_abstract.py can keep its obstructions to M1 to M7.
if {$corner eq "SS"} {
  set m8 [[ord::get_db_tech] findLayer M8]
  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m8} {
          set pin [odb::dbBPin_create $bterm]
          odb::dbBox_create $pin $m8 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          $pin setPlacementStatus FIRM
        }
      }
    }
  }
  write_abstract_lef $::env(VIEW_DIR)/nsq_top.raw.lef
}
