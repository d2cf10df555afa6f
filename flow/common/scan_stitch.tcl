# SCAN STITCHING
# Chain c takes the c-th strip of scan flops from west to east. It runs north through the strip's west half and
# back south through its east half, so both of its ends sit near the south edge where its ports are.
set block [ord::get_db_block]
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend scan_flops [list $inst $x $y]
  }
}
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
if {$chains == 0 || [llength $scan_flops] < 2 * $chains} {
  error "scan stitching needs scan ports and at least two flops a chain"
}

set scan_flops [lsort -integer -index 1 $scan_flops]
set per_chain [expr {int(ceil(double([llength $scan_flops]) / $chains))}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $scan_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set half [expr {[llength $strip] / 2}]
  set order [concat \
    [lsort -integer -increasing -index 2 [lrange $strip 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 2 [lrange $strip $half end]]]

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach entry $order {
    set inst [lindex $entry 0]
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The RTL ties scan_out low, so its old driver is removed once the port moves to the last flop.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $previous
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    set driver "NULL"
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "NULL"} {
      break
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
  }
  puts "scan chain $chain: [llength $order] flops"
}
