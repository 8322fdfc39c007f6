// ============================================================================
// reset_paths_bad.v : top netlist with rst_n gating an output
// ============================================================================

// Kept bad case of the reset path check. rst_n reaches its first register,
// as in the design, and also mc_req_ready[0] through one gate, which the
// check must refuse.
module rfd_top (
  input          clk,
  input          rst_n,
  output         fab_req_valid,
  input          fab_req_ready,
  output [39:0]  fab_req_addr,
  output [8:0]   fab_req_tag,
  input          fab_rsp_valid,
  output         fab_rsp_ready,
  input  [255:0] fab_rsp_data,
  input  [8:0]   fab_rsp_tag,
  input          mc_req_valid,
  input  [63:0]  mc_req_data,
  output [3:0]   mc_req_ready,
  output         mc_rsp_valid,
  input          mc_rsp_ready,
  output [255:0] mc_rsp_data,
  output [7:0]   mc_rsp_tag,
  output         mc_rsp_last,
  input          cfg_in_valid,
  output         cfg_in_ready,
  input  [31:0]  cfg_in_data,
  output         cfg_out_valid,
  input          cfg_out_ready,
  output [31:0]  cfg_out_data,
  input          scan_en,
  input  [19:0]  scan_in,
  output [19:0]  scan_out
);

  wire stage1_q;
  wire ready_q;

  // Reset register and ready register
  DFFHQNx1_ASAP7_75t_R stage1_n (.CLK(clk), .D(rst_n), .QN(stage1_q));
  DFFHQNx1_ASAP7_75t_R ready_r (.CLK(clk), .D(mc_req_valid), .QN(ready_q));

  // Ready cut by the pin
  AND2x2_ASAP7_75t_L ready_gate (.A(rst_n), .B(ready_q), .Y(mc_req_ready[0]));

endmodule
