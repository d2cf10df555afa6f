# CLOCK BRANCHES
proc mean_arrival {pins property} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin $property]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc arrival_range {pins property} {
  set times [lsort -real [lmap pin $pins {get_property $pin $property}]]
  return [list [lindex $times 0] [lindex $times end]]
}

# Nets of the clk_core tree, from the port down through its buffers, or of the subtree below one gate's output
# net when root names that net.
proc clock_tree_nets {{root clk_core}} {
  set queue [list [[ord::get_db_block] findNet $root]]
  set nets {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[string match clock_branch_* [$net getName]]} {
      continue
    }
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return $nets
}

# The arrival where a tree net starts, read at its earliest load.
proc net_start_arrival {net property} {
  set times {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend times [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] $property]
    }
  }
  if {![llength $times]} {
    return ""
  }
  return [tcl::mathfunc::min {*}$times]
}

proc net_start_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

# A buffer beside a set of clock gates, hung on the tree net that brings the given pins nearest the target arrival
# (property arrival_min_rise for FF, arrival_max_rise for SS). The branch delay is first guessed from the nearest
# net and then measured on each trial. With a fast_target, the pins' mean at FF (arrival_min_rise) is held to it
# too, and a trial's error is the larger of the two: a branch with a long tap wire slows less from SS to FF than
# the rest of the tree, and in rebuild-4 put input lane 1's registers at the mean at SS but 131 ps after it at FF.
# With a reach, taps within reach_um of the gates are tried first, and further ones only when no near tap comes
# within TOP_TAP_TOLERANCE_PS: in rebuild-5 input lanes 1 and 2 took taps 125 um away, whose routed wire put their
# registers 32 ps later at FF and 45 ps at SS than the placement estimate had.
# With a tree_root, the taps are the buffered nets below that gate output net instead of the clk_core tree: a gate
# below another gate moves within the upper gate's subtree and stays behind it.
proc hang_branch {name gate_pins target_pins target property {fast_target ""} {reach_um ""} {tree_root clk_core}} {
  set block [ord::get_db_block]
  set x 0
  set y 0
  foreach pin $gate_pins {
    lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] gate_x gate_y
    set x [expr {$x + $gate_x / [llength $gate_pins]}]
    set y [expr {$y + $gate_y / [llength $gate_pins]}]
  }
  set tree [clock_tree_nets $tree_root]
  foreach pin $gate_pins {
    set net [[[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]] getNet]
    if {$net ne "NULL" && $net ni $tree && ![string match *_detached [$net getName]]} {
      error "[get_full_name $pin] is behind a clock gate, and a branch of its own would bypass it"
    }
  }
  set candidates {}
  # A tree net whose loads have all moved to an earlier branch is no tap.
  foreach net $tree {
    set arrival [net_start_arrival $net $property]
    if {$arrival eq ""} {
      continue
    }
    lassign [net_start_location $net] net_x net_y
    set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / 1000.0}]
    lappend candidates [list $net $arrival $distance]
  }
  set far {}
  if {$reach_um ne ""} {
    set near {}
    foreach candidate $candidates {
      if {[lindex $candidate 2] <= $reach_um} {
        lappend near $candidate
      } else {
        lappend far $candidate
      }
    }
    set candidates $near
  }

  set master [[ord::get_db] findMaster $::env(TOP_BRANCH_BUFFER)]
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block $name]
  $branch setSigType CLOCK
  [$buffer findITerm Y] connect $branch
  foreach pin $gate_pins {
    set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $branch
  }
  set input [$buffer findITerm A]

  set branch_delay ""
  set tried {}
  set best ""
  set trials [expr {$fast_target eq "" ? 6 : 10}]
  foreach phase [list $candidates $far] {
    if {$best ne "" && [lindex $best 1] <= $::env(TOP_TAP_TOLERANCE_PS)} {
      break
    }
    for {set trial 0} {$trial < $trials} {incr trial} {
      set pick ""
      set pick_cost ""
      foreach candidate $phase {
        lassign $candidate net start distance
        if {$net in $tried} {
          continue
        }
        if {$branch_delay eq ""} {
          set cost $distance
        } else {
          set cost [expr {abs($start + $branch_delay - $target) + 0.05 * $distance}]
        }
        if {$pick eq "" || $cost < $pick_cost} {
          set pick $candidate
          set pick_cost $cost
        }
      }
      if {$pick eq ""} {
        break
      }
      lassign $pick net start distance
      lappend tried $net
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $net
      estimate_parasitics -placement
      set arrival [mean_arrival $target_pins $property]
      set branch_delay [expr {$arrival - $start}]
      set error [expr {abs($arrival - $target)}]
      set fast_text ""
      if {$fast_target ne ""} {
        set fast_arrival [mean_arrival $target_pins arrival_min_rise]
        set error [expr {max($error, abs($fast_arrival - $fast_target))}]
        set fast_text [format ", at FF %.1f ps, target %.1f ps" $fast_arrival $fast_target]
      }
      puts [format "branch %s: tap %s at %.1f ps, %.0f um away, pins at %.1f ps, target %.1f ps%s" \
        $name [$net getName] $start $distance $arrival $target $fast_text]
      if {$best eq "" || $error < [lindex $best 1]} {
        set best [list $net $error]
      }
      if {$error <= 8.0} {
        break
      }
    }
  }
  $input disconnect
  $input connect [lindex $best 0]
  estimate_parasitics -placement
}

