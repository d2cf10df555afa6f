# Instances and pins are handled as objects, not names: a name with brackets is a pattern to get_cells and
# get_pins, and odb's findInst did not find some of them, which stopped a run.
proc output_pins {inst} {
  set pins {}
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] eq "output"} {
      lappend pins $pin
    }
  }
  return $pins
}

# The worst slack through an instance's outputs, in ps.
proc output_slack {inst property} {
  set worst 1e9
  foreach pin [output_pins $inst] {
    set slack [get_property $pin $property]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The instances on a path's data part that match a master pattern: no port, clock gate, macro, clock tree cell or
# the capturing register.
proc path_cells {path_end pattern} {
  set endpoint_cell [[$path_end pin] instance]
  set cells {}
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port]} continue
    set inst [$pin instance]
    if {$inst eq $endpoint_cell || $inst in $cells} continue
    set master [get_property $inst ref_name]
    if {![regexp $pattern $master] || [regexp {^(ICG|nsq_tile|fakeregfile)} $master]} continue
    if {[regexp {^(clkbuf|delaybuf|clock_branch|clkload)} [file tail [get_full_name $inst]]]} continue
    lappend cells $inst
  }
  return $cells
}

# A hold delay cell on a path whose setup slack is under the setup margin is swapped for the next smaller one, from
# the start of the path on, while hold through it keeps the hold margin; the swaps stop once the path has the setup
# margin. The paths are listed before the first swap, since a swap invalidates them. Slacks read by get_property
# are in ps.
proc shrink_hold_cells {setup_margin_ps hold_margin_ps} {
  set sizes {HB4xp67 HB3xp67 HB2xp67 HB1xp67}
  set failing {}
  foreach path_end [find_timing_paths -path_delay max -corner ss -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $setup_margin_ps] {
    lappend failing [list [$path_end pin] [path_cells $path_end {^HB[1-4]xp67_ASAP7_75t_(L|SL)$}]]
  }
  set swaps 0
  foreach entry $failing {
    lassign $entry endpoint cells
    foreach inst $cells {
      while {[get_property $endpoint slack_max] < $setup_margin_ps} {
        set before [get_property $inst ref_name]
        regexp {^(HB[1-4]xp67)(_ASAP7_75t_(?:L|SL))$} $before -> size flavour
        set next [lindex $sizes [expr {[lsearch $sizes $size] + 1}]]
        if {$next eq ""} break
        replace_cell $inst $next$flavour
        if {[output_slack $inst slack_min] < $hold_margin_ps} {
          replace_cell $inst $before
          break
        }
        incr swaps
      }
    }
  }
  puts "timing: [llength $failing] endpoints under the setup margin; $swaps hold delay cells swapped for smaller ones"
}

# THRESHOLD SWAPS
# The LVT and SLVT libraries draw every cell alike but for the implant, so a swap between them keeps the cell's
# footprint, pins and wires, and needs no routing. The twin of a master in the other flavour, or nothing.
proc vt_twin {master flavour} {
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base current] || $current eq $flavour} {
    return ""
  }
  set twin ${base}_ASAP7_75t_$flavour
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

# Standard cells in SLVT and in all, fillers and taps left out, as {slvt total}.
proc slvt_count {} {
  set total 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_* $master] && ![regexp {^(FILLER|TAPCELL)} $master]} {
      incr total
      if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
    }
  }
  return [list $slvt $total]
}

# Misses under the target go one way and their data-path cells are swapped, as long as the other check through the
# cell keeps its margin: for hold, SLVT cells go to LVT, which is slower at every corner; for setup, LVT cells go to
# SLVT while the SLVT share stays under the cap.
proc vt_swap {check target_ps other_margin_ps slvt_cap} {
  if {$check eq "hold"} {
    lassign {min slack_min slack_max SL L} delay own other from to
  } else {
    lassign {max slack_max slack_min L SL} delay own other from to
  }
  lassign [slvt_count] slvt total
  set entries {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max $target_ps] {
    lappend entries [list [$path_end pin] [path_cells $path_end "_ASAP7_75t_$from\$"]]
  }
  set swaps 0
  foreach entry $entries {
    lassign $entry endpoint cells
    foreach inst $cells {
      if {[get_property $endpoint $own] >= $target_ps} break
      if {$to eq "SL" && $slvt + 1 > $slvt_cap * $total} break
      set master [get_property $inst ref_name]
      set twin [vt_twin $master $to]
      if {$twin eq ""} continue
      replace_cell $inst $twin
      if {[output_slack $inst $other] < $other_margin_ps} {
        replace_cell $inst $master
        continue
      }
      incr swaps
      incr slvt [expr {$to eq "SL" ? 1 : -1}]
    }
  }
  puts "timing: [llength $entries] endpoints under the $check target; $swaps cells swapped to $to ($slvt of $total cells SLVT)"
}

