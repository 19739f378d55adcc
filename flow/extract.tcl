source flow/common.tcl

# extraction rewrites the wires it reads and drops the router's patches, so
# it runs in a session of its own and the database is never saved here
read_libraries
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