# SRAM gates that share a row (the same bank height, within 10 um) get a buffer at their centre, on the given net.
# The buffers' input pins are returned for hang_branch.
proc sram_row_buffers {name gate_pins net} {
  set block [ord::get_db_block]
  set rows {}
  foreach pin $gate_pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    dict lappend rows [expr {[lindex [$inst getLocation] 1] / 10000}] $inst
  }
  set master [[ord::get_db] findMaster $::env(TOP_SRAM_ROW_BUFFER)]
  set inputs {}
  set index 0
  foreach row [lsort -integer [dict keys $rows]] {
    set gates [dict get $rows $row]
    set x 0
    set y 0
    foreach gate $gates {
      lassign [$gate getLocation] gate_x gate_y
      set x [expr {$x + $gate_x / [llength $gates]}]
      set y [expr {$y + $gate_y / [llength $gates]}]
    }
    set row_name ${name}_row[incr index]
    set buffer [odb::dbInst_create $block $master ${row_name}_buffer]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set row_net [odb::dbNet_create $block $row_name]
    $row_net setSigType CLOCK
    [$buffer findITerm Y] connect $row_net
    foreach gate $gates {
      set iterm [$gate findITerm CLK]
      $iterm disconnect
      $iterm connect $row_net
    }
    [$buffer findITerm A] connect $net
    lappend inputs [get_pins ${row_name}_buffer/A]
  }
  puts "$name: [llength [concat {*}[dict values $rows]]] gates in $index rows"
  return $inputs
}

# Whether a clock pin hangs on the ungated clk_core tree.
proc on_core_tree {pin} {
  set net [[[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]] getNet]
  return [expr {$net ne "NULL" && $net in [clock_tree_nets]}]
}

# Clock pins of the top's own clk_core registers, without the banks, tiles and clock gates.
proc core_register_clocks {} {
  set cells {}
  foreach cell [all_registers -clock clk_core -cells] {
    set master [get_property $cell ref_name]
    if {$master ni {nsq_tile fakeregfile_128x64} && ![string match ICG* $master]} {
      lappend cells $cell
    }
  }
  return [get_pins -of_objects $cells -filter "is_clock"]
}

# The registers on port paths, by name: those that the data and scan inputs reach and those that drive the outputs.
proc port_register_names {} {
  set names {}
  foreach cell [get_cells -of_objects [get_fanout -from [get_ports -filter "direction == input" {in_* cfg_* scan_in*}] \
    -endpoints_only -flat]] {
    dict set names [get_full_name $cell] 1
  }
  foreach cell [get_fanin -to [get_ports {out_* cfg_* scan_out*}] -startpoints_only -only_cells -flat] {
    dict set names [get_full_name $cell] 1
  }
  return $names
}

# The clock pins of the registers behind one clock gate.
proc gated_clock_pins {gate} {
  set pins {}
  foreach cell [get_cells -of_objects [get_fanout -from [get_pins [get_full_name $gate]/GCLK] -endpoints_only -flat]] {
    foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
      lappend pins $pin
    }
  }
  return $pins
}

# The clock gate in front of a register's clock pin, through the tree's buffers, or nothing.
proc clock_gate_of {pin} {
  set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]]
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [get_cells [$inst getName]]
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set iterm [$inst findITerm A]
  }
}

# Arrivals of the SRAM branches, the tiles and the registers at both corners.
proc report_clock_branches {file gate_pins macro_pins driver_clocks} {
  set lines {}
  foreach {group pins} $macro_pins {
    set drivers [dict get $driver_clocks $group]
    foreach {corner property} {ss arrival_max_rise ff arrival_min_rise} {
      set driver_mean [mean_arrival $drivers $property]
      lassign [arrival_range $pins $property] low high
      lappend lines [format "%-6s %-3s input registers %7.1f  macro clock pins %7.1f..%7.1f  ahead %6.1f..%6.1f ps" \
        $group $corner $driver_mean $low $high [expr {$driver_mean - $high}] [expr {$driver_mean - $low}]]
    }
  }
  set registers [core_register_clocks]
  set tiles [get_pins -hier u_tile*/clk_core]
  foreach {corner property} {ss arrival_max_rise ff arrival_min_rise} {
    lassign [arrival_range $registers $property] low high
    lappend lines [format "clk_core %-3s registers mean %7.1f  range %7.1f..%7.1f ps" $corner \
      [mean_arrival $registers $property] $low $high]
    lassign [arrival_range $tiles $property] low high
    lappend lines [format "clk_core %-3s tile clock pins %7.1f..%7.1f ps" $corner $low $high]
  }
  set text [join $lines \n]
  puts $text
  set channel [open $file a]
  puts $channel $text
  close $channel
}

