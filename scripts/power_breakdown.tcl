# TYPICAL CORNER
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
if {$::env(POWER_TOP_SPEF) ne ""} {
  read_spef $::env(POWER_TOP_SPEF)
}
if {$::env(POWER_TILE_SPEF) ne ""} {
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(POWER_TILE_SPEF)
  }
}

# CONSTRAINTS
read_sdc $::env(POWER_SDC)
if {$::env(POWER_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# LEAF CELLS
# Every leaf cell gets a scope (a tile instance or the top), a unit, a clock-tree level and a rail. The SRAM macros are
# left out, as in the ratios.
set tile_names {}
foreach tile $tiles {
  lappend tile_names [get_full_name $tile]
}
set cells {}
set memories {}
foreach inst [get_cells -hierarchical *] {
  if {![$inst is_leaf]} {
    continue
  }
  set master [$inst liberty_cell]
  if {$master eq "NULL" || $master eq ""} {
    error "[get_full_name $inst] has no Liberty cell"
  }
  set master_name [get_name $master]
  if {![info exists is_memory($master_name)]} {
    set is_memory($master_name) [get_property $master is_memory]
    set is_buffer($master_name) [expr {[get_property $master is_buffer] || [get_property $master is_inverter]}]
  }
  if {$is_memory($master_name)} {
    lappend memories [get_full_name $inst]
    continue
  }
  set name [get_full_name $inst]
  set instance($name) $inst
  set cell_master($name) $master_name
  lappend cells $name
}
puts "leaf cells without the SRAMs: [llength $cells]"

proc scope_of {name} {
  foreach tile $::tile_names {
    if {[string first "$tile/" $name] == 0} {
      return $tile
    }
  }
  return top
}

proc local_name {name} {
  set scope [scope_of $name]
  if {$scope eq "top"} {
    return $name
  }
  return [string range $name [string length "$scope/"] end]
}

proc output_pins {inst} {
  set outputs {}
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[get_property $pin direction] eq "output"} {
      lappend outputs $pin
    }
  }
  $pins finish
  return $outputs
}

# Loads are leaf input pins and top-level output ports, found across the tile boundary.
proc load_pins {driver} {
  set loads {}
  set connected [$driver connected_pin_iterator]
  while {[$connected has_next]} {
    set pin [$connected next]
    if {[$pin is_top_level_port]} {
      if {[get_property $pin direction] eq "output"} {
        lappend loads $pin
      }
    } elseif {[$pin is_leaf] && [get_property $pin direction] eq "input"} {
      lappend loads $pin
    }
  }
  $connected finish
  return $loads
}

proc cell_loads {name} {
  set loads {}
  foreach output [output_pins $::instance($name)] {
    lappend loads {*}[load_pins $output]
  }
  return $loads
}

# CLOCK NETWORK
# The tree is traced from every clock source through buffers and inverters, and through cells whose input is a clock
# pin (the clock gates), down to the register clock pins. Each cell keeps its driver in the tree and the number of
# gates above it.
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend queue [list $source 0 "" ""]
  }
}
for {set index 0} {$index < [llength $queue]} {incr index} {
  lassign [lindex $queue $index] driver gates_above parent nearest_gate
  foreach pin [load_pins $driver] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set name [get_full_name [$pin instance]]
    if {![info exists instance($name)] || [info exists clock_role($name)]} {
      continue
    }
    set port [$pin liberty_port]
    set clock_gates_above($name) $gates_above
    set clock_gate($name) $nearest_gate
    set clock_parent($name) $parent
    if {[get_property $port is_register_clock]} {
      set clock_role($name) register
      continue
    }
    if {$is_buffer($cell_master($name))} {
      set clock_role($name) tree
      set next_gates $gates_above
      set next_gate $nearest_gate
    } elseif {[get_property $port is_clock]} {
      set clock_role($name) gate
      set next_gates [expr {$gates_above + 1}]
      set next_gate $name
    } else {
      set clock_role($name) data
      continue
    }
    foreach output [output_pins $instance($name)] {
      lappend queue [list $output $next_gates $name $next_gate]
    }
  }
}

foreach name [array names clock_role] {
  if {$clock_role($name) ne "gate"} {
    continue
  }
  set above $clock_parent($name)
  while {$above ne "" && $clock_role($above) eq "tree" && ![info exists gate_below($above)]} {
    set gate_below($above) 1
    set above $clock_parent($above)
  }
}

