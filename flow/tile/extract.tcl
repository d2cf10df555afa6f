source $::env(FLOW_COMMON)/libraries.tcl
read_db $::env(TILE_DIR)/5_3_route.odb

# EXTRACTION
# In a session of its own, which writes no database, since extraction drops the router's patches from the wires in
# memory and the ECO stage routes again on them. The kit has one set of extraction rules.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(TILE_DIR)/5_3_route.spef
