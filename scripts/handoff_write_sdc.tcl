set_thread_count $::env(SDC_THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(SDC_LIBS) {
  read_liberty $lib
}
read_db $::env(SDC_DB)
set block [ord::get_db_block]

# PARASITICS
# Cloned clock gates keep the plain '/' of the gate that they copy (clone_1_u_regs/group_gate/icg, with its net
# clonenet_1_u_regs/group_clk), though no module instance leads to them, and read_spef finds none of those names on
# the final database. At the top that left 144 registers about 1 ps early and moved the mean clock arrival, so such
# names are escaped while the SPEF is read. A name still not found stops the session.
proc read_parasitics {block spef} {
  set modules {}
  foreach module [$block getModInsts] {
    dict set modules [$module getName] 1
  }
  set plain {}
  foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {[regexp {^([^\\/]+)/} $name -> head] && ![dict exists $modules $head]} {
      lappend plain $object $name
      $object rename [string map {/ \\/} $name]
    }
  }
  sta::redirect_string_begin
  set status [catch {read_spef $spef} error]
  set messages [sta::redirect_string_end]
  foreach {object name} $plain {
    $object rename $name
  }
  if {$status} {
    error "$spef cannot be read: $error"
  }
  set lost [regexp -all -line {^.*not found.*$} $messages]
  if {$lost} {
    error "$spef: $lost warnings of names not found on the final database, such as [lindex [regexp -all -inline -line {^.*not found.*$} $messages] 0]"
  }
  puts "parasitics: $spef read, every name found ([expr {[llength $plain] / 2}] escaped while reading)"
}

read_parasitics $block $::env(SDC_SPEF)
set corner $::env(SDC_CORNER)
set source_file $::env(SDC_SOURCE)
set channel [open $source_file]
set lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel

# SCAN ENABLE AT THE PINS
# The scan enable's loads, through its buffers. Every one must be a scan flop's or a clock gate's SE pin, or a
# block's scan_en.
proc scan_enable_loads {net held gates} {
  upvar $held held_pins $gates gate_pins
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [$iterm getMTerm]
    set name [string map {"\\" ""} "[$inst getName]/[$pin getName]"]
    if {[regexp {^(BUF|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          scan_enable_loads [$output getNet] held_pins gate_pins
        }
      }
    } elseif {([regexp {^SDF} $master] && [$pin getName] eq "SE") ||
              ([[$inst getMaster] isBlock] && [$pin getName] eq "scan_en")} {
      lappend held_pins $name
    } elseif {[regexp {^ICG} $master] && [$pin getName] eq "SE"} {
      lappend gate_pins $name
    } else {
      error "scan_en reaches $name ($master), which is no scan flop's or clock gate's SE pin and no block's scan_en"
    }
  }
}

# An ICG whose SE is held at 1 passes no rising edge in OpenSTA, which leaves every register behind a clock gate
# untimed. The enable is therefore held at the scan flops' SE pins, and the gates' SE pins are held at 0, which
# leaves each gate's clock arcs as in the functional mode.
set held_port {set_case_analysis 1 [get_ports scan_en]}
set pin_case {}
if {[lsearch -exact $lines $held_port] >= 0} {
  set held_pins {}
  set gate_pins {}
  scan_enable_loads [[$block findBTerm scan_en] getNet] held_pins gate_pins
  puts "scan_en: [llength $held_pins] scan flops and blocks, [llength $gate_pins] clock gates"
  lappend pin_case "# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which would leave every"
  lappend pin_case "# register behind a clock gate untimed. Shift is therefore held at the scan flops' SE pins and the"
  lappend pin_case "# blocks' scan_en pins, and the gates' SE pins are held at 0, so that each gate's enable stays data"
  lappend pin_case "# and its clock arcs are those of the functional mode. The gates are open in shift, and their rising"
  lappend pin_case "# arc is the same either way."
  lappend pin_case "set scan_enables \{"
  foreach name [lsort $held_pins] {
    lappend pin_case "  $name"
  }
  lappend pin_case "\}"
  lappend pin_case "set clock_gate_enables \{"
  foreach name [lsort $gate_pins] {
    lappend pin_case "  $name"
  }
  lappend pin_case "\}"
  lappend pin_case {set_case_analysis 1 [get_pins $scan_enables]}
  lappend pin_case {set_case_analysis 0 [get_pins $clock_gate_enables]}
}

