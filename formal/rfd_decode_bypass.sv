// ============================================================================
// rfd_decode_bypass.sv : queue bypass never follows a read, proof top
// ============================================================================

module rfd_decode_bypass
  import rfd_pkg::*;
#(
  parameter int         DEAL_GAP = PARTITIONS,
  parameter int         CHECK    = 0,
  parameter logic [3:0] REACH    = 4'b1111
) (
  input logic         free_valid,
  input logic [255:0] free_data,
  input logic         free_credit
);

  logic         clk;
  logic         ready;
  logic         rst_n;
  logic         dsp_valid;
  logic [255:0] dsp_data;
  logic         dsp_credit;
  logic         ret_valid;
  logic [127:0] ret_data;
  logic         ret_credit;
  logic         scan_en;
  logic [2:0]   scan_in;
  logic [2:0]   scan_out;

  rfd_formal_clock u_clock (
    .clk (clk)
  );

  rfd_decode_env #(
    .DEAL_GAP (DEAL_GAP)
  ) u_env (
    .clk             (clk),
    .free_valid      (free_valid),
    .free_data       (free_data),
    .free_credit     (free_credit),
    .partition_reset (u_decode.reset),
    .dsp_credit      (dsp_credit),
    .ret_valid       (ret_valid),
    .ready           (ready),
    .rst_n           (rst_n),
    .dsp_valid       (dsp_valid),
    .dsp_data        (dsp_data),
    .ret_credit      (ret_credit),
    .scan_en         (scan_en),
    .scan_in         (scan_in)
  );

  rfd_decode u_decode (
    .clk        (clk),
    .rst_n      (rst_n),
    .dsp_valid  (dsp_valid),
    .dsp_data   (dsp_data),
    .dsp_credit (dsp_credit),
    .ret_valid  (ret_valid),
    .ret_data   (ret_data),
    .ret_credit (ret_credit),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Lane order
  // ==========================================================================

  // Lane p + i holds the segment dealt i + 1 dispatches ago at position i,
  // and the one before at position i - 5, with p the next lane. A segment's
  // start is counted in cycles from now, negative once started. Segments
  // start in the order of their dispatch, at least two cycles apart, and a
  // lane frees its newer segment no earlier than the older ones.
  localparam int POSITIONS = 2 * LANES;

  logic [LANES-1:0]                next_lane;
  logic [LANES-1:0]                read_lane;
  logic                            read_q;
  int unsigned                     next_index;
  logic [LANES-1:0]                busy;
  logic [LANES-1:0]                full;
  logic [LANES-1:0]                pending;
  logic [LANES-1:0]                started;
  logic [LANES-1:0]                lane_sound;
  logic signed [8:0]               latest_start [LANES];
  logic signed [8:0]               older_start [LANES];
  logic [POSITIONS-1:0]            held;
  logic signed [8:0]               start [POSITIONS];
  logic                            ordered;

  assign next_lane = u_decode.u_queue.next_lane;
  assign read_lane = u_decode.u_queue.read_lane_q;
  assign read_q    = u_decode.u_queue.read_q;

  for (genvar l = 0; l < LANES; l++) begin : g_order
    logic [5:0] index;
    logic [1:0] loaded;
    logic       current;

    assign index   = u_decode.g_lane[l].u_lane.index;
    assign loaded  = u_decode.g_lane[l].u_lane.loaded;
    assign current = u_decode.g_lane[l].u_lane.current;

    assign busy[l]    = u_decode.g_lane[l].u_lane.busy;
    assign full[l]    = busy[l] && loaded[!current];
    assign pending[l] = read_q && read_lane[l];
    assign started[l] = busy[l] && (index == '0);

    // An idle lane has cleared its slots, a busy one holds its current slot
    assign lane_sound[l] = busy[l] ? loaded[current] : ((loaded == '0) && (index == '0));

    assign latest_start[l] = (pending[l] || full[l]) ? (busy[l] ? 9'sd64 - 9'(index) : 9'sd1)
                                                     : -9'(index);
    assign older_start[l]  = -9'(index);
  end

  always_comb begin
    next_index = 0;
    for (int l = 0; l < LANES; l++) begin
      if (next_lane[l]) begin
        next_index = l;
      end
    end
    for (int i = 0; i < LANES; i++) begin
      automatic int l = (next_index + i) % LANES;
      held[i]          = (pending[l] && busy[l]) || (!pending[l] && full[l]);
      start[i]         = older_start[l];
      held[LANES + i]  = pending[l] || busy[l];
      start[LANES + i] = latest_start[l];
    end
    ordered = 1'b1;
    for (int k = 0; k < POSITIONS - 1; k++) begin
      if (held[k] && !(held[k + 1] && (start[k + 1] >= start[k] + 9'sd2))) begin
        ordered = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Property
  // ==========================================================================

  // The bypass condition without its read_q term, with the invariants that
  // make it inductive. One property, so that a prover sees them together.
  logic bypass_after_read;
  logic sound;
  logic head_waits;
  logic read_followed;
  logic spaced;

  // A queue head that could leave has just become able to, was held by an
  // input a cycle ago, or follows a read.
  assign head_waits = (u_decode.u_queue.count == '0) || !u_decode.u_queue.can_dispatch
    || u_env.recent[1] || read_q || ((next_lane & started) != '0)
    || ((u_decode.u_return.head_word == '0) && (u_decode.u_return.outstanding == 7'd101));

  // A lane that can take a segment right after a read has been held up by
  // an input within the last three cycles, so no input can arrive now.
  assign read_followed = !(read_q && u_decode.u_queue.can_dispatch) || (u_env.recent[3:1] != '0);

  assign bypass_after_read = u_decode.u_queue.in_valid && (u_decode.u_queue.count == '0)
                             && u_decode.u_queue.can_dispatch && read_q;

  // Inputs as the environment lets them arrive
  always_comb begin
    spaced = (u_decode.in_valid == u_env.recent[0]);
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        if ((j - i < DEAL_GAP) && u_env.recent[i] && u_env.recent[j]) begin
          spaced = 1'b0;
        end
      end
    end
  end

  assign sound = spaced && (next_lane != '0) && ((next_lane & (next_lane - 1'b1)) == '0)
    && (!read_q || (read_lane == {next_lane[0], next_lane[LANES-1:1]}))
    && ((pending & full) == '0)
    && (&lane_sound)
    && (u_env.queued == 7'(u_decode.in_valid) + u_decode.u_queue.count + 7'(dsp_credit))
    && (u_decode.u_queue.count <= 7'd64);

  // CHECK 0 proves the property, 1 searches for the bypass condition alone
  always_comb begin
    if (ready && (CHECK == 0)) begin
      assert (sound && ordered && head_waits && read_followed && !bypass_after_read);
    end
    if (ready && (CHECK == 1)) begin
      assert (!bypass_after_read);
    end
  end

  // ==========================================================================
  // Reach
  // ==========================================================================

  // States that the proofs depend on, to be reached under the same
  // assumptions: an input right after the read that emptied the queue, lane
  // 0 going idle on slot 1 (the lane survivors' arm), a segment's last word
  // issued, and a queue head held by a full lane. With CHECK 2, the search
  // must end in a trace that has seen every state that REACH selects.
  logic [3:0] reach;
  logic [3:0] seen = '0;

  assign reach[0] = u_decode.u_queue.in_valid && (u_decode.u_queue.count == '0) && read_q;
  assign reach[1] = u_decode.g_lane[0].u_lane.last && u_decode.g_lane[0].u_lane.current
                    && !u_decode.g_lane[0].u_lane.loaded[0] && !u_decode.g_lane[0].u_lane.load;
  assign reach[2] = u_decode.u_return.segment_done;
  assign reach[3] = (u_decode.u_queue.count != '0) && !(|(u_decode.u_queue.lane_space & next_lane));

  always_ff @(posedge clk) begin
    if (ready) begin
      seen <= seen | reach;
    end
  end

  always_comb begin
    if (CHECK == 2) begin
      assert ((seen & REACH) != REACH);
    end
  end

endmodule
