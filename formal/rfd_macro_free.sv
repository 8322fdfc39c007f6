// ============================================================================
// rfd_macro_free.sv : SRAM macros with unconstrained read data
// ============================================================================

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  (* anyseq *) logic [127:0] read_any;

  assign rd_out = read_any;

endmodule

module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  (* anyseq *) logic [255:0] read_any;

  assign rd_out = read_any;

endmodule
