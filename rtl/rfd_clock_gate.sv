// ============================================================================
// rfd_clock_gate.sv : integrated clock gate with test and reset enables
// ============================================================================

module rfd_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gated_clk
);

  // The gate is forced open during reset so that gated registers are reset too
  logic open;

  assign open = enable | reset;

  ICGx2_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (open),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