# Port registers outside +-window_ps of the register mean, at SS and at FF.
proc report_port_window {port_registers window_ps} {
  set pins [core_register_clocks]
  foreach {corner property} {ss arrival_max_rise ff arrival_min_rise} {
    set mean [mean_arrival $pins $property]
    set outside 0
    set count 0
    set worst 0.0
    foreach pin $pins {
      if {![dict exists $port_registers [get_full_name [$pin instance]]]} {
        continue
      }
      incr count
      set offset [expr {[get_property $pin $property] - $mean}]
      if {abs($offset) > $window_ps} {
        incr outside
      }
      if {abs($offset) > abs($worst)} {
        set worst $offset
      }
    }
    puts [format "port window %s: %d of %d port registers over %.1f ps from the mean, worst %+.1f ps" \
      $corner $outside $count $window_ps $worst]
  }
}

# LEAF BUFFERS
# The tree builder leaves some leaf buffers at their branch point, 50 to 100 um from their registers (input lane
# 0's leaves along the west strip, coef_middle_clk's along the spine), and signoff read up to 109 ps of clock slew
# at TT there in rebuild-3. A leaf buffer further than reach_um from the centre of its sinks is moved to that
# centre, so that the long wire is on its parent net, which has few loads. Buffers that drive a tile, an SRAM,
# another buffer or a port register stay, since a moved leaf shifts its registers' arrivals: in top-cts-5 the
# moved leaves of input lane 0 put its port registers 70 ps late at TT, outside their window.
proc place_leaf_buffers {reach_um port_registers} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {$iterm eq $output} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]] || [$master isBlock] || \
          [dict exists $port_registers [[$iterm getInst] getName]]} {
        set leaf 0
        break
      }
      lappend sinks [[$iterm getInst] getLocation]
    }
    if {!$leaf || ![llength $sinks]} {
      continue
    }
    set x 0
    set y 0
    foreach location $sinks {
      incr x [lindex $location 0]
      incr y [lindex $location 1]
    }
    set x [expr {$x / [llength $sinks]}]
    set y [expr {$y / [llength $sinks]}]
    lassign [$inst getLocation] buffer_x buffer_y
    if {abs($buffer_x - $x) + abs($buffer_y - $y) > 1000 * $reach_um} {
      $inst setLocation $x $y
      incr moved
    }
  }
  puts "leaf buffers: $moved moved to the centre of their sinks"
}

# A register that the tree builder hung on a net of buffers, further than reach_um from its driver, gets a buffer
# of its own beside it (u_in_stage/wait_count[1] on a third-level net read 108.8 ps in rebuild-3). The new buffer is
# a copy of that driver on the driver's own input net, so the register keeps its depth in the tree and about its
# arrival, which the port registers' window needs.
proc buffer_far_registers {reach_um} {
  set block [ord::get_db_block]
  set buffered 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set buffers 0
    set registers {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        incr buffers
      } elseif {![[$inst getMaster] isBlock]} {
        lappend registers $iterm
      }
    }
    if {$driver eq "" || !$buffers || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set parent [[$driver findITerm A] getNet]
    lassign [$driver getLocation] driver_x driver_y
    foreach iterm $registers {
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) <= 1000 * $reach_um} {
        continue
      }
      set name clock_leaf_[incr buffered]
      set buffer [odb::dbInst_create $block [$driver getMaster] ${name}_buffer]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $parent
      set leaf [odb::dbNet_create $block $name]
      $leaf setSigType CLOCK
      [$buffer findITerm Y] connect $leaf
      $iterm disconnect
      $iterm connect $leaf
    }
  }
  puts "leaf buffers: $buffered registers on buffer nets got a buffer of their own at their driver's depth"
}

# The buffer that drives a net, or "" when its driver is no buffer.
proc buffer_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[string match BUF* [[$driver getMaster] getName]]} {
        return $driver
      }
      return ""
    }
  }
  return ""
}

# A copy of a clock buffer on its own input net, placed at x y, that takes over the given load pins on a net named
# after it.
proc copy_driver {driver name x y loads} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [$driver getMaster] ${name}_buffer]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

