// ============================================================================
// rfd_decode_scan_stub.sv : partition stand-in for the top's scan shift
// ============================================================================

// One register a chain, so that a partition port shows as a shift of one
module rfd_decode (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         dsp_valid,
  input  logic [255:0] dsp_data,
  output logic         dsp_credit,
  output logic         ret_valid,
  output logic [127:0] ret_data,
  input  logic         ret_credit,
  input  logic         scan_en,
  input  logic [2:0]   scan_in,
  output logic [2:0]   scan_out
);

  assign dsp_credit = 1'b0;
  assign ret_valid  = 1'b0;
  assign ret_data   = '0;

  always_ff @(posedge clk) begin
    scan_out <= scan_in;
  end

endmodule
