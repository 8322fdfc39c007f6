// ============================================================================
// rfd_decode_env.sv : partition port drivers and assumptions for proofs
// ============================================================================

module rfd_decode_env
  import rfd_pkg::*;
#(
  parameter int DEAL_GAP  = PARTITIONS,
  parameter bit FREE_DATA = 1'b1
) (
  input  logic         clk,
  input  logic         free_valid,
  input  logic [255:0] free_data,
  input  logic         free_credit,
  input  logic         partition_reset,
  input  logic         dsp_credit,
  input  logic         ret_valid,
  output logic         ready,
  output logic         rst_n,
  output logic         dsp_valid,
  output logic [255:0] dsp_data,
  output logic         ret_credit,
  output logic         scan_en,
  output logic [2:0]   scan_in
);

  // ==========================================================================
  // Port registers
  // ==========================================================================

  // Every input changes on a rising edge only, as from the top's spine
  // registers, so that the clock gates' latches see settled enables.
  logic [1:0] start      = '0;
  logic       reset_seen = 1'b0;
  logic       rst_n_q    = 1'b0;

  always_ff @(posedge clk) begin
    if (start != 2'd3) begin
      start <= start + 2'd1;
    end
    if (partition_reset) begin
      reset_seen <= 1'b1;
    end
    rst_n_q    <= (start == 2'd3);
    dsp_valid  <= free_valid;
    dsp_data   <= FREE_DATA ? free_data : '0;
    ret_credit <= free_credit;
  end

  assign rst_n   = rst_n_q;
  assign ready   = reset_seen && !partition_reset;
  assign scan_en = 1'b0;
  assign scan_in = '0;

  // ==========================================================================
  // Dispatch credits and spacing
  // ==========================================================================

  localparam logic [3:0] GAP_MASK = 4'((1 << (DEAL_GAP - 1)) - 1);

  logic [6:0] queued = '0;
  logic [3:0] recent = '0;

  // The counts start when the partition's reset clears its own
  always_ff @(posedge clk) begin
    if (partition_reset) begin
      queued <= '0;
    end else begin
      queued <= queued + 7'(dsp_valid) - 7'(dsp_credit);
    end
    recent <= {recent[2:0], dsp_valid};
  end

  // Segment n goes to partition n mod 4, one a cycle at most, and the
  // dispatcher holds 64 credits for the partition's queue.
  always_comb begin
    if (dsp_valid) begin
      assume (rst_n && ready);
      assume ((recent & GAP_MASK) == '0);
      assume (queued < 7'(QUEUE_DEPTH));
    end
  end

  // ==========================================================================
  // Return credits
  // ==========================================================================

  logic [4:0] held = '0;

  always_ff @(posedge clk) begin
    if (partition_reset) begin
      held <= '0;
    end else begin
      held <= held + 5'(ret_valid) - 5'(ret_credit);
    end
  end

  // The assembler frees only words that it holds
  always_comb begin
    if (ret_credit) begin
      assume (ready && (held != '0));
    end
  end

endmodule
