// ============================================================================
// rfd_decode.sv : decode partition with queue, lanes and return
// ============================================================================

module rfd_decode
  import rfd_pkg::*;
(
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

  // The reserved segment bits are dropped at the input register
  localparam int PAYLOAD_W = SEG_RES_LSB + 3 * (SEG_SAMPLES - 1);

  // ==========================================================================
  // Partition reset and input register
  // ==========================================================================

  logic reset;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  logic                 in_valid;
  logic [PAYLOAD_W-1:0] in_data;
  logic                 in_clk;

  rfd_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (dsp_valid),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= dsp_valid;
    end
  end

  always_ff @(posedge in_clk) begin
    in_data <= dsp_data[PAYLOAD_W-1:0];
  end

  // ==========================================================================
  // Segment queue and lane dispatch
  // ==========================================================================

  logic                 dispatch;
  logic                 recon_space;
  logic [LANES-1:0]     lane_space;
  logic                 feed_valid;
  logic [LANES-1:0]     feed_lane;
  logic                 feed_bank;
  logic [7:0]           feed_base;
  logic [PAYLOAD_W-1:0] feed_data;

  rfd_seg_queue #(
    .PAYLOAD_W (PAYLOAD_W)
  ) u_queue (
    .clk         (clk),
    .reset       (reset),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .lane_space  (lane_space),
    .recon_space (recon_space),
    .dispatch    (dispatch),
    .feed_valid  (feed_valid),
    .feed_lane   (feed_lane),
    .feed_bank   (feed_bank),
    .feed_base   (feed_base),
    .feed_data   (feed_data),
    .dsp_credit  (dsp_credit)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [LANES-1:0]              word_valid;
  logic [LANES-1:0][WORD_W-1:0]  word_data;
  logic [LANES-1:0]              word_bank;
  logic [LANES-1:0][7:0]         word_addr;
  logic [LANES-1:0]              word_bypass;
  logic [LANES-1:0]              write_grant;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    rfd_lane #(
      .PAYLOAD_W (PAYLOAD_W)
    ) u_lane (
      .clk        (clk),
      .reset      (reset),
      .scan_en    (scan_en),
      .load       (feed_valid && feed_lane[l]),
      .load_data  (feed_data),
      .load_bank  (feed_bank),
      .load_base  (feed_base),
      .space      (lane_space[l]),
      .word_valid (word_valid[l]),
      .word_data  (word_data[l]),
      .word_bank  (word_bank[l]),
      .word_addr  (word_addr[l]),
      .word_taken (write_grant[l] || word_bypass[l])
    );
  end

  // ==========================================================================
  // Reconstruction buffers
  // ==========================================================================

  logic              read_valid;
  logic              read_bank;
  logic [7:0]        read_addr;
  logic [WORD_W-1:0] read_data;

  rfd_recon_buf u_recon (
    .clk           (clk),
    .write_request (word_valid & ~word_bypass),
    .write_bank    (word_bank),
    .write_addr    (word_addr),
    .write_data    (word_data),
    .write_grant   (write_grant),
    .read_valid    (read_valid),
    .read_bank     (read_bank),
    .read_addr     (read_addr),
    .read_data     (read_data)
  );

  // ==========================================================================
  // Return stream
  // ==========================================================================

  rfd_return u_return (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .dispatch    (dispatch),
    .recon_space (recon_space),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_bank   (word_bank),
    .word_bypass (word_bypass),
    .write_grant (write_grant),
    .read_valid  (read_valid),
    .read_bank   (read_bank),
    .read_addr   (read_addr),
    .read_data   (read_data),
    .ret_credit  (ret_credit),
    .ret_valid   (ret_valid),
    .ret_data    (ret_data)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
