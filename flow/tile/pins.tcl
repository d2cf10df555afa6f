set_thread_count $::env(NUM_CORES)
read_db $::env(TILE_DIR)/2_pdn.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PIN ORDER
# Every pin is on the south edge, which faces the spine (the south row of tiles is mirrored). Each rail gets a
# stretch with its feed bytes, dither amplitude, enable, codes and two scan chains, so that its two engines are
# drawn under it. The shared controls, taps, clock and reset sit in the middle.
proc bus_bits {name bits} {
  set names {}
  foreach bit $bits {
    lappend names "$name\[$bit\]"
  }
  return $names
}

proc rail_pins {rail} {
  set names {}
  foreach sample {0 1} {
    set low [expr {8 * (4 * $sample + $rail)}]
    lappend names {*}[bus_bits feed_data [list $low [expr {$low + 1}] [expr {$low + 2}] [expr {$low + 3}] \
      [expr {$low + 4}] [expr {$low + 5}] [expr {$low + 6}] [expr {$low + 7}]]]
  }
  set low [expr {6 * $rail}]
  lappend names {*}[bus_bits coef_dither [list $low [expr {$low + 1}] [expr {$low + 2}] [expr {$low + 3}] \
    [expr {$low + 4}] [expr {$low + 5}]]]
  lappend names "coef_rail_en\[$rail\]"
  foreach sample {0 1} {
    set low [expr {4 * (4 * $sample + $rail)}]
    lappend names {*}[bus_bits code_data [list $low [expr {$low + 1}] [expr {$low + 2}] [expr {$low + 3}]]]
  }
  foreach chain [list [expr {2 * $rail}] [expr {2 * $rail + 1}]] {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  return $names
}

set taps {}
for {set bit 0} {[$block findBTerm "coef_taps\[$bit\]"] ne "NULL"} {incr bit} {
  lappend taps "coef_taps\[$bit\]"
}
set middle [concat {feed_valid feed_slot feed_first} $taps \
  {tile_id[0] tile_id[1] tile_id[2] rst_core_n clk_core scan_en code_valid code_slot}]
set order [concat [rail_pins 0] [rail_pins 1] $middle [rail_pins 2] [rail_pins 3]]

set signal_terms {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_terms [$bterm getName]
  }
}
set missing {}
foreach name $signal_terms {
  if {$name ni $order} {
    lappend missing $name
  }
}
set unknown {}
foreach name $order {
  if {$name ni $signal_terms} {
    lappend unknown $name
  }
}
if {[llength $missing] || [llength $unknown] || [llength $order] != [llength [lsort -unique $order]]} {
  error "pin order does not match the ports: missing {$missing}, unknown {$unknown}"
}

# FREE M5 TRACKS
# The M5 power straps end at the core edge, but pins keep off their tracks so that every pin has a straight way in.
set layer [[$block getTech] findLayer M5]
set keep_off [expr {round(0.096 * $dbu)}]
set straps {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $layer} {
        lappend straps [list [expr {[$box xMin] - $keep_off}] [expr {[$box xMax] + $keep_off}]]
      }
    }
  }
}
set core [$block getCoreArea]
set tracks {}
for {set x [expr {round(0.012 * $dbu)}]} {$x < [$core xMax]} {incr x [expr {round(0.048 * $dbu)}]} {
  if {$x < [$core xMin]} {
    continue
  }
  set free 1
  foreach strap $straps {
    if {$x >= [lindex $strap 0] && $x <= [lindex $strap 1]} {
      set free 0
    }
  }
  if {$free} {
    lappend tracks $x
  }
}
if {[llength $tracks] < [llength $order]} {
  error "[llength $order] pins do not fit on [llength $tracks] free tracks"
}

# PLACEMENT
set step [expr {double([llength $tracks]) / [llength $order]}]
set index 0
foreach name $order {
  set x [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
  place_pin -pin_name $name -layer M5 -location [list [expr {double($x) / $dbu}] 0.096] \
    -pin_size {0.024 0.192} -force_to_die_boundary
  incr index
}
puts "pins: [llength $order] on the south edge, [llength $tracks] free M5 tracks"

write_db $::env(TILE_DIR)/3_pins.odb
