# ============================================================================
# routed_repair.tcl : setup and hold repair on extracted routed wires
# ============================================================================

repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin
