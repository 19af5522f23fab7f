# Extraction of a routed database

# Extract in a session of its own
# Extraction rewrites the wires that it reads in memory, and the detailed router then
# stops on them (DRT-1010), so the repair stage reads the database afresh.
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
