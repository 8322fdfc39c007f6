# ============================================================================
# final_checks.tcl : wiring check of the routed level
# ============================================================================

set faults [check_wiring]
if {$faults} { error "$faults wiring faults in the routed level" }
