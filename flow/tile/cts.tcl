source $::env(FLOW_COMMON)/libraries.tcl
read_db $::env(TILE_DIR)/5_placed.odb
source $::env(FLOW_COMMON)/constraints.tcl
source $::env(FLOW_COMMON)/rc.tcl
set_dont_use $::env(DONT_USE_REPAIR)
set reports $::env(TILE_DIR)/reports
file mkdir $reports

# CLOCK TREE
# LVT buffers only, so that SLVT stays on the engine loop. The builder balances the branches behind the root and
# slot gates against the ungated port registers with chains of delay buffers, which keeps one insertion delay at
# the ports. Its dummy loads stay. They sit on gated leaf nets, and their 20 um2 (0.4% of the core) keep the tile
# at the 57% floor of its utilization target.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets

# TREE SIZING
# The builder makes every delay buffer of its root cell (BUFx12f) for a fanout of one, and sizes the trunk far
# above its slew. Both switch in every enabled cycle, ungated or behind a root gate, so both are resized here.
# Each chain then gets back the arrival that the builder gave its tail, moved by the mean shift of the registers
# that no chain feeds, which keeps the balance between the chained and the plain branches.
set block [ord::get_db_block]
estimate_parasitics -placement

proc is_delay_buffer {inst} {
  string match delaybuf_* [lindex [split [$inst getName] /] end]
}

proc arrival {iterm} {
  get_property [get_pins [$iterm getName]] arrival_max_rise
}

proc delay_chain {head} {
  set chain [list $head]
  while 1 {
    set loads {}
    foreach iterm [[[[lindex $chain end] findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1 || ![is_delay_buffer [lindex $loads 0]]} {
      return $chain
    }
    lappend chain [lindex $loads 0]
  }
}

proc behind_chain {net} {
  global behind
  if {![info exists behind($net)]} {
    set behind($net) 0
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set input [$inst findITerm CLK]
      if {$input eq "NULL"} {
        set input [$inst findITerm A]
      }
      if {[is_delay_buffer $inst]} {
        set behind($net) 1
      } elseif {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set behind($net) [behind_chain [$input getNet]]
      }
    }
  }
  return $behind($net)
}

proc mean_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [arrival $iterm]}]
  }
  expr {$total / [llength $iterms]}
}

# Chains and reference registers
set chains {}
foreach inst [$block getInsts] {
  if {[is_delay_buffer $inst]} {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![is_delay_buffer [$driver getInst]]} {
      set chain [delay_chain $inst]
      lappend chains [list $chain [arrival [[lindex $chain end] findITerm Y]]]
    }
  }
}
set reference {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter is_register_clock] {
  set iterm [sta::sta_to_db_pin $pin]
  if {![behind_chain [$iterm getNet]]} {
    lappend reference $iterm
  }
}
set reference_before [mean_arrival $reference]

# Trunk
# Top down, each buffer between the clock pin and the first gates takes the smallest size that keeps its loads
# under 45 ps of slew at SS, which leaves TT well inside the 60 ps clock slew limit.
set trunk_sizes {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set trunk_slew_limit 45
set trunk {}
set nets [list [$block findNet clk_core]]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set leaf [lindex [split [$inst getName] /] end]
      if {![$iterm isInputSignal] || ![string match clkbuf* $leaf] && ![string match delaybuf* $leaf]} {
        continue
      }
      if {[string match clkbuf* $leaf]} {
        lappend trunk $inst
      }
      lappend next [[$inst findITerm Y] getNet]
    }
  }
  set nets $next
}
foreach inst $trunk {
  set output [$inst findITerm Y]
  set original [[$inst getMaster] getName]
  foreach size $trunk_sizes {
    replace_cell [get_cells [$inst getName]] $size
    estimate_parasitics -placement
    set worst 0
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set worst [expr {max($worst, [get_property [get_pins [$iterm getName]] slew_max])}]
      }
    }
    if {$worst <= $trunk_slew_limit || $size eq [lindex $trunk_sizes end]} {
      break
    }
  }
  puts [format "trunk %s: %s to %s, %.1f ps" [$inst getName] $original $size $worst]
}

