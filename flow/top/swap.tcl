# THRESHOLD SWAPS ON THE ROUTED TOP
# The ECO routes the top again from the global route, and the new wires move clock arrivals and slews a little. This
# stage fixes what is left on the ECO's extraction with LVT-to-SLVT swaps alone, which keep every footprint, pin and
# wire (vt_twin), so the routed database needs no new route. Each swap stays only if hold (both modes) and setup
# keep their margins or are no worse than before the stage.
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] timing_procs.tcl]
source [file join [file dirname [info script]] clock_procs.tcl]
read_db $::env(TOP_BUILD)/9_eco.odb
set ::clock_tree_built 1
set_thread_count $::env(TOP_THREADS)
set reports $::env(TOP_BUILD)/reports
read_spef -corner ss $::env(TOP_BUILD)/9_eco.spef
read_spef -corner ff $::env(TOP_BUILD)/9_eco.spef
constraints_on_parasitics

# The checks are taken with the scan enable free, which adds the shift mode's paths to the functional ones.
unset_case_analysis [get_ports scan_en]
set hold_floor [expr {min([sta::worst_slack -min], $::env(TOP_ECO_HOLD_TARGET_PS))}]
set setup_floor [expr {min([sta::worst_slack -max], $::env(TOP_ECO_SETUP_MARGIN_PS))}]
puts [format "swap: before, setup %.1f ps, hold %.1f ps; swaps keep setup over %.1f ps and hold over %.1f ps" \
  [sta::worst_slack -max] [sta::worst_slack -min] $setup_floor $hold_floor]

proc timing_kept {} {
  return [expr {[sta::worst_slack -min] >= $::hold_floor && [sta::worst_slack -max] >= $::setup_floor}]
}

# SLVT share, against the cap that the ECO keeps.
lassign [slvt_count] slvt cells
proc swap_to_slvt {inst} {
  set master [get_property $inst ref_name]
  set twin [vt_twin $master SL]
  if {$twin eq "" || $::slvt + 1 > $::env(TOP_SLVT_CAP) * $::cells} {
    return 0
  }
  replace_cell $inst $twin
  if {![timing_kept]} {
    replace_cell $inst $master
    return 0
  }
  incr ::slvt
  return 1
}

# PORT WINDOW
# The registers on port paths, as the tree stage takes them, and their clock offsets from their own mean at SS
# (late arrivals) and FF (early ones). Signoff judges port skew from the mean of the port registers.
set port_registers [port_register_names]
set port_clocks {}
set pin_by_name {}
foreach pin [core_register_clocks] {
  if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
    lappend port_clocks $pin
    dict set pin_by_name [get_full_name $pin] $pin
  }
}

# Each port register's offset from the mean, the later of SS (late arrivals) and FF (early ones), and the furthest
# offset of any port register from its mean, either way, as {offsets furthest}.
proc port_offsets {pins} {
  set offsets {}
  set furthest 0.0
  foreach property {arrival_max_rise arrival_min_rise} {
    set mean [mean_arrival $pins $property]
    foreach pin $pins {
      set offset [expr {[get_property $pin $property] - $mean}]
      set name [get_full_name $pin]
      if {![dict exists $offsets $name] || $offset > [dict get $offsets $name]} {
        dict set offsets $name $offset
      }
      set furthest [expr {max($furthest, abs($offset))}]
    }
  }
  return [list $offsets $furthest]
}

proc report_port_offsets {label pins} {
  foreach {corner property} {ss arrival_max_rise ff arrival_min_rise} {
    set mean [mean_arrival $pins $property]
    lassign [arrival_range $pins $property] low high
    puts [format "swap: %s, port registers at %s from %+.1f to %+.1f ps about their mean of %.1f ps" \
      $label $corner [expr {$low - $mean}] [expr {$high - $mean}] $mean]
  }
}

# The clock buffers between a register's clock pin and the clock gate or port above it, the nearest first.
proc clock_buffers_above {pin} {
  set buffers {}
  set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]]
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    lappend buffers [sta::find_instance [$inst getName]]
    set iterm [$inst findITerm A]
  }
  return $buffers
}

# A port register past the window gets a clock buffer above it swapped to SLVT, the nearest to it first, up to its
# clock gate: the gate and the tree above it stay, so the gate's enable check keeps its clock. A swap stays only if
# the register comes at least 1 ps nearer the mean and no port register ends further from the mean than the furthest
# one before: a buffer high in the tree moves the mean with its registers, and the port's own buffer moves them all.
# The registers most past the window go first.
report_port_offsets before $port_clocks
set window $::env(TOP_PORT_SKEW_PS)
set left {}
set swapped {}
while {1} {
  lassign [port_offsets $port_clocks] offsets furthest
  set candidate ""
  dict for {name offset} $offsets {
    if {$offset > $window && $name ni $left && ($candidate eq "" || $offset > [dict get $offsets $candidate])} {
      set candidate $name
    }
  }
  if {$candidate eq ""} break
  set offset [dict get $offsets $candidate]
  set done 0
  foreach buffer [clock_buffers_above [dict get $pin_by_name $candidate]] {
    if {![swap_to_slvt $buffer]} continue
    lassign [port_offsets $port_clocks] offsets_after furthest_after
    if {[dict get $offsets_after $candidate] > $offset - 1.0 || $furthest_after > $furthest} {
      replace_cell $buffer [vt_twin [get_property $buffer ref_name] L]
      incr slvt -1
      continue
    }
    lappend swapped [get_full_name $buffer]
    puts [format "swap: %s to SLVT for %s, from %+.1f to %+.1f ps past the mean, furthest port register %.1f ps" \
      [get_full_name $buffer] $candidate $offset [dict get $offsets_after $candidate] $furthest_after]
    set done 1
    break
  }
  if {!$done} {
    puts [format "swap: %s stays %+.1f ps past the mean, no swap above it brings it in" $candidate $offset]
    lappend left $candidate
  }
}
report_port_offsets after $port_clocks
puts "swap: [llength $swapped] clock buffers to SLVT, [llength $left] port registers left past $window ps"

# SLEW
# Drivers of pins over the slew limit less the ECO's margin go to SLVT; pins on the tiles and SRAMs keep their own
# limits and are left out.
set drivers {}
foreach {pin_name limit} [slew_pins_over $::env(TOP_ECO_SLEW_MARGIN_PCT) $reports/swap_slew_before.rpt] {
  set pin [get_pins $pin_name]
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    dict set drivers [get_full_name [$driver instance]] [list [$driver instance] $pin]
  }
}
set sized 0
dict for {inst_name entry} $drivers {
  lassign $entry inst pin
  set before [get_property $pin slew_max]
  if {[swap_to_slvt $inst]} {
    incr sized
    puts [format "swap: %s to SLVT, %s from %.1f to %.1f ps" $inst_name [get_full_name $pin] $before \
      [get_property $pin slew_max]]
  }
}
puts "swap: [dict size $drivers] drivers of pins over the slew limit less $::env(TOP_ECO_SLEW_MARGIN_PCT)%,\
  $sized swapped to SLVT ($slvt of $cells cells SLVT)"

# REPORTS
puts [format "swap: after, setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/swap_electrical.rpt
puts "swap: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses after"
set_case_analysis 0 [get_ports scan_en]
write_db $::env(TOP_BUILD)/9_swap.odb
