// ============================================================================
// rfd_reset_ctrl.sv : reset pipeline, stretch and fabric drain window
// ============================================================================

module rfd_reset_ctrl
  import rfd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic reset,
  output logic port_block,
  output logic drain_active
);

  logic       stage1_n;
  logic       stage2_n;
  logic [3:0] stretch_count;
  logic [12:0] drain_count;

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

  // Ready outputs are cut from the raw pin on, so no transfer is taken while
  // any stage of the pipeline is still asserted.
  assign port_block = !rst_n || !stage1_n || !stage2_n || reset;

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
