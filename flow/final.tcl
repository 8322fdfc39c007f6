# ============================================================================
# final.tcl : routed level checked and written for sign-off
# ============================================================================

source flow/common.tcl

# A level with an ECO stage continues from it
read_stage [expr {[info exists eco_outputs] ? "eco" : "route"}]
set reports $build/reports

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_placement -verbose
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}
foreach hook [hook_files final_checks] { source $hook }

# The database and DEF are written ahead of any extraction, which would
# drop the router's patches
write_db  $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
