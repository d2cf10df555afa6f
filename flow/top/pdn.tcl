read_db $::env(TOP_BUILD)/2_floorplan.odb
set_thread_count $::env(TOP_THREADS)

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, M5 and M6 straps over the top's own rows, M7 straps over everything but the keep-out, where
# the obstructions of the floorplan stop every layer below M8. The M8 and M9 mesh crosses the whole die and carries
# the pins, which stand for the bumps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The deck wants 45 nm between V6 cuts, and pdngen's default array puts them 34 nm apart.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# Without the wider pitch the V8 arrays break the GDS wire rules.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# TILES
# The tile brings its own grid up to M6, with pins there, and the core grid's M7 straps run across it.
define_pdn_grid -name tiles -macro -cells nsq_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# SRAMS
# The banks' supply pins are M4 bars across the macro, so M5 straps cross them and join the core grid's M6.
set halo $::env(TOP_MACRO_HALO_UM)
define_pdn_grid -name banks -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.4
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen
source $::env(FLOW_COMMON)/supply_check.tcl

write_db $::env(TOP_BUILD)/3_pdn.odb