# UNITS
# The units are the RTL instances that hold registers or SRAMs. The tree builder names its buffers and gate clones
# after the nets they drive, which can hold a slash, so a name alone does not place a cell in a unit. A cell that the
# flow added (buffers, hold buffers, tie cells, gate clones) belongs to the unit of its loads when they all lie in one,
# and otherwise to the top of its tile or of the design. A cell without loads (the tree's dummy loads) takes no part
# in its driver's choice and is counted at the top.
set owners $memories
foreach name [array names clock_role] {
  if {$clock_role($name) eq "register"} {
    lappend owners $name
  }
}
foreach name $owners {
  set local [local_name $name]
  if {[string first / $local] > 0} {
    set kind [expr {[scope_of $name] eq "top" ? "top" : "tile"}]
    set unit_prefix($kind,[lindex [split $local /] 0]) 1
  }
}

set rail_names {XI XQ YI YQ}

proc unit_prefix {name} {
  set scope [scope_of $name]
  set kind [expr {$scope eq "top" ? "top" : "tile"}]
  set first [lindex [split [local_name $name] /] 0]
  if {[info exists ::unit_prefix($kind,$first)]} {
    return $first
  }
  return ""
}

proc named_unit {scope local} {
  set parts [split $local /]
  set first [lindex $parts 0]
  set kind [expr {$scope eq "top" ? "top" : "tile"}]
  if {[llength $parts] < 2 || ![info exists ::unit_prefix($kind,$first)]} {
    return ""
  }
  if {$scope eq "top"} {
    regsub {\[[0-9]+\]$} $first "" first
    return $first
  }
  if {[regexp {^slot_feed\[([0-9]+)\]\.rail_engine\[([0-9]+)\]\.engine$} $first -> slot rail]} {
    set kind [expr {[lindex $parts 1] eq "dither_source" ? "dither" : "engine"}]
    return "$kind [string index AB $slot] [lindex $::rail_names $rail]"
  }
  if {[regexp {^slot_feed\[([0-9]+)\]\.feed$} $first -> slot]} {
    return "feed [string index AB $slot]"
  }
  if {$first eq "code_bus"} {
    return code
  }
  return "tile top"
}

proc cell_unit {name} {
  if {[info exists ::unit($name)]} {
    return $::unit($name)
  }
  set scope [scope_of $name]
  set top_unit [expr {$scope eq "top" ? "top level" : "tile top"}]
  set named [named_unit $scope [local_name $name]]
  if {$named ne ""} {
    set ::unit($name) $named
    return $named
  }
  set ::unit($name) ""
  set keys {}
  foreach load [cell_loads $name] {
    if {[$load is_top_level_port]} {
      set key $top_unit
    } else {
      set load_name [get_full_name [$load instance]]
      if {![info exists ::instance($load_name)]} {
        set key [named_unit $scope [local_name $load_name]]
      } elseif {[scope_of $load_name] ne $scope} {
        set key [expr {$scope eq "top" ? "to tiles" : $top_unit}]
      } else {
        set key [cell_unit $load_name]
      }
    }
    if {$key ne "" && $key ni $keys} {
      lappend keys $key
    }
  }
  set ::unit($name) [expr {[llength $keys] == 0 ? "" : [llength $keys] == 1 ? [lindex $keys 0] : $top_unit}]
  return $::unit($name)
}

# POLARIZATION
# A cell inside a generate block over the rails takes that rail. A register outside one takes the rail of its clock
# gate, a clock-tree cell the rails of the cells it clocks, and any other cell the rails of its loads. A cell without
# loads counts as shared.
proc name_rail {name} {
  if {[regexp {(?:^|[./])(?:rail_engine|rail_shift|rail_lane|rail_select|staging_lane|amplitude_lane|lane|engine|g_lane|g_input_lane|g_write_lane)\[([0-9]+)\]} [local_name $name] -> rail]} {
    return $rail
  }
  return ""
}

proc rail_polarization {rail} {
  return [expr {$rail < 2 ? "X" : "Y"}]
}

