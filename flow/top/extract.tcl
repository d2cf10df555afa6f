source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(TOP_BUILD)/8_route.odb

# EXTRACTION
# In a session of its own, which writes no database: extraction drops the router's patches from the wires in memory,
# and the ECO stage routes again on them.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(TOP_BUILD)/8_route.spef
