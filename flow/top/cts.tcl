source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] clock_procs.tcl]
source [file join [file dirname [info script]] timing_procs.tcl]
read_db $::env(TOP_BUILD)/5_place.odb
source $::env(FLOW_COMMON)/constraints.tcl
source $::env(FLOW_COMMON)/rc.tcl
set_dont_use $::env(DONT_USE_REPAIR)
set block [ord::get_db_block]
set reports $::env(TOP_BUILD)/reports
file mkdir $reports

# SRAM CLOCK GATES
# Each bank's read and write gates drive one 25 fF macro pin, which an ICGx1 reaches with a 140 ps slew at FF.
set sram_gates [get_cells -hier *_bank*/*_gate/icg]
foreach gate $sram_gates {
  replace_cell [get_full_name $gate] $::env(TOP_SRAM_GATE_CELL)
}

# The registers that write and address each bank group, read before the tree exists.
set groups {west *input_bank* east *output_bank*}
foreach {group pattern} $groups {
  set drivers {}
  foreach pin [get_pins -hier $pattern/ram/*_in*] {
    foreach cell [get_fanin -to $pin -startpoints_only -only_cells -flat] {
      if {[get_property $cell ref_name] ni {fakeregfile_128x64 nsq_tile}} {
        dict set drivers [get_full_name $cell] 1
      }
    }
  }
  set driver_clocks($group) [get_pins [lmap cell [dict keys $drivers] {string cat $cell /CLK}]]
  set gate_pins($group) [get_pins -hier $pattern/*_gate/icg/CLK]
  set macro_pins($group) [get_pins -hier $pattern/ram/*clk]
  puts "$group banks: [llength $gate_pins($group)] clock gates, [dict size $drivers] registers on their inputs"
}

# The SRAM gates leave clk_core before the tree is built and join their own branch afterwards, so that the tree
# builder neither balances them with the registers nor puts them on the tiles' macro tree.
set branch_net [odb::dbNet_create $block sram_clock_detached]
foreach gate $sram_gates {
  set iterm [[sta::sta_to_db_inst $gate] findITerm CLK]
  $iterm disconnect
  $iterm connect $branch_net
}

# PORT REGISTERS BY DATABASE NAME
set port_register_insts {}
foreach cell [concat \
  [get_cells -of_objects [get_fanout -from [get_ports -filter "direction == input" {in_* cfg_* scan_in*}] -endpoints_only -flat]] \
  [get_fanin -to [get_ports {out_* cfg_* scan_out*}] -startpoints_only -only_cells -flat]] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst ne "NULL"} {
    dict set port_register_insts [$inst getName] 1
  }
}

# CLOCK TREE
# clk_core runs from its north pin over the tiles, the top's gates and its registers. The tiles are sinks with the
# insertion delay of their timing view. clk_cfg gets its own small tree.
# The tree builder inserts its delay buffers with the root buffer's cell. Dummy loads are left out, because the
# 106 of them above the gates drew 0.45 mW in every run of rebuild-9 and the tree balances as well without them.
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -root_buf $::env(TOP_CTS_ROOT_BUFFER) -buf_list $::env(TOP_CTS_BUFFERS)
place_leaf_buffers $::env(TOP_LEAF_REACH_UM) $port_register_insts
buffer_far_registers $::env(TOP_LEAF_REACH_UM)
buffer_far_tiles $::env(TOP_TILE_REACH_UM)

# CLOCK PORTS
# The tree's root sits at the centre of its sinks, 140 um from the north pin, and the port's driving cell left
# 113 ps of slew at the root's input at TT on rebuild-9's tree. A buffer beside each clock pin drives that wire, and
# every sink of the clock moves by the same delay.
foreach clock_port {clk_core clk_cfg} {
  set box [[$block findBTerm $clock_port] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {[$box yMin] - 3 * [$block getDbUnitsPerMicron]}]
  set buffer [insert_buffer -buffer_cell $::env(TOP_CLOCK_PORT_BUFFER) -net [get_nets $clock_port] \
    -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]] \
    -buffer_name ${clock_port}_port_buffer -net_name ${clock_port}_port]
  [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet] setSigType CLOCK
}

# CLOCK NET SLEW
set_propagated_clock [all_clocks]
estimate_parasitics -placement
split_slow_clock_nets $::env(TOP_CLOCK_SPLIT_SLEW_PS)

# SRAM BRANCHES
# Each bank group gets a buffer beside its gates, hung on the tree net that clocks its macro pins ahead of their
# input registers by TOP_SRAM_ADVANCE_PS at FF. That advance covers the 50 ps of hold that the SRAM view asks on
# every input.
# The gates of one bank row get a buffer of their own, and the branch drives those: the west branch buffer drove
# 16 gates over 107 um and left 124 to 166 ps on their clock pins at TT in rebuild-9.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach {group pattern} $groups {
  set row_pins [sram_row_buffers clock_branch_sram_$group $gate_pins($group) $branch_net]
  set target [expr {[mean_arrival $driver_clocks($group) arrival_min_rise] - $::env(TOP_SRAM_ADVANCE_PS)}]
  hang_branch clock_branch_sram_$group $row_pins $macro_pins($group) $target arrival_min_rise
}
odb::dbNet_destroy $branch_net

# POST-TREE CONSTRAINTS
# Port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
source $::env(FLOW_COMMON)/constraints.tcl
set_propagated_clock [all_clocks]
derate_tiles_early
estimate_parasitics -placement

# LATE GATES
# The tree clocks each gate ahead of its registers by the gate and its own subtree, about 130 ps at SS, and the
# in_valid enables arrive 445 ps into the cycle. A gate whose enable misses its check is hung later, its registers
# at most TOP_INNER_SKEW_PS past the mean. A gate with registers on port paths (the input lanes) moves them at
# most TOP_PORT_LATE_PS past the mean, at SS and at FF, and timing repair sizes its enable path for the rest. In
# rebuild-4 such gates were allowed to the edge of the port window at SS alone, and signoff read their registers
# 74 ps past the mean at SS and 58 ps at FF, against 44.4 ps, with five delay cells on each input path for hold.
# Every ps that an input lane sits past the mean at FF costs about two ps of hold delay cells at SS, so the lanes
# are held at the mean, on taps within TOP_TAP_REACH_UM.
set register_mean [mean_arrival [core_register_clocks] arrival_max_rise]
set register_mean_ff [mean_arrival [core_register_clocks] arrival_min_rise]
set port_registers [port_register_names]
set late_gates {}
foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
  set pin [get_property $path endpoint]
  if {[get_property $pin lib_pin_name] eq "ENA" && ![string match *_bank* [get_full_name $pin]]} {
    lappend late_gates [list [get_cells -of_objects $pin] [get_property $path slack]]
  }
}
foreach entry $late_gates {
  lassign $entry gate slack
  # A lane gate below a polarization gate cannot get a branch of its own without bypassing that gate. It moves
  # with the gate above it, and timing repair takes what is left.
  if {![on_core_tree [get_pins [get_full_name $gate]/CLK]]} {
    puts [format "late gates: %s misses by %.1f ps behind another gate and stays" [get_full_name $gate] [expr {-$slack}]]
    continue
  }
  set gated [gated_clock_pins $gate]
  set port_gate 0
  foreach pin $gated {
    if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
      set port_gate 1
      break
    }
  }
  set needed [expr {[mean_arrival $gated arrival_max_rise] - $slack + 10.0}]
  set name clock_branch_[regsub -all {[^A-Za-z0-9]+} [get_full_name $gate] _]
  if {$port_gate} {
    set target [expr {min($needed, $register_mean + $::env(TOP_PORT_LATE_PS))}]
    set fast_target [expr {$register_mean_ff + $target - $register_mean}]
    puts [format "late gates: %s needs its registers at %+.1f ps from the mean, gets %+.1f ps at SS and FF" \
      [get_full_name $gate] [expr {$needed - $register_mean}] [expr {$target - $register_mean}]]
    hang_branch $name [get_pins [get_full_name $gate]/CLK] $gated $target arrival_max_rise $fast_target \
      $::env(TOP_TAP_REACH_UM)
  } else {
    set target [expr {min($needed, $register_mean + $::env(TOP_INNER_SKEW_PS))}]
    hang_branch $name [get_pins [get_full_name $gate]/CLK] $gated $target arrival_max_rise
  }
}

# EARLY RESET
# The core reset synchronizer's last flop drives the forced-on term of every gate enable, and the gates are clocked
# about 150 ps ahead of their registers. That flop is hung TOP_RESET_ADVANCE_PS ahead of the register mean, which its
# single-gate input path can afford.
set reset_clock [get_pins $::env(TOP_RESET_REGISTER)/CLK]
set target [expr {$register_mean - $::env(TOP_RESET_ADVANCE_PS)}]
hang_branch clock_branch_core_reset $reset_clock $reset_clock $target arrival_max_rise

# PORT REGISTERS
# An ungated register on a port path that the tree put more than TOP_PORT_SKEW_PS from the mean, at SS or at FF, is
# hung at the mean of both corners. A gated one moves with its gate: a gate on the tree is hung so that its port
# registers centre on the mean at both corners, as long as none of its registers then leaves the TOP_INNER_SKEW_PS
# window at SS. A gate below another gate (a lane gate below a polarization gate) is hung the same way on a tap of the
# upper gate's subtree: in int-1 a scan chain's last register, behind collect bank 0's lane 2 gate below the Y
# polarization gate, sat 97 ps after the mean at SS. Others are counted. On top-route-3 a scan chain's first register,
# a port register in the functional mode, sat 63 ps ahead of the mean at SS behind a coefficient gate.
set register_mean [mean_arrival [core_register_clocks] arrival_max_rise]
set register_mean_ff [mean_arrival [core_register_clocks] arrival_min_rise]
set gated_offsets {}
set gates_to_move {}
set gate_roots {}
foreach pin [core_register_clocks] {
  set register [get_full_name [$pin instance]]
  if {![dict exists $port_registers $register]} {
    continue
  }
  set offset [expr {[get_property $pin arrival_max_rise] - $register_mean}]
  set offset_ff [expr {[get_property $pin arrival_min_rise] - $register_mean_ff}]
  if {abs($offset) <= $::env(TOP_PORT_SKEW_PS) && abs($offset_ff) <= $::env(TOP_PORT_SKEW_PS)} {
    continue
  }
  if {[on_core_tree $pin]} {
    hang_branch clock_branch_[regsub -all {[^A-Za-z0-9]+} $register _] $pin $pin $register_mean arrival_max_rise \
      $register_mean_ff $::env(TOP_TAP_REACH_UM)
    continue
  }
  set gate [clock_gate_of $pin]
  set parent [expr {$gate eq "" ? "" : [clock_gate_of [get_pins [get_full_name $gate]/CLK]]}]
  if {$gate ne "" && [on_core_tree [get_pins [get_full_name $gate]/CLK]]} {
    dict lappend gates_to_move [get_full_name $gate] $offset
  } elseif {$parent ne "" && [on_core_tree [get_pins [get_full_name $parent]/CLK]]} {
    dict lappend gates_to_move [get_full_name $gate] $offset
    dict set gate_roots [get_full_name $gate] [[[[sta::sta_to_db_inst $parent] findITerm GCLK] getNet] getName]
  } else {
    puts [format "port registers: %s stays %+.1f ps (FF %+.1f ps) from the mean, behind %s off the core tree" \
      $register $offset $offset_ff [expr {$gate eq "" ? "no gate" : [get_full_name $gate]}]]
    lappend gated_offsets [expr {abs($offset) > abs($offset_ff) ? $offset : $offset_ff}]
  }
}
dict for {gate_name offsets} $gates_to_move {
  set gated [gated_clock_pins [get_cells $gate_name]]
  set port_offsets {}
  set port_offsets_ff {}
  foreach pin $gated {
    if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
      lappend port_offsets [expr {[get_property $pin arrival_max_rise] - $register_mean}]
      lappend port_offsets_ff [expr {[get_property $pin arrival_min_rise] - $register_mean_ff}]
    }
  }
  set shift [expr {-([tcl::mathfunc::max {*}$port_offsets] + [tcl::mathfunc::min {*}$port_offsets]) / 2.0}]
  set shift_ff [expr {-([tcl::mathfunc::max {*}$port_offsets_ff] + [tcl::mathfunc::min {*}$port_offsets_ff]) / 2.0}]
  lassign [arrival_range $gated arrival_max_rise] low high
  if {$low + $shift < $register_mean - $::env(TOP_INNER_SKEW_PS) || \
      $high + $shift > $register_mean + $::env(TOP_INNER_SKEW_PS)} {
    puts [format "port registers: gate %s stays, its registers span %+.1f to %+.1f ps from the mean" \
      $gate_name [expr {$low - $register_mean}] [expr {$high - $register_mean}]]
    lappend gated_offsets {*}$offsets
    continue
  }
  set target [expr {[mean_arrival $gated arrival_max_rise] + $shift}]
  set fast_target [expr {[mean_arrival $gated arrival_min_rise] + $shift_ff}]
  set root clk_core
  set within ""
  if {[dict exists $gate_roots $gate_name]} {
    set root [dict get $gate_roots $gate_name]
    set within ", within $root"
  }
  puts [format "port registers: gate %s moves %+.1f ps at SS, %+.1f ps at FF%s" $gate_name $shift $shift_ff $within]
  hang_branch clock_branch_[regsub -all {[^A-Za-z0-9]+} $gate_name _] [get_pins $gate_name/CLK] $gated $target \
    arrival_max_rise $fast_target $::env(TOP_TAP_REACH_UM) $root
}
if {[llength $gated_offsets]} {
  set gated_offsets [lsort -real $gated_offsets]
  puts [format "port registers: %d gated ones outside the window, %+.1f to %+.1f ps from the mean" \
    [llength $gated_offsets] [lindex $gated_offsets 0] [lindex $gated_offsets end]]
}
report_clock_branches $reports/clock_cts.rpt [array get gate_pins] [array get macro_pins] [array get driver_clocks]

# TEST ENABLES
repair_test_enables

# LEGALIZATION
set_placement_padding -global -left 1 -right 1
detailed_placement
source $::env(FLOW_COMMON)/scan_reorder.tcl
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# TIMING REPAIR
# Setup at SS and hold at FF, the hold margin covering the step from placement wires to extracted ones.
repair_timing -setup -repair_tns 100
# The platform bars the HB delay cells with its *xp* pattern. Hold repair gets them back, because one of them
# replaces two or three buffers on the scan paths between registers of different arrival.
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN_PS) -max_buffer_percent 60
set_dont_use $::env(DONT_USE_REPAIR)
detailed_placement
check_placement -verbose
global_connect
source $::env(FLOW_COMMON)/supply_check.tcl

# REPORTS
estimate_parasitics -placement
report_clock_branches $reports/clock_cts.rpt [array get gate_pins] [array get macro_pins] [array get driver_clocks]
report_port_window $port_registers $::env(TOP_PORT_SKEW_PS)
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/cts_setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 20 -endpoint_path_count 1 -digits 1 > $reports/cts_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_design_area

write_db $::env(TOP_BUILD)/6_cts.odb