proc cell_polarization {name} {
  if {[info exists ::polarization($name)]} {
    return $::polarization($name)
  }
  set rail [expr {[unit_prefix $name] eq "" ? "" : [name_rail $name]}]
  if {$rail ne ""} {
    set ::polarization($name) [rail_polarization $rail]
    return $::polarization($name)
  }
  set role [expr {[info exists ::clock_role($name)] ? $::clock_role($name) : "data"}]
  if {$role eq "register"} {
    set gate $::clock_gate($name)
    set rail [expr {$gate eq "" || [unit_prefix $gate] eq "" ? "" : [name_rail $gate]}]
    set ::polarization($name) [expr {$rail eq "" ? "shared" : [rail_polarization $rail]}]
    return $::polarization($name)
  }
  set ::polarization($name) ""
  set keys {}
  foreach load [cell_loads $name] {
    if {[$load is_top_level_port]} {
      set key shared
    } else {
      set load_name [get_full_name [$load instance]]
      set key [expr {[info exists ::instance($load_name)] ? [cell_polarization $load_name] : "shared"}]
    }
    if {$key ne "" && $key ni $keys} {
      lappend keys $key
    }
  }
  set ::polarization($name) [expr {[llength $keys] == 0 ? "" : [llength $keys] == 1 ? [lindex $keys 0] : "shared"}]
  return $::polarization($name)
}

# CLOCK-TREE LEVELS
# Hold buffers are the cells named hold*, which is how repair_timing names them. Each is classed by the pins at the
# end of its chain of hold buffers.
proc is_hold {name} {
  return [regexp {(?:^|/)hold[0-9]+$} [local_name $name]]
}

proc hold_targets {name} {
  set targets {}
  set scope [scope_of $name]
  foreach load [cell_loads $name] {
    if {[$load is_top_level_port]} {
      set target ports
    } else {
      set load_name [get_full_name [$load instance]]
      if {![info exists ::instance($load_name)] || [scope_of $load_name] ne $scope} {
        set target ports
      } elseif {[is_hold $load_name] && ![info exists ::clock_role($load_name)]} {
        set target [hold_targets $load_name]
      } elseif {[info exists ::clock_role($load_name)] && $::clock_role($load_name) eq "register"} {
        set target [list "[get_name [$load liberty_port]] pins"]
      } else {
        set target logic
      }
    }
    foreach item $target {
      if {$item ni $targets} {
        lappend targets $item
      }
    }
  }
  return [lsort $targets]
}

proc clock_level {name} {
  set role [expr {[info exists ::clock_role($name)] ? $::clock_role($name) : "data"}]
  switch $role {
    tree {
      set below [info exists ::gate_below($name)]
      if {$::clock_gates_above($name) == 0} {
        return [expr {$below ? "tree above the gates" : "tree to ungated registers"}]
      }
      return [expr {$below ? "tree between gates" : "tree below the gates"}]
    }
    gate {
      return [expr {$::clock_gates_above($name) == 0 ? "gates, first level" : "gates, second level"}]
    }
    register {
      return [expr {$::clock_gates_above($name) == 0 ? "registers, ungated" : "registers, gated"}]
    }
  }
  if {[is_hold $name]} {
    set targets [hold_targets $name]
    if {[llength $targets] == 0} {
      return "hold buffers, unloaded"
    }
    return "hold buffers to [join $targets { and }]"
  }
  return "other logic"
}

# CLASSES
foreach name $cells {
  set scope [scope_of $name]
  set where [expr {$scope eq "top" ? "top" : "tiles"}]
  set unit_row [cell_unit $name]
  if {$unit_row eq ""} {
    set unit_row [expr {$scope eq "top" ? "top level" : "tile top"}]
  }
  set row_scope($name) [expr {$scope eq "top" ? $unit_row : $scope}]
  set row_unit($name) [expr {$scope eq "top" ? "" : $unit_row}]
  set row_level($name) "$where: [clock_level $name]"
  set row_polarization($name) [cell_polarization $name]
  if {$row_polarization($name) eq ""} {
    set row_polarization($name) shared
  }
}
puts "classes done"

# RUNS
# Each trace replaces the activity of every pin, and the report stops when any pin lacks activity from it, because
# OpenSTA takes an unannotated clock pin as toggling with its clock.
set scene [sta::cmd_scene]
set columns {internal switching leakage total}
set runs {}

proc add {table row run values} {
  foreach column $::columns value $values {
    set key "$table\t$row\t$run\t$column"
    if {![info exists ::power($key)]} {
      set ::power($key) 0.0
    }
    set ::power($key) [expr {$::power($key) + $value}]
  }
  dict set ::rows $table $row 1
}

