// ============================================================================
// rfd_tb_sink.sv : output back-pressure on the MC data port
// ============================================================================

module rfd_tb_sink
  import rfd_tb_pkg::*;
(
  input  logic clk,
  output logic mc_rsp_ready
);

  random_c random;

  initial begin
    random = new("sink");
    mc_rsp_ready = 1'b0;
  end

  always @(negedge clk) begin
    mc_rsp_ready <= random.chance(response_ready_pct);
  end

endmodule
