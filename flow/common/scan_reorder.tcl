# SCAN ORDER BY CLOCK BRANCH
# The chains were stitched by location before the tree existed, so consecutive flops often sat on branches of
# different arrival, and hold repair then buffered most scan inputs. Each chain keeps its flops, its first and its
# last, and the others are put in order of their clock gate and then their leaf net, each group in the order that
# it had along the chain. A chain then changes leaf only once a leaf, and changes gate only once a gate.
set block [ord::get_db_block]

proc scan_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc scan_single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
}

# The scan flop behind an SI pin, through the buffers that repair put on the way, or the port at a chain's head.
proc scan_predecessor {si} {
  set net [$si getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return "port"
    }
    set driver [scan_net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return $inst
    }
    set input [scan_single_input $inst]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The clock gate above a clock net, or "root" for the ungated tree.
proc scan_clock_gate {net} {
  while {$net ne "NULL"} {
    set driver [scan_net_driver $net]
    if {$driver eq "NULL"} {
      return root
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [scan_single_input $inst]
    if {$input eq "NULL"} {
      return root
    }
    set net [$input getNet]
  }
  return root
}

# Buffers left without loads once an SI pin moves.
proc scan_remove_dead_buffers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    set driver [scan_net_driver $net]
    if {$loads > 0 || $driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return
    }
    set input [scan_single_input $inst]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# A group holding the chain's first or last flop goes first or last, the others by their mean place in the chain.
proc scan_group_rank {indices group first_group last_group} {
  if {$group eq $first_group} {
    return -1.0
  }
  if {$group eq $last_group} {
    return 1e9
  }
  return [expr {[tcl::mathop::+ {*}$indices] / double([llength $indices])}]
}

# CHAINS AS STITCHED
set successor [dict create]
set heads {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set predecessor [scan_predecessor [$inst findITerm SI]]
  if {$predecessor eq "port"} {
    lappend heads $inst
  } elseif {$predecessor ne ""} {
    dict set successor [$predecessor getName] $inst
  }
}

set crossings_before 0
set crossings_after 0
set reordered 0
foreach head $heads {
  set chain [list $head]
  set seen [dict create [$head getName] 1]
  set inst $head
  while {[dict exists $successor [$inst getName]]} {
    set inst [dict get $successor [$inst getName]]
    if {[dict exists $seen [$inst getName]]} {
      error "scan reorder: chain through [$head getName] loops at [$inst getName]"
    }
    dict set seen [$inst getName] 1
    lappend chain $inst
  }
  if {[llength $chain] < 4} {
    continue
  }

  # Group keys: gate, then leaf net. The first and the last flop keep their places.
  set gate_index [dict create]
  set leaf_index [dict create]
  set entries {}
  set index 0
  foreach inst $chain {
    set leaf [[$inst findITerm CLK] getNet]
    set gate [scan_clock_gate $leaf]
    set leaf_name [$leaf getName]
    dict lappend gate_index $gate $index
    dict lappend leaf_index $leaf_name $index
    lappend entries [list $inst $gate $leaf_name $index]
    incr index
  }
  set last [expr {[llength $chain] - 1}]
  set first_entry [lindex $entries 0]
  set last_entry [lindex $entries end]
  set keyed {}
  foreach entry [lrange $entries 1 end-1] {
    lassign $entry inst gate leaf index
    set gate_rank [scan_group_rank [dict get $gate_index $gate] $gate [lindex $first_entry 1] [lindex $last_entry 1]]
    set leaf_rank [scan_group_rank [dict get $leaf_index $leaf] $leaf [lindex $first_entry 2] [lindex $last_entry 2]]
    lappend keyed [list $inst $gate_rank $leaf_rank $index $leaf]
  }
  set keyed [lsort -real -index 3 $keyed]
  set keyed [lsort -real -index 2 $keyed]
  set keyed [lsort -real -index 1 $keyed]
  set order [concat [list [lindex $first_entry 0]] [lmap item $keyed {lindex $item 0}] [list [lindex $last_entry 0]]]

  for {set position 1} {$position <= $last} {incr position} {
    set previous_leaf [[[lindex $chain [expr {$position - 1}]] findITerm CLK] getNet]
    set this_leaf [[[lindex $chain $position] findITerm CLK] getNet]
    incr crossings_before [expr {$previous_leaf ne $this_leaf}]
    set previous_leaf [[[lindex $order [expr {$position - 1}]] findITerm CLK] getNet]
    set this_leaf [[[lindex $order $position] findITerm CLK] getNet]
    incr crossings_after [expr {$previous_leaf ne $this_leaf}]
  }

  # Restitch. Each SI pin but the first moves to its new predecessor's QN net.
  for {set position 1} {$position <= $last} {incr position} {
    set inst [lindex $order $position]
    set source [[[lindex $order [expr {$position - 1}]] findITerm QN] getNet]
    set si [$inst findITerm SI]
    set old [$si getNet]
    if {$old eq $source} {
      continue
    }
    $si disconnect
    $si connect $source
    scan_remove_dead_buffers $old
  }
  incr reordered
}
if {$reordered == 0} {
  error "scan reorder: no chain of scan flops found"
}
puts "scan reorder: $reordered chains, leaf changes along the chains $crossings_before before, $crossings_after after"
