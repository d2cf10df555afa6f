# SCAN STITCHING
# The top's own chains are the first scan ports, one for each entry of TOP_SCAN_CHAIN_CLOCKS, which names the clock
# of its flops, so that no chain mixes clocks and the SDC can time each port against its chain's clock. The tiles'
# chains are wired in the RTL. A clock's flops are cut into strips from west to east, and each chain runs north
# through the west half of its strip and back south.
set block [ord::get_db_block]
set chain_clocks $::env(TOP_SCAN_CHAIN_CLOCKS)

foreach clock [all_clocks] {
  set name [get_name $clock]
  set chains [lsearch -all -exact $chain_clocks $name]
  set flops {}
  foreach inst [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $inst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  if {[llength $flops] && ![llength $chains]} {
    error "[llength $flops] scan flops on $name, which has no chain"
  }

  set flops [lsort -integer -index 1 $flops]
  set per_chain [expr {int(ceil(double([llength $flops]) / max([llength $chains], 1)))}]
  foreach chain $chains {
    set strip_index [lsearch -exact $chains $chain]
    set strip [lrange $flops [expr {$strip_index * $per_chain}] [expr {($strip_index + 1) * $per_chain - 1}]]
    set half [expr {[llength $strip] / 2}]
    set order [concat \
      [lsort -integer -increasing -index 2 [lrange $strip 0 [expr {$half - 1}]]] \
      [lsort -integer -decreasing -index 2 [lrange $strip $half end]]]

    set input [$block findBTerm "scan_in\[$chain\]"]
    set previous [$input getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $input connect $previous
    }
    foreach item $order {
      set si [[lindex $item 0] findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set previous [[[lindex $item 0] findITerm QN] getNet]
    }

    # The RTL ties the port low. Its tie cell goes once nothing else uses it.
    set output [$block findBTerm "scan_out\[$chain\]"]
    set old [$output getNet]
    $output disconnect
    $output connect $previous
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
      set loads [lmap iterm [$old getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] == 0} {
        foreach iterm [$old getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $old
      }
    }
    puts "scan chain $chain: $name, [llength $order] flops"
  }
}
