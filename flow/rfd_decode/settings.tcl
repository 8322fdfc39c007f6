# ============================================================================
# settings.tcl : floorplan, power and placement settings of rfd_decode
# ============================================================================

set macro_masters {fakeram_256x128 fakeram7_64x256}
set block_lefs    {}
set block_libs    {}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline at 52% of the synthesized area with scan, macros included. At
# LANES = 5 that is 2,083 um2 of cells, 319 um2 more for 4,377 scan flops
# and 4,365 um2 of macros, so 13,014 um2 of core. The 392 rows are the bank
# and its channel, and the width follows: 13,014 / 105.84 = 122.96 um.
# floorplan.tcl fails when the netlist drifts more than two points off.
set core_sites      2277
set core_rows       392
set site_width      0.054
set row_height      0.27
set target_util     0.52

# Macro places by role: lower-left corner, orientation. The width gained
# at LANES = 5 (7.614 um) goes to the lane gap between the banks, so the
# queue keeps its 16.65 um pin column and its 12 um strip to bank 1.
set macro_roles {
  recon_bank0 {match {u_recon.g_bank\[0\]*} x 0.0    y 0.0   orient MY}
  recon_bank1 {match {u_recon.g_bank\[1\]*} x 44.334 y 0.0   orient R0}
  queue       {match {u_queue.*}          x 73.062 y 59.04 orient MY}
}
# The return register stands at the lower half of the pin edge, and the
# bank reads cross the partition to it in one cycle
set register_regions {
  return_register {match {u_return.ret_data* u_return.ret_valid*} box {110.958 0.0 122.958 52.92}}
}

set macro_halo      1.0
set narrow_strip    14.0

# Pins on the spine-facing edge
set pin_edge        east
set pin_layer       M4
set pin_track       0.048
set pin_spacing     3
set dispatch_pins   {dsp_valid dsp_data dsp_credit}
set return_pins     {ret_valid ret_data ret_credit}
set service_pins    {clk rst_n scan_en scan_in scan_out}

# Taps, within 25 um of every cell along the rows
set tap_master      TAPCELL_ASAP7_75t_R
set tap_distance    25

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

set supply_layer    M5
set rail_width      0.018
set rail_pitch      0.54
set strap_width     0.12
set strap_spacing   0.072
set strap_pitch     5.4
# The straps stand 2 um from the west edge. From 1 um, a strap of each pair
# lay over the pin face of reconstruction bank 1 (x 44.334 um), and its
# vias onto the bank's supply pins broke the M4 spacing to the pin access.
set strap_offset    2.0

# No strap over a macro within this distance of its pin face (um)
set strap_face_clearance 0.5

# A rail end beside a macro gets a strap pair of its own when the nearest
# strap lies more than half a pitch away. The end then drops no more than
# the middle of a span between two straps, which is fed from 2.7 um away.
set rail_end_reach  [expr {$strap_pitch / 2}]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_pairs {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
}
set scan_chains     {0 1 2}

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------

set min_layer       M2
set max_layer       M5
set place_density   0.60
set place_seed      1
set setup_margin    0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Stages from the clock tree on repair the slow and the fast corner together
set repair_corners  {slow fast}

# The tree is held to 30 ps of skew, because registers on port paths must
# lie within 30 ps or 5% of the period of the mean arrival. The slew aim at
# the slow corner keeps the typical corner under its 60 ps limit.
set cts_max_skew    30
set cts_max_slew    60
set cts_buffers     {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_layer     M5
# Clock gates take the buffers' SLVT threshold after the tree is built
set clock_gate_flavor SL
set clock_layers    M4-M5

# SRAM clock arrival ahead of the register mean at SS (ps). The queue's
# inputs and outputs keep over 200 ps of setup, and its write data need
# about 55 ps of hold. The reconstruction banks' write paths keep 14 ps and
# stay at the mean. Delay of a tap's wire at SS, and the weight of
# distance in the choice of a tap (ps a micron).
set sram_clock_offsets {u_queue* 60 u_recon* 15}
set tap_wire        0.25
set tap_weight      0.1

# Every SRAM input needs about 50 ps of hold. The margin covers the 4 to
# 6 ps by which flat timing of the top reads hold inside a partition worse.
set hold_margin     10

# A hold cell is taken back on the global routes only where its path keeps
# the margin with its own delay and this guard off
set recovery_guard  3

# RVT delay cells for hold repair. A partition input needs some 40 ps at
# FF, which one of them gives in place of four to six buffers.
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------

set fill_masters    {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