# REFERENCE SESSION
# The project's SDC, with the scan enable held at the pins, on the final database at this corner. Its budgets
# resolve their reference registers here, and its slack is the figure that the hand-off SDC must repeat.
set reference {}
foreach line $lines {
  if {$line eq $held_port && [llength $pin_case]} {
    lappend reference {*}$pin_case
  } else {
    lappend reference $line
  }
}
set reference_sdc [file rootname $::env(SDC_REFERENCE)].sdc
set channel [open $reference_sdc w]
puts $channel [join $reference "\n"]
close $channel
set ::clock_tree_built 1
read_sdc $reference_sdc
set_propagated_clock [all_clocks]
read_parasitics $block $::env(SDC_SPEF)

set written [file rootname $::env(SDC_REFERENCE)].effective.sdc
write_sdc -no_timestamp $written
set channel [open $written]
set effective [read $channel]
close $channel
set pins [dict create]
foreach {match clock pin} [regexp -all -inline {\-clock \[get_clocks \{([^\}]+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $effective] {
  dict lappend pins $clock $pin
}
dict for {clock names} $pins {
  set names [lsort -unique $names]
  if {[llength $names] != 1} {
    error "$clock is referenced at [llength $names] pins: $names"
  }
  dict set pins $clock [lindex $names 0]
  puts "reference $clock [lindex $names 0]"
}

sta::redirect_string_begin
check_setup -unconstrained_endpoints
set report [sta::redirect_string_end]
set unconstrained 0
regexp {There are (\d+) unconstrained endpoints} $report -> unconstrained
set setup [sta::format_time [sta::worst_slack_cmd max] 2]
set hold [sta::format_time [sta::worst_slack_cmd min] 2]
set channel [open $::env(SDC_REFERENCE) w]
puts $channel "setup $setup"
puts $channel "hold $hold"
puts $channel "unconstrained $unconstrained"
dict for {clock pin} $pins {
  puts $channel "reference $clock $pin"
}
close $channel
puts "reference session: setup $setup ps, hold $hold ps, $unconstrained unconstrained endpoints"

# HAND-OFF SDC
# The same constraints with each reference register named and the clocks propagated, which the signoff helper
# does when it is sourced on a built tree.
set handoff [list "# Written by make handoff (scripts/handoff_write_sdc.tcl) from [file tail $source_file] for the final\
  [$block getName] at $corner."]
set sourced 0
foreach line $reference {
  if {[regexp {^source \S+/sdc\.tcl$} $line]} {
    lappend handoff "# The clock trees are built."
    lappend handoff {set_propagated_clock [all_clocks]}
    incr sourced
    continue
  }

  while {[regexp {\[at_mean_arrival (\S+)\]} $line -> clock]} {
    if {![dict exists $pins $clock]} {
      error "no reference register for $clock"
    }
    set resolved "\[list -clock $clock -reference_pin \[get_pins \{[dict get $pins $clock]\}\]\]"
    set line [string map [list "\[at_mean_arrival $clock\]" $resolved] $line]
    lappend handoff "# Budgets of $clock count from the register nearest its mean clock arrival at $corner."
  }
  if {[regexp {\msource\M|at_mean_arrival|mean_clock_arrival} $line]} {
    error "$source_file: cannot resolve '$line'"
  }
  lappend handoff $line
}
if {$sourced != 1} {
  error "$source_file: expected one source of the signoff helper, found $sourced"
}
set channel [open $::env(SDC_OUT) w]
puts $channel [join $handoff "\n"]
close $channel
puts "written $::env(SDC_OUT)"