# TEST ENABLES OF CLONED CLOCK GATES
# The tree builder splits a clock gate whose registers lie in two places into clones, and puts each clone by its
# group, up to 250 um from the original. The clones' test enables stay on the original's net of the scan enable's
# tree, and the functional mode holds scan_en at 0, so repair never sees that wire (465 to 680 ps of slew on
# top-route-3 and rebuild-1). Each clone's test enable moves to the scan enable net of the nearest register.
proc repair_test_enables {} {
  set block [ord::get_db_block]
  set registers {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend registers $inst
    }
  }
  foreach inst [$block getInsts] {
    if {![string match clone* [$inst getName]] || ![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm SE]
    if {[$enable getNet] eq "NULL"} continue
    lassign [$inst getLocation] x y
    set nearest ""
    set best 1e18
    foreach register $registers {
      set net [[$register findITerm SE] getNet]
      if {$net eq "NULL" || $net eq [$enable getNet]} continue
      lassign [$register getLocation] register_x register_y
      set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $register
      }
    }
    if {$nearest eq ""} continue
    set net [[$nearest findITerm SE] getNet]
    $enable disconnect
    $enable connect $net
    puts [format "test enables: %s joins %s of %s, %.1f um away" [$inst getName] [$net getName] [$nearest getName] \
      [expr {$best / 1000.0}]]
  }
}

# ECO ON THE ROUTED TOP
# A cell's footprint and place, so that a threshold swap, which keeps both, counts as no change.
proc cell_state {inst} {
  regsub {_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] {} footprint
  return [list $footprint [$inst getLocation] [$inst getOrient]]
}

proc placement_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [cell_state $inst]
  }
  return $state
}

# The signal nets of every cell that is new or has another footprint or place than in the state given.
proc changed_nets {before} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && $net ni $nets} {
        lappend nets $net
      }
    }
  }
  return $nets
}

# Each register input under the hold target gets a delay cell of its own, grown from HB1 until hold reaches the
# target or setup would drop under its margin. repair_timing -hold leaves such endpoints now and then (RSZ-0064).
proc insert_hold_cells {target_ps setup_margin_ps prefix} {
  set sizes {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $target_ps] {
    set pin [$path_end pin]
    if {[$pin is_top_level_port]} {
      puts "hold cells: [get_full_name $pin] is a port, left as it is"
      continue
    }
    lappend endpoints $pin
  }
  set inserted 0
  foreach pin $endpoints {
    set hold [get_property $pin slack_min]
    if {$hold >= $target_ps} continue
    set inst [insert_buffer -buffer_cell [lindex $sizes 0]_ASAP7_75t_L -load_pins [list $pin] -buffer_name $prefix \
      -net_name ${prefix}_net]
    foreach size [lrange $sizes 1 end] {
      if {[get_property $pin slack_min] >= $target_ps} break
      set master [get_property $inst ref_name]
      replace_cell $inst ${size}_ASAP7_75t_L
      if {[get_property $pin slack_max] < $setup_margin_ps} {
        replace_cell $inst $master
        break
      }
    }
    incr inserted
    puts [format "hold cells: %s %s before %s, hold %.1f to %.1f ps, setup %.1f ps" [get_full_name $inst] \
      [get_property $inst ref_name] [get_full_name $pin] $hold [get_property $pin slack_min] [get_property $pin slack_max]]
  }
  puts "hold cells: [llength $endpoints] endpoints under the hold target; $inserted delay cells inserted"
}


# SLEW DRIVERS
# repair_design buffers a long net only where it can place the buffers, and leaves the feed nets from u_feed to the
# tiles, which run over the tiles on M6 (up to 364 ps behind an INVx2 at global route in top-cts-9). Each driver
# of a pin over the slew limit less margin_pct is stepped up through the larger drives of its own function until
# that holds at the driver and its loads. Where no drive does, the net gets a buffer halfway to its far loads.
proc drive_sizes {master} {
  if {![regexp {^(.*?x)([0-9]+)(p[0-9]+)?([a-z]*)(_ASAP7_75t_[A-Z]+)$} $master -> stem whole fraction suffix library]} {
    return {}
  }
  set own [expr {$whole + ($fraction eq "" ? 0 : "0.[string range $fraction 1 end]")}]
  set sizes {}
  foreach cell [get_lib_cells */${stem}*${library}] {
    # Each corner's library holds the cell once.
    set name [get_name $cell]
    if {[get_property $cell dont_use] || \
        ![regexp "^[string map {\[ \\\[ \] \\\]} $stem](\[0-9\]+)(p\[0-9\]+)?$suffix$library\$" $name -> w f]} {
      continue
    }
    set drive [expr {$w + ($f eq "" ? 0 : "0.[string range $f 1 end]")}]
    if {$drive > $own} {
      dict set sizes $name $drive
    }
  }
  return [lmap entry [lsort -real -index 1 [lmap {name drive} $sizes {list $name $drive}]] {lindex $entry 0}]
}

