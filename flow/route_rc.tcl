# ============================================================================
# route_rc.tcl : extracted wires of the routed database for the ECO
# ============================================================================

source flow/common.tcl
read_stage route

# A session of its own, so that the ECO times its edits on the same
# extraction as the final report and writes a database that no extraction
# has touched
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
write_spef $build/route.spef
