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
  logic         fab_req_taken = 0;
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

  // Every ready and valid output low. A ready bit is checked as the port's
  // ready: mc_req_ready as all four bits.
  function automatic void expect_low(bit readies, bit valids, string when);
    if (readies) begin
      check(mc_req_ready === 4'h0, $sformatf("mc_req_ready %b %s", mc_req_ready, when));
      check(fab_rsp_ready === 1'b0, $sformatf("fab_rsp_ready %b %s", fab_rsp_ready, when));
      check(cfg_in_ready === 1'b0, $sformatf("cfg_in_ready %b %s", cfg_in_ready, when));
    end
    if (valids) begin
      check(fab_req_valid === 1'b0, $sformatf("fab_req_valid %b %s", fab_req_valid, when));
      check(mc_rsp_valid === 1'b0, $sformatf("mc_rsp_valid %b %s", mc_rsp_valid, when));
      check(cfg_out_valid === 1'b0, $sformatf("cfg_out_valid %b %s", cfg_out_valid, when));
    end
  endfunction

  always @(posedge clk) begin
    bit reset_zone;
    bit after_cut;
    reset_zone = in_reset();
    after_cut  = ports_cut_at(cycle - 1);

    // The reset, from rst_n as the block samples it (Gwalior-RFD Interface Specification, section 6).
    // Ports cut from F + 2 to L + 11 of every reset, whether or not a
    // transfer was waiting in F + 1, so no handshake takes place there.
    if (reset_zone) begin
      expect_low(1, 1, "in F+2 to L+11 of a reset");
      check(!(mc_req_valid === 1'b1 && mc_req_ready[mc_req_data[7:6]] === 1'b1),
            "mc_req handshake in F+2 to L+11 of a reset");
      check(!(mc_rsp_valid === 1'b1 && mc_rsp_ready === 1'b1),
            "mc_rsp handshake in F+2 to L+11 of a reset");
      check(!(fab_req_valid === 1'b1 && fab_req_ready === 1'b1),
            "fab_req handshake in F+2 to L+11 of a reset");
      check(!(fab_rsp_valid === 1'b1 && fab_rsp_ready === 1'b1),
            "fab_rsp handshake in F+2 to L+11 of a reset");
      check(!(cfg_in_valid === 1'b1 && cfg_in_ready === 1'b1),
            "cfg_in handshake in F+2 to L+11 of a reset");
      check(!(cfg_out_valid === 1'b1 && cfg_out_ready === 1'b1),
            "cfg_out handshake in F+2 to L+11 of a reset");
    end

    // Internal resets modelled from rst_n: the top's (F + 3 to L + 11) cuts
    // every port, and a partition's (F + 5 to L + 13) every valid output,
    // its ready outputs being low up to L + 11.
    if (top_reset_at(cycle)) begin
      expect_low(1, 1, "with the top's reset asserted (F+3 to L+11)");
    end
    if (partition_reset_at(cycle)) begin
      expect_low(reset_zone, 1, "with a partition's reset asserted (F+5 to L+13)");
    end

    if (!reset_zone && powered_at(cycle)) begin
      check(!$isunknown({fab_req_valid, fab_rsp_ready, mc_req_ready, mc_rsp_valid,
                         cfg_in_ready, cfg_out_valid}), "control output unknown");

      // First cycle after reset, L + 12, or the first cycle that no reset
      // covers
      if (after_cut) begin
        check(mc_req_ready === 4'hF,
              $sformatf("mc_req_ready %b, not all high in cycle L+12", mc_req_ready));
        check(cfg_in_ready === 1'b1, "cfg_in_ready low in cycle L+12");
        check(fab_rsp_ready === 1'b1, "fab_rsp_ready low in cycle L+12");
      end
      check(fab_rsp_ready === 1'b1, "fab_rsp_ready low outside reset");
      if (in_drain()) begin
        check(fab_req_valid === 1'b0, "fab_req_valid in the drain window (L+12 to L+4107)");
      end
      if (cfg_out_valid !== 1'b1) begin
        check(cfg_in_ready === 1'b1, "cfg_in_ready low with no read response waiting");
      end

      // Arbiter rule on the request port. The protocol-error phases offer
      // requests to cores whose ready is low on purpose, so the rule is off
      // while one runs.
      if (mc_req_valid === 1'b1 && !refused_phase) begin
        check(mc_req_ready[mc_req_data[7:6]] === 1'b1,
              "mc_req_valid with the core's ready low");
      end

      // Valid and payload held until ready. F and F + 1 are ordinary
      // cycles, so a transfer waiting in F is held in F + 1. A word waiting
      // in F + 1 to L + 11 may fall or change, by either side.
      if (was_checked) begin
        if (fab_req_wait) begin
          check(fab_req_valid === 1'b1 && {fab_req_tag, fab_req_addr} === fab_req_held,
                "fab_req dropped or changed before ready");
        end
        if (fab_req_taken) begin
          check(fab_req_valid === 1'b0, "fab_req_valid high in the cycle after a read transferred");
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

    was_checked   = !reset_zone && powered_at(cycle);
    fab_req_wait  = fab_req_valid && !fab_req_ready;
    fab_req_taken = fab_req_valid && fab_req_ready;
    fab_req_held  = {fab_req_tag, fab_req_addr};
    fab_rsp_wait  = fab_rsp_valid && !fab_rsp_ready;
    fab_rsp_held  = {fab_rsp_tag, fab_rsp_data};
    mc_rsp_wait   = mc_rsp_valid && !mc_rsp_ready;
    mc_rsp_held   = {mc_rsp_last, mc_rsp_tag, mc_rsp_data};
    cfg_in_wait   = cfg_in_valid && !cfg_in_ready;
    cfg_in_held   = cfg_in_data;
    cfg_out_wait  = cfg_out_valid && !cfg_out_ready;
    cfg_out_held  = cfg_out_data;
  end

endmodule
