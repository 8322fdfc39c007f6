// ============================================================================
// rfd_top_scan_tb.sv : scan shift testbench of the top netlist
// ============================================================================

`timescale 1ns/1ps

module rfd_top_scan_tb;

  logic        clk = 1'b0;
  logic [19:0] scan_in;
  logic [19:0] scan_out;
  logic        done;
  int          pin_failures = 0;

  always #5 clk = !clk;

  rfd_top dut (
    .clk           (clk),
    .rst_n         (1'b0),
    .fab_req_valid (),
    .fab_req_ready (1'b0),
    .fab_req_addr  (),
    .fab_req_tag   (),
    .fab_rsp_valid (1'b0),
    .fab_rsp_ready (),
    .fab_rsp_data  ('0),
    .fab_rsp_tag   ('0),
    .mc_req_valid  (1'b0),
    .mc_req_data   ('0),
    .mc_req_ready  (),
    .mc_rsp_valid  (),
    .mc_rsp_ready  (1'b0),
    .mc_rsp_data   (),
    .mc_rsp_tag    (),
    .mc_rsp_last   (),
    .cfg_in_valid  (1'b0),
    .cfg_in_ready  (),
    .cfg_in_data   ('0),
    .cfg_out_valid (),
    .cfg_out_ready (1'b0),
    .cfg_out_data  (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  rfd_scan_shift #(.PORTS(20)) u_shift (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done)
  );

  // scan_in[3i+j] must arrive at chain j of u_decode<i>
  logic [11:0] partition_in;

  assign partition_in = {dut.u_decode3.scan_in, dut.u_decode2.scan_in,
                         dut.u_decode1.scan_in, dut.u_decode0.scan_in};

  always @(posedge clk) begin
    for (int port = 0; port < 12; port++) begin
      if (u_shift.is_link[port]
          && partition_in[port] !== (scan_in[port] ^ u_shift.link_invert[port])) begin
        if (pin_failures == 0) begin
          $error("scan_in[%0d] does not arrive at u_decode%0d.scan_in[%0d]", port, port / 3, port % 3);
        end
        pin_failures++;
      end
    end
  end

  initial begin
    wait (done);
    if (u_shift.failures == 0 && pin_failures == 0) $display("SCAN PASS");
    else $display("SCAN FAIL: %0d ports, %0d pin mismatches", u_shift.failures, pin_failures);
    $finish;
  end

endmodule
