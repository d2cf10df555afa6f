# MACRO CHECK
# Every macro must be fixed, unrotated, inside the die and clear of the others before cells are placed around it.
set block [ord::get_db_block]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_faults {}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {![$macro isFixed]} {
    lappend macro_faults "$name is [$macro getPlacementStatus], not fixed"
  }
  if {[$macro getOrient] ni {R0 MX MY R180}} {
    lappend macro_faults "$name is rotated ([$macro getOrient])"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend macro_faults "$name lies outside the die"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend macro_faults "$name overlaps [$other getName]"
    }
  }
}
foreach fault $macro_faults {
  puts "macro check: $fault"
}
if {[llength $macro_faults]} {
  error "[llength $macro_faults] macro placement faults"
}
puts "macro check: [llength $macros] macros legal"
