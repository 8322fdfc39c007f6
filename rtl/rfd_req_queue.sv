// ============================================================================
// rfd_req_queue.sv : request queue of one core with watermark release
// ============================================================================

module rfd_req_queue
  import rfd_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              push,
  input  logic [54:0]                       push_request,
  input  logic                              grant,
  input  logic [SLOTS-1:0][WATERMARK_W-1:0] watermark,
  input  logic                              cfg_pending,
  output logic                              ready_next,
  output mc_request_t                       head,
  output logic [2:0]                        head_segs_m1,
  output logic                              release_ok
);

  // ==========================================================================
  // Shift queue, head in entry 0
  // ==========================================================================

  logic [54:0] entry [CORE_QUEUE];
  logic [2:0]  count;
  logic [2:0]  fill_index;
  logic        pop;

  // The granted head leaves one cycle later, which keeps the grant off the
  // shift enables of every entry.
  always_ff @(posedge clk) begin
    if (reset) begin
      pop <= 1'b0;
    end else begin
      pop <= grant;
    end
  end

  assign fill_index = count - 3'(pop);

  for (genvar i = 0; i < CORE_QUEUE; i++) begin : g_entry
    if (i < CORE_QUEUE - 1) begin : g_shift
      always_ff @(posedge clk) begin
        if (push && (fill_index == 3'(i))) begin
          entry[i] <= push_request;
        end else if (pop) begin
          entry[i] <= entry[i+1];
        end
      end
    end else begin : g_tail
      always_ff @(posedge clk) begin
        if (push && (fill_index == 3'(i))) begin
          entry[i] <= push_request;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else begin
      count <= count + 3'(push) - 3'(pop);
    end
  end

  assign head         = mc_request_t'({9'd0, entry[0]});
  assign head_segs_m1 = 3'((9'(head.x0[5:0]) + 9'(head.width_m1)) >> 6);

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!push || pop || (count < 3'(CORE_QUEUE)))
        else $error("request queue overflow");
    end
  end

  // ==========================================================================
  // Ready
  // ==========================================================================

  // Ready is a register, so it must leave room for a request taken at the
  // pins in this cycle and one taken in the next. An entry freed by a grant
  // is seen three cycles later. Its next value also goes to the front end,
  // which keeps the port's own copy beside the pins.
  logic ready;

  assign ready_next = reset || ((count + 3'(push) + 3'(ready)) < 3'(CORE_QUEUE));

  always_ff @(posedge clk) begin
    ready <= ready_next;
  end

  // ==========================================================================
  // Watermark release
  // ==========================================================================

  logic [13:0] rows_end;
  logic [15:0] rows_needed;

  assign rows_end    = 14'(head.y0) + 14'(head.height_m1) + 14'd1;
  assign rows_needed = head.plane ? {1'b0, rows_end, 1'b0} : {2'b00, rows_end};

  // A head granted or leaving in this cycle is not released again
  always_ff @(posedge clk) begin
    if (reset) begin
      release_ok <= 1'b0;
    end else begin
      release_ok <= (count != '0)
                 && !grant
                 && !pop
                 && !cfg_pending
                 && (rows_needed <= watermark[head.slot]);
    end
  end

endmodule
