# SCAN REPLACEMENT
# Each DFFHQN becomes the SDFH of the same drive and Vt, with SE on scan_en. SI stays open until the chains are
# stitched by location after global placement. Flops whose names match SCAN_EXCLUDE (synchronizers) stay plain.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net to drive the scan flops"
}
set scan_exclude [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]
set scan_replaced 0
set scan_kept 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $plain -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr scan_kept
    continue
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr scan_replaced
}
puts "scan replacement: $scan_replaced flops replaced, $scan_kept kept plain"