# The centre of an instance pin's shapes, in database units.
proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A point off every macro: one that falls on a tile or an SRAM goes to the nearest of its edges, 1 um outside.
proc off_macros {x y} {
  set block [ord::get_db_block]
  set step [expr {[$block getDbUnitsPerMicron]}]
  for {set pass 0} {$pass < 4} {incr pass} {
    set inside ""
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        set inside $box
        break
      }
    }
    if {$inside eq ""} {
      return [list $x $y]
    }
    set moves [list \
      [list [expr {$x - [$inside xMin] + $step}] [expr {[$inside xMin] - $step}] $y] \
      [list [expr {[$inside xMax] - $x + $step}] [expr {[$inside xMax] + $step}] $y] \
      [list [expr {$y - [$inside yMin] + $step}] $x [expr {[$inside yMin] - $step}]] \
      [list [expr {[$inside yMax] - $y + $step}] $x [expr {[$inside yMax] + $step}]]]
    set core [$block getCoreArea]
    set best ""
    foreach move [lsort -real -index 0 $moves] {
      lassign $move cost new_x new_y
      if {$new_x >= [$core xMin] && $new_x <= [$core xMax] && $new_y >= [$core yMin] && $new_y <= [$core yMax]} {
        set best $move
        break
      }
    }
    if {$best eq ""} {
      return [list $x $y]
    }
    lassign $best cost x y
  }
  return [list $x $y]
}

# The loads of a net that lie over half its longest driver-to-load distance move behind a new buffer, placed
# halfway from the driver to their centre and off the macros; legalization then puts it in a row.
proc split_long_net {driver_name name} {
  set driver [sta::sta_to_db_pin [get_pins $driver_name]]
  set net [$driver getNet]
  if {[llength [$net getBTerms]]} {
    return 0
  }
  lassign [iterm_centre $driver] driver_x driver_y
  return [split_net $net $driver_x $driver_y $name]
}

# An input port's net is split the same way, from the port's pin. The port's driver is outside the block, so a
# split is the only repair for it.
proc split_port_net {port_name name} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  set box [$bterm getBBox]
  set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
  return [split_net [$bterm getNet] $driver_x $driver_y $name]
}

proc split_net {net driver_x driver_y name} {
  set block [ord::get_db_block]
  set loads {}
  set longest 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [iterm_centre $iterm] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    lappend loads [list $iterm $x $y $distance]
    set longest [expr {max($longest, $distance)}]
  }
  set far {}
  foreach load $loads {
    if {[lindex $load 3] > $longest / 2} {
      lappend far $load
    }
  }
  if {![llength $far]} {
    return 0
  }
  set centre_x 0
  set centre_y 0
  foreach load $far {
    set centre_x [expr {$centre_x + [lindex $load 1] / double([llength $far])}]
    set centre_y [expr {$centre_y + [lindex $load 2] / double([llength $far])}]
  }
  lassign [off_macros [expr {int(($driver_x + $centre_x) / 2)}] [expr {int(($driver_y + $centre_y) / 2)}]] x y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TOP_SPLIT_BUFFER)] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set far_net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $far_net
  foreach load $far {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $far_net
  }
  return 1
}

# Whether a pin is on a tile or an SRAM, whose views set their own slew limits.
proc on_macro {pin} {
  return [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
}

# Pins over the Liberty slew limit less margin_pct, as pin name and limit pairs, the report written to a file. The
# design limit is tightened for this report alone, and macro pins, which keep their own limits, are left out. A
# design limit stays once set, so it is then put far above every cell's, which gives back the cells' own.
proc slew_pins_over {margin_pct report} {
  set_max_transition [expr {$::env(TOP_MAX_SLEW_PS) * (1.0 - $margin_pct / 100.0)}] [current_design]
  report_check_types -max_slew -violators > $report
  set_max_transition 1e6 [current_design]
  set channel [open $report]
  set lines [split [read $channel] \n]
  close $channel
  set pins {}
  foreach line $lines {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name limit] && \
        ![on_macro [get_pins $pin_name]]} {
      lappend pins $pin_name $limit
    }
  }
  return $pins
}

