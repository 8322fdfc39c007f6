// ============================================================================
// loads_bad.v : partition netlist with a buffer that drives nothing
// ============================================================================

// Kept bad case of the load check: the inverter feeds the register, and
// the buffer beside it drives a net with no load.
module rfd_decode (
  input  clk,
  input  rst_n,
  output ret_valid
);

  wire reset_bar;
  wire idle_net;

  INVx1_ASAP7_75t_L reset_inverter (.A(rst_n), .Y(reset_bar));
  BUFx2_ASAP7_75t_L idle_buffer (.A(rst_n), .Y(idle_net));
  DFFHQNx1_ASAP7_75t_R valid_register (.CLK(clk), .D(reset_bar), .QN(ret_valid));

endmodule
