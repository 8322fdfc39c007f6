# ============================================================================
# handoff_sdc.tcl : constraints of one mode as the timer resolves them
# ============================================================================

set level   $::env(LEVEL)
set mode    $::env(MODE)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

source flow/$level/settings.tcl

foreach input [list $::env(NETLIST) $::env(SPEF) {*}$block_libs] {
  if {![file readable $input]} { error "missing input $input" }
}

# ----------------------------------------------------------------------------
# Slow corner
# ----------------------------------------------------------------------------

foreach flavor {RVT LVT SLVT} {
  foreach {family date} {SEQ 220123 INVBUF 220122 AO 211120 OA 211120 SIMPLE 211120} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${flavor}_SS_nldm_${date}.lib*]
  }
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}
foreach view $block_libs {
  read_liberty $view
}

read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The port budgets count from a reference register picked by its clock
# arrival on these parasitics, so the SPEF is read first
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
write_sdc -no_timestamp -digits 4 $::env(SDC)
