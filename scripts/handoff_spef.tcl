# ============================================================================
# handoff_spef.tcl : parasitics of one routed level for the hand-off
# ============================================================================

set_thread_count $::env(THREADS)
read_db $::env(BUILD_DIR)/final.odb

# The kit's rules hold a single model, which every corner's SPEF takes
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)
