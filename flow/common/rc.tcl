# WIRE PARASITICS
# The platform's clock estimate is 51 ohm/um, but the tree runs on M5 at 19 ohm/um.
source $::env(PLATFORM_RC)
set_wire_rc -clock -layer M5
