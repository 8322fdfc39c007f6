// ============================================================================
// rfd_tb_protocol.sv : handshake and reset rules on every port
// ============================================================================

module rfd_tb_protocol
  import rfd_tb_pkg::*;
(
  input logic         clk,
  input logic         rst_n,
  input logic         fab_req_valid,
  input logic         fab_req_ready,
  input logic [39:0]  fab_req_addr,
  input logic [8:0]   fab_req_tag,
  input logic         fab_rsp_valid,
  input logic         fab_rsp_ready,
  input logic [255:0] fab_rsp_data,
  input logic [8:0]   fab_rsp_tag,
  input logic         mc_req_valid,
  input logic [63:0]  mc_req_data,
  input logic [3:0]   mc_req_ready,
  input logic         mc_rsp_valid,
  input logic         mc_rsp_ready,
  input logic [255:0] mc_rsp_data,
  input logic [7:0]   mc_rsp_tag,
  input logic         mc_rsp_last,
  input logic         cfg_in_valid,
  input logic         cfg_in_ready,
  input logic [31:0]  cfg_in_data,
  input logic         cfg_out_valid,
  input logic         cfg_out_ready,
  input logic [31:0]  cfg_out_data
);

  // Previous cycle, for the hold rules
  bit           was_checked   = 0;
  logic         fab_req_wait  = 0;
  logic [48:0]  fab_req_held  = '0;
  logic         fab_rsp_wait  = 0;
  logic [264:0] fab_rsp_held  = '0;
  logic         mc_rsp_wait   = 0;
  logic [264:0] mc_rsp_held   = '0;
  logic         cfg_in_wait   = 0;
  logic [31:0]  cfg_in_held   = '0;
  logic         cfg_out_wait  = 0;
  logic [31:0]  cfg_out_held  = '0;

  function automatic void check(bit condition, string rule);
    if (!condition) fail($sformatf("protocol: %s", rule));
  endfunction

  always @(posedge clk) begin
    bit reset_zone;
    reset_zone = !rst_n || in_reset();

    // Reset: no ready and no valid from the first low cycle to L+11
    if (reset_zone && cycle > 0) begin
      check(mc_req_ready === 4'h0, "mc_req_ready high in reset");
      check(fab_rsp_ready === 1'b0, "fab_rsp_ready high in reset");
      check(cfg_in_ready === 1'b0, "cfg_in_ready high in reset");
      check(fab_req_valid === 1'b0, "fab_req_valid high in reset");
      check(mc_rsp_valid === 1'b0, "mc_rsp_valid high in reset");
      check(cfg_out_valid === 1'b0, "cfg_out_valid high in reset");
    end

    if (!reset_zone) begin
      check(!$isunknown({fab_req_valid, fab_rsp_ready, mc_req_ready, mc_rsp_valid,
                         cfg_in_ready, cfg_out_valid}), "control output unknown");

      // First cycle after reset
      if (cycle == last_low + RESET_CYCLES + 1) begin
        check(mc_req_ready === 4'hF, "mc_req_ready not all high in cycle L+12");
        check(cfg_in_ready === 1'b1, "cfg_in_ready low in cycle L+12");
      end
      check(fab_rsp_ready === 1'b1, "fab_rsp_ready low outside reset");
      if (in_drain()) begin
        check(fab_req_valid === 1'b0, "fab_req_valid in the drain window");
      end
      if (cfg_out_valid !== 1'b1) begin
        check(cfg_in_ready === 1'b1, "cfg_in_ready low with no read response waiting");
      end

      // Arbiter rule on the request port
      if (mc_req_valid === 1'b1) begin
        check(mc_req_ready[mc_req_data[7:6]] === 1'b1,
              "mc_req_valid with the core's ready low");
      end

      // Valid and payload held until ready
      if (was_checked) begin
        if (fab_req_wait) begin
          check(fab_req_valid === 1'b1 && {fab_req_tag, fab_req_addr} === fab_req_held,
                "fab_req dropped or changed before ready");
        end
        if (mc_rsp_wait) begin
          check(mc_rsp_valid === 1'b1
                && {mc_rsp_last, mc_rsp_tag, mc_rsp_data} === mc_rsp_held,
                "mc_rsp dropped or changed before ready");
        end
        if (cfg_out_wait) begin
          check(cfg_out_valid === 1'b1 && cfg_out_data === cfg_out_held,
                "cfg_out dropped or changed before ready");
        end
        if (fab_rsp_wait) begin
          check(fab_rsp_valid === 1'b1 && {fab_rsp_tag, fab_rsp_data} === fab_rsp_held,
                "bench fabric changed a response before ready");
        end
        if (cfg_in_wait) begin
          check(cfg_in_valid === 1'b1 && cfg_in_data === cfg_in_held,
                "bench changed a configuration word before ready");
        end
      end
    end

    was_checked  = !reset_zone;
    fab_req_wait = fab_req_valid && !fab_req_ready;
    fab_req_held = {fab_req_tag, fab_req_addr};
    fab_rsp_wait = fab_rsp_valid && !fab_rsp_ready;
    fab_rsp_held = {fab_rsp_tag, fab_rsp_data};
    mc_rsp_wait  = mc_rsp_valid && !mc_rsp_ready;
    mc_rsp_held  = {mc_rsp_last, mc_rsp_tag, mc_rsp_data};
    cfg_in_wait  = cfg_in_valid && !cfg_in_ready;
    cfg_in_held  = cfg_in_data;
    cfg_out_wait = cfg_out_valid && !cfg_out_ready;
    cfg_out_held = cfg_out_data;
  end

endmodule
