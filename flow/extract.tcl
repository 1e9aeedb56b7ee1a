# ============================================================================
# extract.tcl : parasitics of a routed database, in a session of its own
# ============================================================================
# extract_parasitics drops the router's patch wires from the database that
# it runs on, so it never runs in a session that writes a database.
source flow/open.tcl
open_stage $::env(EXTRACT_DB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF).partial
file rename -force $::env(EXTRACT_SPEF).partial $::env(EXTRACT_SPEF)