proc upsize_slew_drivers {margin_pct report} {
  set drivers {}
  set ports {}
  foreach {pin_name limit} [slew_pins_over $margin_pct $report] {
    set net [get_nets -of_objects [get_pins $pin_name]]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      set key [list [get_full_name [$driver instance]] [get_full_name $driver]]
      if {![dict exists $drivers $key] || $limit < [dict get $drivers $key]} {
        dict set drivers $key $limit
      }
    }
    foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] {
      dict set ports [get_full_name $port] 1
    }
  }
  set sized 0
  set split 0
  set left 0
  foreach port_name [dict keys $ports] {
    if {[split_port_net $port_name slew_split_[incr ::slew_splits]]} {
      incr split
    } else {
      incr left
    }
  }
  dict for {key limit} $drivers {
    lassign $key inst_name driver_name
    set inst [get_cells $inst_name]
    set driver [get_pins $driver_name]
    set pins [get_pins -of_objects [get_nets -of_objects $driver]]
    set fits 0
    foreach size [drive_sizes [get_property $inst ref_name]] {
      replace_cell $inst $size
      set fits 1
      foreach pin $pins {
        if {![on_macro $pin] && [get_property $pin slew_max] > $limit} {
          set fits 0
          break
        }
      }
      if {$fits} break
    }
    if {$fits} {
      incr sized
    } elseif {[split_long_net $driver_name slew_split_[incr ::slew_splits]]} {
      incr split
    } else {
      incr left
    }
  }
  puts "slew drivers: [dict size $drivers] drivers and [dict size $ports] input ports of pins over the slew limit\
    less $margin_pct%, $sized sized to fit, $split nets split, $left left"
}

# LONG NETS OF FIXED DRIVERS
# A macro's output pin and an input port have a drive that the flow cannot size, and a long net behind one has
# only its route between it and the slew limit. rebuild-7's ECO routed u_tile[4]'s scan_out[6] to its output
# buffer (139.6 um from the pin) anew, and its slew at SS went from 200 ps to 366.2 ps against 320 ps, while the
# same nets of the three tiles beside it stayed under. So every such net whose farthest load lies more than
# limit_um from its driver is split once, whatever its slew reads before detailed routing; each part is then
# about half as long. rebuild-7's routed top had 70 such nets over 100 um, the scan nets of the ports and the
# tiles' scan outputs among them.
proc split_fixed_driver_nets {limit_um report} {
  set block [ord::get_db_block]
  set limit [expr {$limit_um * [$block getDbUnitsPerMicron]}]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set driver ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni $clock_ports} {
        set box [$bterm getBBox]
        set driver [list port [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
          [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        set driver [list pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" {*}[iterm_centre $iterm]]
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign $driver kind name driver_x driver_y
    set longest 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [iterm_centre $iterm] x y
        set longest [expr {max($longest, abs($x - $driver_x) + abs($y - $driver_y))}]
      }
    }
    if {$longest > $limit} {
      lappend nets [list $net $name $driver_x $driver_y $longest]
    }
  }
  set channel [open $report w]
  set split 0
  foreach entry $nets {
    lassign $entry net name driver_x driver_y longest
    set done [split_net $net $driver_x $driver_y long_split_[incr ::long_splits]]
    incr split $done
    puts $channel [format "%-40s %8.1f um %s" $name [expr {$longest / double([$block getDbUnitsPerMicron])}] \
      [expr {$done ? "split" : "not split"}]]
  }
  close $channel
  puts "long nets: [llength $nets] nets of input ports and macro outputs reach over $limit_um um, $split split"
  if {$split != [llength $nets]} {
    error "long nets: [expr {[llength $nets] - $split}] of them could not be split"
  }
}

# The flat check at FF read a tile's clock-to-output 4.3 ps shorter than the tile's fast view (rebuild-6, code_data[17]
# of u_tile[2] into u_collect), so hold repair takes the tiles' early delays at TOP_TILE_EARLY_DERATE in place of
# the SDC's 0.95. Signoff, the final reports and the hand-off views keep the SDC's derate.
proc derate_tiles_early {} {
  set tiles [get_cells -filter "ref_name == nsq_tile" *]
  if {[llength $tiles] != 8} {
    error "found [llength $tiles] tiles for the early derate"
  }
  set_timing_derate -early -cell_delay $::env(TOP_TILE_EARLY_DERATE) $tiles
}

# The SDC's port budgets count from the register nearest the mean clock arrival, which read_sdc picks with the
# parasitics of that moment. Read before its SPEF, the ECO of rebuild-7 took another register than signoff and read
# in_valid's hold into u_in_stage at +8.5 ps, where signoff read -1.2 ps. Read again after the SPEF, it read -1.3 ps.
# The ECO reads the SDC only after its SPEF; global route reads it again after its estimate.
proc constraints_on_parasitics {} {
  source $::env(FLOW_COMMON)/constraints.tcl
  set_propagated_clock [all_clocks]
  derate_tiles_early
}
