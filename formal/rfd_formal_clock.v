// ============================================================================
// rfd_formal_clock.v : clock that toggles in every solver step
// ============================================================================

// Read with read_verilog -formal, which knows the global clock
module rfd_formal_clock (
  output reg clk
);

  initial clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

endmodule
