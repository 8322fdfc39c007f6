# ============================================================================
# rfd_common.sdc : derates and port-budget helpers for every level and mode
# ============================================================================

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they carry 10% instead of 5%.
# Their setup and hold checks both grow by 10%, since a hold check scaled
# down by the early derate would pass more than the macro allows.
foreach macro {fakeram_256x128 fakeram7_64x256} {
  set cells [get_lib_cells -quiet */$macro]
  if {[llength $cells]} {
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late  1.10 -cell_delay $cells
    set_timing_derate -early 1.10 -cell_check $cells
    set_timing_derate -late  1.10 -cell_check $cells
  }
}