foreach item $::env(POWER_BREAKDOWN_RUNS) {
  lassign [split $item =] run trace
  lappend runs $run
  read_vcd -scope $::env(POWER_SCOPE) $trace
  sta::redirect_string_begin
  report_activity_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set annotated 0
  set unannotated -1
  foreach line [split $annotation "\n"] {
    regexp {^\s*vcd\s+(\d+)\s*$} $line -> annotated
    regexp {^\s*unannotated\s+(\d+)\s*$} $line -> unannotated
  }
  if {$unannotated < 0} {
    error "$run: no count of unannotated pins in the report"
  }
  if {$unannotated > 0} {
    puts $annotation
    error "$run: $unannotated of [expr {$annotated + $unannotated}] pins have no activity from the trace"
  }
  puts "$run: $annotated pins annotated from $trace"

  # The design's groups are total, sequential, combinational, clock, macro and pad, four figures each.
  set design [sta::design_power $scene]
  foreach column $columns index {0 1 2 3} {
    set cell_total($run,$column) [expr {[lindex $design $index] - [lindex $design [expr {16 + $index}]] \
      - [lindex $design [expr {20 + $index}]]}]
  }
  set clock_group($run) [lindex $design 15]

  foreach name $cells {
    set values [lrange [sta::instance_power $instance($name) $scene] 0 3]
    add units $row_scope($name) $run $values
    if {$row_unit($name) ne ""} {
      add "tile units" $row_unit($name) $run $values
    }
    add levels $row_level($name) $run $values
    add "levels by polarization" "$row_level($name)\t$row_polarization($name)" $run $values
    set unit_row [expr {$row_unit($name) eq "" ? $row_scope($name) : $row_unit($name)}]
    add "units by polarization" "$unit_row\t$row_polarization($name)" $run $values
    add "units and levels by polarization" "$unit_row, [regsub {^[a-z]+: } $row_level($name) ""]\t$row_polarization($name)" \
      $run $values
  }
}

# CHECKS
# The cells of every table must add up to the standard-cell power of report_power. Its own sums differ from these by
# up to 0.7 uW of leakage in 12.6 mW (rebuild-9) and 0.9 uW in 7.6 mW (int-1's idle run), so they are held to 0.01%
# of the run's standard-cell power or 2 uW, whichever is larger.
set failures {}
foreach table {units levels "levels by polarization"} {
  foreach run $runs {
    foreach column $columns {
      set sum 0.0
      foreach row [dict keys [dict get $rows $table]] {
        set sum [expr {$sum + $power($table\t$row\t$run\t$column)}]
      }
      set expected $cell_total($run,$column)
      if {abs($sum - $expected) > max(1e-4 * $cell_total($run,total), 2e-6)} {
        lappend failures "$table, $run, $column: rows add up to $sum W, report_power gives $expected W"
      }
    }
  }
}
foreach run $runs {
  set tree 0.0
  foreach row [dict keys [dict get $rows levels]] {
    if {[regexp {: (tree|gates)} $row]} {
      set tree [expr {$tree + $power(levels\t$row\t$run\ttotal)}]
    }
  }
  set clock_check($run) [list $tree $clock_group($run)]
  if {abs($tree - $clock_group($run)) > 0.001 * $clock_group($run)} {
    lappend failures "$run: tree and gates give $tree W, the clock group of report_power $clock_group($run) W"
  }
}

# TABLES
# Power in mW at TT.
proc milliwatts {value} {
  return [format %9.3f [expr {1e3 * $value}]]
}

proc value {table row run column} {
  set key "$table\t$row\t$run\t$column"
  return [expr {[info exists ::power($key)] ? $::power($key) : 0.0}]
}

proc level_order {first second} {
  set order {
    "tree above the gates" "tree to ungated registers" "gates, first level" "tree between gates"
    "gates, second level" "tree below the gates" "registers, ungated" "registers, gated"
  }
  foreach side {first second} {
    set text [lindex [split [set $side] "\t"] 0]
    set where($side) [expr {[string match "tiles:*" $text] ? 0 : 1}]
    set position($side) [lsearch -exact $order [regsub {^[a-z]+: } $text ""]]
    if {$position($side) < 0} {
      set position($side) [llength $order]
    }
  }
  foreach key {where position} {
    set difference [expr {[set ${key}(first)] - [set ${key}(second)]}]
    if {$difference != 0} {
      return $difference
    }
  }
  return [string compare $first $second]
}

