# ============================================================================
# settings.tcl : floorplan, power and placement settings of rfd_top
# ============================================================================

set macro_masters {fakeram_256x128}
set block_lefs    $::env(BLOCK_LEFS)
set block_libs    $::env(BLOCK_LIBS)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Two partitions and an 11.88 um channel stack to 223.56 um, and the 2:1
# die follows. floorplan.tcl fails when the partition's abstract has
# another size, because every place below was derived from it.
set partition_master rfd_decode
set partition_size   {122.958 105.84}
set channel_width    11.88
set core_sites       8280
set core_rows        828
set site_width       0.054
set row_height       0.27
set target_util      0.653

# Places by role: lower-left corner, orientation. Partitions face the
# spine with their pin edge, and the staging pairs face their own logic
# column under the fabric pins.
#
# Macro pins are on M4, whose tracks lie at 0.012 um plus multiples of
# 0.048 um. The north partitions and the staging macros sit half a track
# (0.024 um) below and above their row edges, because at 117.72 and 124.2
# every pin fell between two tracks and the router found no access.
set macro_roles {
  decode0   {match u_decode0                  x 0.0     y 117.696 orient R0}
  decode1   {match u_decode1                  x 0.0     y 0.0     orient R0}
  decode2   {match u_decode2                  x 324.162 y 117.696 orient MY}
  decode3   {match u_decode3                  x 324.162 y 0.0     orient MY}
  stage0_lo {match {u_stage.g_bank\[0\].u_lo*} x 151.74  y 124.224 orient MY}
  stage0_hi {match {u_stage.g_bank\[0\].u_hi*} x 192.456 y 124.224 orient R0}
  stage1_lo {match {u_stage.g_bank\[1\].u_lo*} x 237.944 y 124.224 orient MY}
  stage1_hi {match {u_stage.g_bank\[1\].u_hi*} x 278.66  y 124.224 orient R0}
}
set macro_halo      1.0
set narrow_strip    14.0

# Registers of every crossing and port, fenced beside their pins
set register_regions {
  dispatch0   {match {{g_spine\[0\].u_dsp_spine.*} {dispatch_credit\[0\]*}} box {122.958 174.0 136.958 220.0}}
  return0     {match {{g_spine\[0\].u_ret_spine.*} {edge_ret_credit\[0\]*}} box {122.958 130.2 136.958 158.2}}
  dispatch1   {match {{g_spine\[1\].u_dsp_spine.*} {dispatch_credit\[1\]*}} box {122.958 57.4 136.958 101.4}}
  return1     {match {{g_spine\[1\].u_ret_spine.*} {edge_ret_credit\[1\]*}} box {122.958 12.5 136.958 40.5}}
  dispatch2   {match {{g_spine\[2\].u_dsp_spine.*} {dispatch_credit\[2\]*}} box {310.162 174.0 324.162 220.0}}
  return2     {match {{g_spine\[2\].u_ret_spine.*} {edge_ret_credit\[2\]*}} box {310.162 130.2 324.162 158.2}}
  dispatch3   {match {{g_spine\[3\].u_dsp_spine.*} {dispatch_credit\[3\]*}} box {310.162 57.4 324.162 101.4}}
  return3     {match {{g_spine\[3\].u_ret_spine.*} {edge_ret_credit\[3\]*}} box {310.162 12.5 324.162 40.5}}
  mc_request  {match {u_req_fe.capture_* u_req_fe.port_ready* u_reset.block_south*} box {180.0 0.0 200.0 6.0}}
  mc_response {match {u_assemble.out_data* u_assemble.out_valid*}   box {203.0 0.0 244.0 8.0}}
  fab_response {match {u_stage.response_* u_reset.block_north*}     box {203.0 215.56 244.0 223.56}}
  fab_request {match {u_stage.fab_req_* u_stage.request_valid*}     box {183.0 214.0 203.0 223.56}}
  config      {match {u_cfg_dec.word* u_cfg_dec.cfg_out_data* u_cfg_dec.out_valid* u_reset.block_west*} \
               box {122.958 104.0 134.958 126.0}}
}

# Pins by group: edge, layer, centre along the edge (um), tracks apart.
# rst_n reaches every ready and valid output through one gate, so it
# stands beside mc_req_ready, and the north ready and valid pins stand
# straight above it.
set pin_tracks {M3 {0.009 0.036} M4 {0.012 0.048}}
set pin_groups {
  {north M3 223.56 4 {fab_rsp_valid fab_rsp_ready fab_rsp_tag fab_rsp_data}}
  {north M3 196.0  4 {fab_req_tag fab_req_addr fab_req_ready fab_req_valid}}
  {south M3 223.56 4 {mc_rsp_valid mc_rsp_ready mc_rsp_last mc_rsp_tag mc_rsp_data}}
  {south M3 190.0  4 {mc_req_data mc_req_valid mc_req_ready rst_n}}
  {south M3 250.0  4 {clk}}
  {west  M4 111.78 2 {cfg_in_valid cfg_in_ready cfg_in_data cfg_out_valid cfg_out_ready cfg_out_data
                      scan_en scan_in scan_out}}
}

# Taps, within 25 um of every cell along the rows
set tap_master      TAPCELL_ASAP7_75t_R
set tap_distance    25

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Spine rails and M5 straps as in the partition. The partitions block M1
# to M5, so the M5 straps stop at their edges and the M6 straps take
# their M5 supply pins from above.
set supply_layer    M5
set supply_pins     {}
set rail_width      0.018
set rail_pitch      0.54
set strap_width     0.12
set strap_spacing   0.072
set strap_pitch     5.4
# From 1 um, a strap stood 0.07 um from the pin face of a staging macro.
# At 4.6 um every strap keeps 1.2 um from the four pin faces.
set strap_offset    4.6

