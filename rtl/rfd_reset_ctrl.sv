// ============================================================================
// rfd_reset_ctrl.sv : reset pipeline, stretch and fabric drain window
// ============================================================================

module rfd_reset_ctrl
  import rfd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic reset,
  output logic port_block_north,
  output logic port_block_south,
  output logic port_block_west,
  output logic port_block_next,
  output logic drain_active
);

  logic        stage1_n;
  logic        stage2_n;
  logic [3:0]  stretch_count;
  logic [12:0] drain_count;
  logic        block_next;
  logic        block_north;
  logic        block_south;
  logic        block_west;

  // Input pipeline
  always_ff @(posedge clk) begin
    stage1_n <= rst_n;
    stage2_n <= stage1_n;
  end

  // Stretch, so that a reset of one cycle still clears every level
  always_ff @(posedge clk) begin
    if (!stage2_n) begin
      stretch_count <= 4'(RESET_STRETCH);
    end else if (stretch_count != '0) begin
      stretch_count <= stretch_count - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    reset <= !stage2_n || (stretch_count != '0);
  end

  // Ready and valid outputs are cut by registers alone, from the second
  // cycle after rst_n falls, a cycle ahead of the internal reset. rst_n
  // reaches stage1_n and no other register, and no output. Each edge has its
  // own register, so the port path is one flop and one gate, never the
  // reset tree.
  assign block_next = !stage1_n || !stage2_n || (stretch_count != '0);

  always_ff @(posedge clk) begin
    block_north <= block_next;
    block_south <= block_next;
    block_west  <= block_next;
  end

  assign port_block_north = block_north;
  assign port_block_south = block_south;
  assign port_block_west  = block_west;
  assign port_block_next  = block_next;

  // Fabric drain window
  always_ff @(posedge clk) begin
    if (reset) begin
      drain_count <= 13'(DRAIN_CYCLES);
    end else if (drain_count != '0) begin
      drain_count <= drain_count - 13'd1;
    end
  end

  assign drain_active = (drain_count != '0);

endmodule
