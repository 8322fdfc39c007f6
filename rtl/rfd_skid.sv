// ============================================================================
// rfd_skid.sv : registered valid/ready slice at full throughput
// ============================================================================

module rfd_skid #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;

  // Both outputs come from registers, so neither direction adds a path
  // across the slice.
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
      in_ready    <= 1'b1;
    end else begin
      if (out_ready || !out_valid) begin
        out_valid <= in_valid || spare_valid;
        in_ready  <= 1'b1;
        spare_valid <= 1'b0;
      end else if (in_valid && in_ready) begin
        spare_valid <= 1'b1;
        in_ready    <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_ready || !out_valid) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
    if (in_valid && in_ready && !(out_ready || !out_valid)) begin
      spare_data <= in_data;
    end
  end

endmodule
