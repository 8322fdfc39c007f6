# ============================================================================
# synth.tcl : gatesyn synthesis of one level at the slow corner
# ============================================================================

# Inputs come from tools/flow.mk through the environment
set top      $::env(SYNTH_TOP)
set sources  $::env(SYNTH_RTL)
set sdc      $::env(SYNTH_SDC)
set out      $::env(SYNTH_OUT)
set threads  $::env(SYNTH_THREADS)

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries, slow corner, macros last
# ----------------------------------------------------------------------------

read_liberty {*}$::env(SYNTH_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)
read_lef $::env(SYNTH_LEFS)

# Tiny drive strengths crowd the pins, DFFHQx4 has no scan twin, and scan
# flops, latches and low-phase flops are not inferred. The RVT buffers are
# read only as the port driver of the constraints.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL*
              BUF*_ASAP7_75t_R INV*_ASAP7_75t_R HB*_ASAP7_75t_R}

# ----------------------------------------------------------------------------
# Register policy, before the design is linked
# ----------------------------------------------------------------------------

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set boxes {}
if {[info exists ::env(SYNTH_BLACKBOX)] && $::env(SYNTH_BLACKBOX) ne ""} {
  foreach box $::env(SYNTH_BLACKBOX) { lappend boxes -blackbox $box }
}
read_rtl -top $top {*}$boxes {*}$sources
link_design $top

read_sdc -read_dir /opt/signoff -read_dir constraints $sdc

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------

synthesize -effort medium -stages $out/stages
write_netlist $out/synth.v

report_results                   > $out/synth.results.rpt
report_cell_usage                > $out/synth.cells.rpt
report_checks -path_count 20     > $out/synth.paths.rpt
report_self_check                > $out/synth.check.rpt
