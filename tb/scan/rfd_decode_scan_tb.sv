// ============================================================================
// rfd_decode_scan_tb.sv : scan shift testbench of the partition netlist
// ============================================================================

`timescale 1ns/1ps

module rfd_decode_scan_tb;

  logic       clk = 1'b0;
  logic [2:0] scan_in;
  logic [2:0] scan_out;
  logic       done;

  // Shift mode runs at 100 MHz
  always #5 clk = !clk;

  rfd_decode dut (
    .clk        (clk),
    .rst_n      (1'b0),
    .dsp_valid  (1'b0),
    .dsp_data   ('0),
    .dsp_credit (),
    .ret_valid  (),
    .ret_data   (),
    .ret_credit (1'b0),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  rfd_scan_shift #(.PORTS(3)) u_shift (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done)
  );

  initial begin
    wait (done);
    if (u_shift.failures == 0) $display("SCAN PASS");
    else $display("SCAN FAIL: %0d ports", u_shift.failures);
    $finish;
  end

endmodule