# A tile whose clock pin lies further than reach_um from the leaf buffer that drives it gets a copy of that buffer
# on the buffer's own input net, which keeps its depth in the tree. The tree builder put u_tile[6]'s pin 103 um
# from its leaf in rebuild-9, at 137 ps of slew at TT. The copy goes three quarters of the way to the pin, because
# the tile's pin is the heavier load: halfway, the pin read 62 ps at TT on placement parasitics and the copy's
# input 25 ps. Tiles within reach_um keep their leaf.
proc buffer_far_tiles {reach_um} {
  set block [ord::get_db_block]
  set buffered 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "nsq_tile"} {
      continue
    }
    set iterm [$inst findITerm clk_core]
    set driver [buffer_driver [$iterm getNet]]
    if {$driver eq ""} {
      continue
    }
    lassign [iterm_centre $iterm] pin_x pin_y
    lassign [$driver getLocation] driver_x driver_y
    if {abs($pin_x - $driver_x) + abs($pin_y - $driver_y) <= 1000 * $reach_um} {
      continue
    }
    copy_driver $driver clock_tile_[incr buffered] [expr {($pin_x * 3 + $driver_x) / 4}] \
      [expr {($pin_y * 3 + $driver_y) / 4}] [list $iterm]
    puts [format "leaf buffers: %s gets its own copy of %s, %.0f um from its pin" [$inst getName] [$driver getName] \
      [expr {(abs($pin_x - $driver_x) + abs($pin_y - $driver_y)) / 1000.0}]]
  }
}

# CLOCK NET SLEW
# The tree builder's level-3 nets each reach eight to ten leaf buffers over up to 110 um, and in rebuild-9 their
# far loads read up to 149 ps of slew at TT once routed (clknet_3_1_0_clk_core_regs), against 68 ps on placement
# parasitics. A buffer-driven clock net whose slowest load reads over limit_ps at SS is split: the loads over half
# the driver's longest reach move to a copy of the driver, placed at their centre and off the macros, on the
# driver's own input net, which keeps their depth in the tree. When every load is in the far half, the driver sits
# away from a single cluster of loads and moves to their centre instead: in int-3 the leaf buffer of ten input lane
# 3 registers stood 55 um from them, since the leaf step leaves port registers' leaves in place, and signoff read
# 65.6 ps of clock slew at TT there once routed (64.4 ps at SS on placement parasitics). The port-register step
# that follows brings the port registers back to their window. A driver fed from a port is left, since its copy
# would load the port.
proc split_slow_clock_nets {limit_ps} {
  set block [ord::get_db_block]
  set split 0
  set moved 0
  set nets {}
  # The slews are read before the first split, which leaves the split nets without parasitics.
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin ne ""} {
          set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
      }
    }
    if {$worst > $limit_ps} {
      lappend nets [list $net $worst]
    }
  }
  foreach entry $nets {
    lassign $entry net worst
    set driver [buffer_driver $net]
    if {$driver eq ""} {
      continue
    }
    set parent [[$driver findITerm A] getNet]
    if {[llength [$parent getBTerms]]} {
      continue
    }
    set loads {}
    set longest 0
    lassign [$driver getLocation] driver_x driver_y
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [iterm_centre $iterm] x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      lappend loads [list $iterm $x $y $distance]
      set longest [expr {max($longest, $distance)}]
    }
    if {[llength $loads] < 2} {
      continue
    }
    set far {}
    set centre_x 0.0
    set centre_y 0.0
    foreach load $loads {
      if {[lindex $load 3] > $longest / 2} {
        lappend far $load
      }
    }
    if {![llength $far]} {
      continue
    }
    foreach load $far {
      set centre_x [expr {$centre_x + [lindex $load 1] / double([llength $far])}]
      set centre_y [expr {$centre_y + [lindex $load 2] / double([llength $far])}]
    }
    lassign [off_macros [expr {int($centre_x)}] [expr {int($centre_y)}]] x y
    if {[llength $far] == [llength $loads]} {
      # Every load lies in the far half: the driver sits away from one cluster of loads, so the driver itself moves
      # to their centre and the long wire goes to its input net.
      $driver setLocation $x $y
      incr moved
      puts [format "clock slew: %s at %.1f ps, its driver %s moves %.0f um to the centre of its %d loads" \
        [$net getName] $worst [$driver getName] [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / 1000.0}] \
        [llength $loads]]
      continue
    }
    copy_driver $driver clock_split_[incr split] $x $y [lmap load $far {lindex $load 0}]
    puts [format "clock slew: %s at %.1f ps, %d of %d loads move to a copy of %s" [$net getName] $worst \
      [llength $far] [llength $loads] [$driver getName]]
  }
  puts "clock slew: $split clock nets over $limit_ps ps at SS split, $moved drivers moved to their loads"
}