# Delay chains
# BUFx3 stages at a third of the internal power, and a BUFx6f at the tail, which drives the chain's own loads.
set delay_cell BUFx3_ASAP7_75t_L
foreach entry $chains {
  foreach inst [lindex $entry 0] {
    replace_cell [get_cells [$inst getName]] $delay_cell
  }
  replace_cell [get_cells [[lindex $entry 0 end] getName]] BUFx6f_ASAP7_75t_L
}
estimate_parasitics -placement
set shift [expr {[mean_arrival $reference] - $reference_before}]
puts [format "reference registers: %d, mean arrival %.1f ps, moved %+.1f ps" [llength $reference] \
  $reference_before $shift]

# Stage count
# Stages are added or removed at the head of a chain, where the input net stays the same.
set added 0
set rebuilt {}
foreach entry $chains {
  lassign $entry chain target
  set head [lindex $chain 0]
  set tail [lindex $chain end]
  set target [expr {$target + $shift}]
  set stage [expr {[arrival [$head findITerm Y]] - [arrival [$head findITerm A]]}]
  set stages [expr {($target - [arrival [$tail findITerm Y]]) / $stage}]
  set change [expr {max(round($stages), 1 - [llength $chain])}]
  for {set k 0} {$k < $change} {incr k} {
    set input [[$head findITerm A] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $delay_cell] delaybuf_added_$added]
    set net [odb::dbNet_create $block delaynet_added_$added]
    incr added
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    [$head findITerm A] disconnect
    [$head findITerm A] connect $net
    $buffer setLocation {*}[$head getLocation]
    $buffer setPlacementStatus PLACED
    set head $buffer
  }
  for {set k 0} {$k < -$change} {incr k} {
    set input [[$head findITerm A] getNet]
    set output [[$head findITerm Y] getNet]
    set next [[lindex [lsearch -all -inline -not [$output getITerms] [$head findITerm Y]] 0] getInst]
    [$next findITerm A] disconnect
    [$next findITerm A] connect $input
    odb::dbInst_destroy $head
    odb::dbNet_destroy $output
    set head $next
  }
  lappend rebuilt [list $tail [llength $chain] $change $target]
}
estimate_parasitics -placement
foreach entry $rebuilt {
  lassign $entry tail stages change target
  puts [format "delay chain to %s: %d stages %+d, tail at %.1f ps against %.1f" \
    [[[$tail findITerm Y] getNet] getName] $stages $change [arrival [$tail findITerm Y]] $target]
}
puts [format "reference registers: mean arrival %.1f ps" [mean_arrival $reference]]

set_placement_padding -global -left 1 -right 1
detailed_placement
source $::env(FLOW_COMMON)/scan_reorder.tcl

# PORT BUDGETS AFTER THE TREE
# The budgets count from the mean arrival at the registers, so the SDC is read again once the tree is in.
set ::clock_tree_built 1
source $::env(FLOW_COMMON)/constraints.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1 > $reports/cts_latency.rpt

# TIMING REPAIR
# Hold is repaired a second time with scan_en free, so that the shift paths (chain flop to chain flop, and the
# enable to every SE pin) get their buffers here and not at the top. The functional SDC gives scan_en a budget of
# the core clock, which its 2,000-pin tree cannot meet, so that pass may break setup on the enable: shift runs at
# 10 ns, and the functional mode holds scan_en at 0.
repair_timing -setup -repair_tns 100 -skip_vt_swap -skip_crit_vt_swap
repair_timing -hold -hold_margin 6
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 6 -allow_setup_violations
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner ss -group_path_count 30 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/cts_setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -digits 1 > $reports/cts_hold_ff.rpt
report_design_area

write_db $::env(TILE_DIR)/5_1_cts.odb
