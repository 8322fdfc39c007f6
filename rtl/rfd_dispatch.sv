// ============================================================================
// rfd_dispatch.sv : round-robin segment dealer with partition credits
// ============================================================================

module rfd_dispatch
  import rfd_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic                  segment_valid,
  output logic                  segment_ready,
  input  logic [255:0]          segment_data,

  output logic [PARTITIONS-1:0] dsp_valid,
  output logic [255:0]          dsp_data,
  input  logic [PARTITIONS-1:0] dsp_credit
);

  localparam int CREDIT_W = $clog2(QUEUE_DEPTH + 1);

  logic [1:0]          partition;
  logic [1:0]          partition_next;
  logic [CREDIT_W-1:0] credit [PARTITIONS];
  logic [PARTITIONS-1:0] credit_open;
  logic                dispatch;

  assign dispatch       = segment_valid && segment_ready;
  assign partition_next = partition + 2'd1;

  // ==========================================================================
  // Credits
  // ==========================================================================

  // A returned credit counts in the same cycle, so ready never lags a return
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_credit

    logic take;

    assign take           = dispatch && (partition == p[1:0]);
    assign credit_open[p] = (credit[p] != '0) || dsp_credit[p];

    always_ff @(posedge clk) begin
      if (reset) begin
        credit[p] <= CREDIT_W'(QUEUE_DEPTH);
      end else if (take && !dsp_credit[p]) begin
        credit[p] <= credit[p] - 1'b1;
      end else if (!take && dsp_credit[p]) begin
        credit[p] <= credit[p] + 1'b1;
      end
    end

  end

  // Ready is registered and looks at the partition of the next segment
  always_ff @(posedge clk) begin
    if (reset) begin
      partition     <= '0;
      segment_ready <= 1'b1;
    end else if (dispatch) begin
      partition     <= partition_next;
      segment_ready <= credit_open[partition_next];
    end else begin
      segment_ready <= credit_open[partition];
    end
  end

  // ==========================================================================
  // Output registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      dsp_valid <= '0;
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        dsp_valid[p] <= dispatch && (partition == p[1:0]);
      end
    end
  end

  logic data_clk;

  rfd_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (dispatch),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    dsp_data <= segment_data;
  end

endmodule
