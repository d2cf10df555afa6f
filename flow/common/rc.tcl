# WIRE PARASITICS
# The platform's clock estimate is 51 ohm/um, but the tree runs on M5 at 19 ohm/um.
# A level may give its own values per layer (WIRE_LAYER_RC: layer, ohm/um, fF/um). Global-route estimates use them,
# and so does the clock's placement estimate through M5; the signal placement estimate keeps the platform's
# average (set_wire_rc -signal).
source $::env(PLATFORM_RC)
if {[info exists ::env(WIRE_LAYER_RC)] && $::env(WIRE_LAYER_RC) ne ""} {
  foreach {layer ohm_per_um ff_per_um} $::env(WIRE_LAYER_RC) {
    set_layer_rc -layer $layer -resistance [expr {$ohm_per_um / 1000.0}] -capacitance $ff_per_um
  }
}
set_wire_rc -clock -layer M5