proc sorted_rows {table} {
  set rows [dict keys [dict get $::rows $table]]
  if {[string match "levels*" $table]} {
    return [lsort -command level_order $rows]
  }
  return [lsort -dictionary $rows]
}

set report {}
lappend report "netlists: $::env(POWER_TOP_NETLIST) $::env(POWER_TILE_NETLIST)"
lappend report "parasitics: $::env(POWER_TOP_SPEF) $::env(POWER_TILE_SPEF)"
lappend report "traces: $::env(POWER_BREAKDOWN_RUNS)"
lappend report "Power in mW at TT, standard cells only. Ratio is one_pol against workload."

set titles {
  units "BY TILE INSTANCE AND TOP UNIT"
  "tile units" "BY UNIT INSIDE THE TILE, EIGHT TILES TOGETHER"
  levels "BY CLOCK-TREE LEVEL"
}
foreach {table title} $titles {
  set width [expr {$table eq "levels" ? 44 : 22}]
  lappend report "" $title ""
  set line [format "%-${width}s" ""]
  foreach run $runs {
    append line [format "%-36s" "  $run"]
  }
  lappend report $line
  set line [format "%-${width}s" row]
  foreach run $runs {
    append line [format "%9s%9s%9s%9s" internal switch leakage total]
  }
  lappend report "$line    ratio"
  set sums {}
  foreach row [sorted_rows $table] {
    set line [format "%-${width}s" $row]
    foreach run $runs {
      foreach column $columns {
        set value [value $table $row $run $column]
        append line [milliwatts $value]
        set sum [expr {[dict exists $sums $run,$column] ? [dict get $sums $run,$column] : 0.0}]
        dict set sums $run,$column [expr {$sum + $value}]
      }
    }
    set full [value $table $row workload total]
    set ratio [expr {$full > 0.0 ? [format %7.1f%% [expr {100.0 * [value $table $row one_pol total] / $full}]] : "      -"}]
    lappend report "$line  $ratio"
  }
  set line [format "%-${width}s" total]
  foreach run $runs {
    foreach column $columns {
      append line [milliwatts [dict get $sums "$run,$column"]]
    }
  }
  lappend report $line
}

set titles {
  "units by polarization" "BY UNIT AND POLARIZATION, TOTAL POWER"
  "levels by polarization" "BY CLOCK-TREE LEVEL AND POLARIZATION, TOTAL POWER"
  "units and levels by polarization" "BY UNIT, CLOCK-TREE LEVEL AND POLARIZATION, TOTAL POWER"
}
foreach {table title} $titles {
  set width [expr {$table eq "units by polarization" ? 22 : 48}]
  lappend report "" $title ""
  set labels {}
  foreach row [sorted_rows $table] {
    set label [lindex [split $row "\t"] 0]
    if {$label ni $labels} {
      lappend labels $label
    }
  }
  set line [format "%-${width}s" ""]
  foreach run $runs {
    append line [format "%-27s" "  $run"]
  }
  lappend report $line
  set line [format "%-${width}s" row]
  foreach run $runs {
    append line [format "%9s%9s%9s" X Y shared]
  }
  lappend report $line
  foreach label $labels {
    set line [format "%-${width}s" $label]
    foreach run $runs {
      foreach side {X Y shared} {
        append line [milliwatts [value $table "$label\t$side" $run total]]
      }
    }
    lappend report $line
  }
  set line [format "%-${width}s" total]
  foreach run $runs {
    foreach side {X Y shared} {
      set sum 0.0
      foreach label $labels {
        set sum [expr {$sum + [value $table "$label\t$side" $run total]}]
      }
      append line [milliwatts $sum]
    }
  }
  lappend report $line
}

lappend report "" "CHECKS" ""
foreach run $runs {
  lassign $clock_check($run) tree group
  lappend report "$run: standard cells [milliwatts $cell_total($run,total)] mW in report_power;\
 tree and gates [milliwatts $tree] mW, clock group [milliwatts $group] mW"
}
foreach failure $failures {
  lappend report "FAIL power breakdown: $failure"
}
if {[llength $failures] == 0} {
  lappend report "PASS power breakdown: every table adds up to report_power"
}

set file [open $::env(POWER_BREAKDOWN) w]
puts $file [join $report "\n"]
close $file
puts [join $report "\n"]
if {[llength $failures] > 0} {
  error "[llength $failures] checks of the breakdown failed"
}
