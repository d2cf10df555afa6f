source $::env(FLOW_COMMON)/libraries.tcl
read_db $::env(TILE_DIR)/5_2_grt.odb
set reports $::env(TILE_DIR)/reports

# DETAILED ROUTE
set_routing_layers -signal M2-M6 -clock M2-M6
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $reports/route_drc.rpt \
  -droute_end_iter 64 -verbose 1

write_db $::env(TILE_DIR)/5_3_route.odb