# No strap over a macro within this distance of its pin face (um)
set strap_face_clearance 0.5
set block_connect   {M5 M6}

# Layer, width and spacing of the strap pairs across each partition's
# middle. The M8 pair takes the current of the M6 pair straight up through
# the M7 crossings, where M7 alone had run 5 to 8 um to the next M8 strap.
set middle_straps   {{M6 0.288 0.096} {M8 1.6 1.0}}

# Straps over the whole die: layer, width, spacing, pitch, offset. The M8
# offset keeps the regular pairs 1 um or more from the middle pairs of
# both partition rows, as wide M8 needs. M9 at 6 um puts two or three
# straps of a rail under each 16 um pad, and carries a partition's
# current north and south to the bump rows.
set upper_straps {
  {M6 0.288 0.096 10.8 2.0}
  {M7 0.544 0.128 10.8 2.0}
  {M8 1.6   1.0   20.0 1.0}
  {M9 1.6   1.0   6.0  1.0}
}

# Via cut pitches above M5 keep the deck's V6 and V8 spacing
set upper_connects {
  {M5 M6 {}}
  {M6 M7 0.078}
  {M7 M8 {}}
  {M8 M9 0.114}
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_pairs {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
}
set scan_chains     {12 13 14 15 16 17 18 19}

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------

set min_layer       M2
set max_layer       M7
set place_density   0.60
set place_seed      1
set setup_margin    0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set repair_corners  {slow fast}

# The partitions stay on the tree, and their Liberty views carry some
# 350 ps of internal insertion at the slow corner. The tree builder balances
# the top's registers against that, so the whole tree is about as deep as
# the partition's own.
set cts_max_skew    30
set cts_max_slew    60
set cts_buffers     {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_layer     M5
# Clock gates take the buffers' SLVT threshold after the tree is built
set clock_gate_flavor SL
set clock_layers    M4-M7

# Each partition's clock pin gets a buffer of its own, tapped where the
# partition's registers come with the top's, set by size and threshold in
# the ECO stage on the extracted arrivals (flow/eco.tcl).
set partition_entry  BUFx16f_ASAP7_75t_SL
set entry_masters    {BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_R
                      BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_SL BUFx8_ASAP7_75t_R
                      BUFx6f_ASAP7_75t_SL BUFx6f_ASAP7_75t_R BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_R
                      BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R}

# Tree buffers whose registers lie more than this off the register mean
# at SS or FF take another size or threshold (ps)
set balance_tolerance 3

# Inputs whose capture registers are clocked ahead of the mean at SS, by
# how much, how far ahead a register may come by corner at the tree's
# estimate (the window's far ends less 3 ps), and the window by corner,
# nearest and farthest, which the route and ECO stages hold on their own
# parasitics (ps). Routing moved these registers 10 ps further ahead than
# the tree's estimate. Sign-off allows 46.9, and 41.7 at 1.2 GHz. The MC
# request inputs and rst_n stay on the tree: taken ahead with the fabric
# response's, their setup at SS fell to -0.9 ps in sign-off, and aimed
# 12 ps ahead they kept no more in the flow's timing than on the tree
# (runs/grade_1200_layouts.rst). The taps are chosen as in the partition,
# with 0.25 ps a micron of wire and distance weighed at 0.1.
set early_inputs     {fab_rsp_data* fab_rsp_tag*}
set capture_offset   24
set port_ahead_limit {slow 32 fast 22}
set capture_window   {slow {12 35} fast {5 25}}
set tap_wire         0.25
set tap_weight       0.1

# The staging macros are written by those capture registers, so their
# clock taps are chosen by arrival too, ahead of the register mean at SS
# on the tree's estimate (ps). Aimed 35 ps ahead, three of them came after
# the capture registers at FF, and their inputs took 232 hold cells. The
# top's clock crosses a macro on M5 to M7, so a tap beyond it reaches its
# buffer over it.
set sram_clock_offsets {u_stage* 50}
set sram_taps_over    1

# The MC request inputs keep 195 ps of the cycle at 1.2 GHz, which their
# setup at SS and hold at FF share. The ECO stage trades the hold buffers
# of these inputs between the two checks.
set traded_inputs   {mc_req_valid mc_req_data*}

# Extracted wires read hold some 5 ps worse than global routes, and the
# routed repair takes up the rest
set hold_margin     5

# A hold cell is taken back on the global routes only where its path keeps
# the margin with its own delay and this guard off
set recovery_guard  3

# Hold repair uses buffers alone here. A delay cell takes about three times
# its FF delay at SS, a buffer about twice, and the MC request inputs lost
# their setup at SS to delay cells in trials of both release 1.1 and 1.2.

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------

set fill_masters    {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# Outputs that rst_n reaches through a gate, whose gate pairs are merged on
# the routed database
set eco_outputs     {mc_req_ready* mc_rsp_valid fab_req_valid fab_rsp_ready cfg_in_ready cfg_out_valid}
set reset_port_buffer BUFx6f_ASAP7_75t_SL

# Setup target at SS of the MC request capture registers, and the hold
# at FF that taking out one BUFx2 costs with its wires on the extraction,
# on top of the hold margin (ps)
set eco_setup_target 12
set eco_buffer_hold  12

# Rounds of hold buffers set to a lower threshold, and the hold at FF that
# one such step may cost, on top of the hold margin (ps)
set eco_swap_rounds  4
set eco_swap_hold    3

# Hold at FF under which a hold buffer of these inputs takes the next
# higher threshold, and the setup at SS over the target that such a step
# must leave (ps)
set eco_hold_target  2
set eco_swap_setup   4
