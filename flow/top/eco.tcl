source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(TOP_BUILD)/8_route.odb
set ::clock_tree_built 1
source $::env(FLOW_COMMON)/constraints.tcl
set_propagated_clock [all_clocks]
source $::env(FLOW_COMMON)/rc.tcl
set_dont_use $::env(DONT_USE_REPAIR)
set block [ord::get_db_block]
set reports $::env(TOP_BUILD)/reports

# PROCEDURES
# The input pins that an instance's output reaches through buffers and delay cells.
proc downstream_pins {db_inst} {
  set found {}
  set todo [list $db_inst]
  while {[llength $todo]} {
    set todo [lassign $todo inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set next [$load getInst]
        if {[regexp {^(BUF|HB)} [[$next getMaster] getName]]} {
          lappend todo $next
        } else {
          lappend found [get_pins [$next getName]/[[$load getMTerm] getName]]
        }
      }
    }
  }
  return $found
}

# A hold delay cell on a path whose setup slack is under the setup margin is swapped for the next smaller one, from
# the start of the path on, while every input behind it keeps the hold margin; the swaps stop once the path has the
# setup margin. The paths are listed before the first swap, since a swap invalidates them. Slacks read by
# get_property are in ps.
proc shrink_hold_cells {setup_margin_ps hold_margin_ps} {
  set sizes {HB4xp67 HB3xp67 HB2xp67 HB1xp67}
  set failing {}
  foreach path_end [find_timing_paths -path_delay max -corner ss -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $setup_margin_ps] {
    set cells {}
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if {[regexp {^(HB[1-4]xp67)_ASAP7_75t_(L|SL)$} [get_property $inst ref_name]]} {
        set name [get_full_name $inst]
        if {$name ni $cells} { lappend cells $name }
      }
    }
    lappend failing [list [get_full_name [$path_end pin]] $cells]
  }
  set swaps 0
  foreach entry $failing {
    lassign $entry endpoint cells
    set endpoint [get_pins $endpoint]
    foreach name $cells {
      if {[get_property $endpoint slack_max] >= $setup_margin_ps} break
      set db_inst [[ord::get_db_block] findInst $name]
      set loads [downstream_pins $db_inst]
      while {[get_property $endpoint slack_max] < $setup_margin_ps} {
        set before [[$db_inst getMaster] getName]
        regexp {^(HB[1-4]xp67)(_ASAP7_75t_(?:L|SL))$} $before -> size flavour
        set next [lindex $sizes [expr {[lsearch $sizes $size] + 1}]]
        if {$next eq ""} break
        replace_cell $name $next$flavour
        set hold_ok 1
        foreach load $loads {
          if {[get_property $load slack_min] < $hold_margin_ps} { set hold_ok 0 }
        }
        if {!$hold_ok} {
          replace_cell $name $before
          break
        }
        incr swaps
        set setup [format %.1f [get_property $endpoint slack_max]]
        puts "eco: $name $before -> $next$flavour, setup at [get_full_name $endpoint] $setup ps"
      }
    }
  }
  puts "eco: [llength $failing] endpoints under the setup margin; $swaps hold delay cells swapped for smaller ones"
}

# EXTRACTED PARASITICS
# The extraction stage wrote them in a session of its own, since extraction here would drop the router's patches
# before detailed route runs again.
set spef $::env(TOP_BUILD)/8_route.spef
read_spef -corner ss $spef
read_spef -corner ff $spef
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $reports/eco_setup_before.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -digits 1 > $reports/eco_hold_before.rpt

# The scan enable is held at 0 in this mode, which leaves its nets without slew; signoff reads slew on them too.
unset_case_analysis [get_ports scan_en]
set slews [sta::max_slew_violation_count]
set_case_analysis 0 [get_ports scan_en]
puts "eco: $slews pins over their slew limit"
if {$setup >= $::env(TOP_ECO_SETUP_MARGIN_PS) && $hold >= 0 && $slews == 0} {
  puts "eco: no setup, hold or slew miss on the routed top, database passed on unchanged"
  write_db $::env(TOP_BUILD)/9_eco.odb
  exit
}

# Each cell's master and place before the changes, which tell the nets to route again.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# HOLD CELLS ON INPUT PATHS
# The input lane registers need hold delay cells at FF, which cost about three times their FF delay at SS. Smaller
# cells where hold allows come first, before any new cell.
global_route -start_incremental
shrink_hold_cells $::env(TOP_ECO_SETUP_MARGIN_PS) $::env(TOP_HOLD_MARGIN_PS)

# REPAIR
# Cells that exist now are locked, so that legalization moves only the cells that repair adds or resizes. Slew is
# repaired with the scan enable free, so that its tree is seen too.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(TOP_ECO_SETUP_MARGIN_PS) -repair_tns 100 -max_passes 4
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN_PS) -max_buffer_percent 5
set_dont_use $::env(DONT_USE_REPAIR)
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# REROUTE
# The wires of every net that touches a new, resized or moved cell are removed, and those nets are routed again.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
}
puts "eco: [dict size $changed] nets to route again"
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
check_placement -verbose
global_connect

# The database goes out before extraction, which drops the router's patches.
write_db $::env(TOP_BUILD)/9_eco.odb

# REPORTS
set spef $::env(TOP_BUILD)/9_eco.spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef -corner ss $spef
read_spef -corner ff $spef
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
