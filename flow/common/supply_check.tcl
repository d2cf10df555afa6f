# SUPPLY CHECK
# Every supply pin of every instance must be on a net, and each supply net must be one connected grid.
set block [ord::get_db_block]
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach pin [lrange $unconnected 0 9] {
  puts "supply check: $pin is not connected"
}
if {[llength $unconnected]} {
  error "[llength $unconnected] supply pins are not connected"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}
