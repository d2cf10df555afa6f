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

# Hold misses under the target: SLVT cells on their data paths go to LVT, which is slower at every corner, as long
# as setup through the cell keeps its margin.
proc vt_swap_hold {hold_target_ps setup_margin_ps} {
  set swaps 0
  set entries {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max $hold_target_ps] {
    lappend entries [list [$path_end pin] [path_cells $path_end {_ASAP7_75t_SL$}]]
  }
  foreach entry $entries {
    lassign $entry endpoint cells
    foreach inst $cells {
      if {[get_property $endpoint slack_min] >= $hold_target_ps} break
      set master [get_property $inst ref_name]
      set twin [vt_twin $master L]
      if {$twin eq ""} continue
      replace_cell $inst $twin
      if {[output_slack $inst slack_max] < $setup_margin_ps} {
        replace_cell $inst $master
        continue
      }
      incr swaps
    }
  }
  puts "timing: [llength $entries] endpoints under the hold target; $swaps cells swapped to LVT"
}

# Setup misses under the margin: LVT cells on their data paths go to SLVT as long as hold through the cell keeps its
# margin and the SLVT share stays under the cap.
proc vt_swap_setup {setup_margin_ps hold_margin_ps slvt_cap} {
  set total 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_* $master] && ![regexp {^(FILLER|TAPCELL)} $master]} {
      incr total
      if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
    }
  }
  set swaps 0
  set entries {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max $setup_margin_ps] {
    lappend entries [list [$path_end pin] [path_cells $path_end {_ASAP7_75t_L$}]]
  }
  foreach entry $entries {
    lassign $entry endpoint cells
    foreach inst $cells {
      if {[get_property $endpoint slack_max] >= $setup_margin_ps} break
      if {$slvt + 1 > $slvt_cap * $total} break
      set master [get_property $inst ref_name]
      set twin [vt_twin $master SL]
      if {$twin eq ""} continue
      replace_cell $inst $twin
      if {[output_slack $inst slack_min] < $hold_margin_ps} {
        replace_cell $inst $master
        continue
      }
      incr swaps
      incr slvt
    }
  }
  puts "timing: [llength $entries] endpoints under the setup margin; $swaps cells swapped to SLVT ($slvt of $total cells SLVT)"
}

# TEST ENABLES OF CLONED CLOCK GATES
# The tree builder splits a clock gate with many registers into clones, whose test enables join the original's net
# of the scan enable's tree, often far from it. The functional mode holds scan_en at 0, so repair never sees that
# wire (491 to 594 ps of slew at global route on top-route-3). Each clone gets a buffer of its own beside the net's
# driver, with its own wire to the clone.
proc repair_test_enables {buffer_master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  foreach inst [$block getInsts] {
    if {![string match clone* [$inst getName]] || ![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm SE]
    set net [$enable getNet]
    if {$net eq "NULL"} continue
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq ""} continue
    set name [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
    set buffer [odb::dbInst_create $block $master test_enable_$name]
    lassign [$driver getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block test_enable_$name]
    [$buffer findITerm A] connect $net
    $enable disconnect
    $enable connect $branch
    [$buffer findITerm Y] connect $branch
    puts "test enables: [$inst getName] gets its own buffer beside [$driver getName]"
  }
}
