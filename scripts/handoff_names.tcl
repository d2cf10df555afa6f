# NAMES
# The database is hierarchical, yet many flat instances and nets carry a plain '/' in their names (u_collect/net3650,
# and the tree's clone_1_u_regs/group_gate/icg). The SPEF reader escapes every '/' of a flat name, and the netlist
# writes them as escaped names, so they are escaped here too, in memory only. Without it the clone gate's nets get
# no parasitics, and the SDC's reference pins name instances that the netlist does not have.
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  set escaped [regsub -all {(^|[^\\])/} [regsub -all {(^|[^\\])/} $name {\1\\/}] {\1\\/}]
  if {$escaped ne $name} {
    $object rename $escaped
    incr renamed
  }
}
puts "names: $renamed escaped"
