// ============================================================================
// rfd_req_issue.sv : window address setup and segment read issue
// ============================================================================

module rfd_req_issue
  import rfd_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           port_block,
  input  logic                           start,
  output logic                           start_ready,
  input  logic [3:0]                     start_slot,
  input  logic                           start_plane,
  input  logic [ROW_W-1:0]               start_row,
  input  logic [6:0]                     start_column,
  input  logic [7:0]                     start_height_m1,
  input  logic [2:0]                     start_segs_m1,
  input  logic [SLOTS-1:0][ADDR_W-1:5]   luma_base,
  input  logic [SLOTS-1:0][ADDR_W-1:5]   chroma_base,
  input  logic [SLOTS-1:0][PITCH_W-1:5]  pitch,
  output logic                           read_valid,
  input  logic                           read_ready,
  output logic [39:0]                    read_addr,
  output logic [8:0]                     read_tag,
  input  logic                           tag_free
);

  // Addresses are kept in 32-byte segment units
  localparam int UNIT_W  = ADDR_W - 5;
  localparam int STEP_W  = PITCH_W - 5;
  localparam int JOB_W   = UNIT_W + STEP_W + 8 + 3;
  localparam int JOBS    = 2;

  // ==========================================================================
  // Setup pipeline
  // ==========================================================================

  // Picked request
  logic               pick_valid;
  logic [3:0]         pick_slot;
  logic               pick_plane;
  logic [ROW_W-1:0]   pick_row;
  logic [6:0]         pick_column;
  logic [7:0]         pick_height_m1;
  logic [2:0]         pick_segs_m1;

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= start;
    end
  end

  // Loaded in every cycle to keep start off a wide enable
  always_ff @(posedge clk) begin
    pick_slot      <= start_slot;
    pick_plane     <= start_plane;
    pick_row       <= start_row;
    pick_column    <= start_column;
    pick_height_m1 <= start_height_m1;
    pick_segs_m1   <= start_segs_m1;
  end

  // Base and pitch of the slot. They are sampled one cycle after start, which
  // is safe because start needs cfg_pending low and the table changes only
  // at the end of a cycle with cfg_pending high.
  logic               frame_valid;
  logic [UNIT_W-1:0]  frame_base;
  logic [STEP_W-1:0]  frame_pitch;
  logic [ROW_W-1:0]   frame_row;
  logic [6:0]         frame_column;
  logic [7:0]         frame_height_m1;
  logic [2:0]         frame_segs_m1;

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_valid <= 1'b0;
    end else begin
      frame_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      frame_base      <= pick_plane ? chroma_base[pick_slot] : luma_base[pick_slot];
      frame_pitch     <= pitch[pick_slot];
      frame_row       <= pick_row;
      frame_column    <= pick_column;
      frame_height_m1 <= pick_height_m1;
      frame_segs_m1   <= pick_segs_m1;
    end
  end

  // Row offset as four partial products of five pitch bits each
  logic                    product_valid;
  logic [3:0][ROW_W+4:0]   product;
  logic [UNIT_W-1:0]       product_base;
  logic [STEP_W-1:0]       product_pitch;
  logic [7:0]              product_height_m1;
  logic [2:0]              product_segs_m1;
  logic [19:0]             pitch_digits;

  assign pitch_digits = 20'(frame_pitch);

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= frame_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_valid) begin
      for (int k = 0; k < 4; k++) begin
        product[k] <= (ROW_W+5)'(frame_row) * (ROW_W+5)'(pitch_digits[5*k +: 5]);
      end
      product_base      <= frame_base + UNIT_W'(frame_column);
      product_pitch     <= frame_pitch;
      product_height_m1 <= frame_height_m1;
      product_segs_m1   <= frame_segs_m1;
    end
  end

  // First segment address of the window
  logic [UNIT_W-1:0]  first_addr;

  assign first_addr = product_base
                    + UNIT_W'(product[0])
                    + (UNIT_W'(product[1]) << 5)
                    + (UNIT_W'(product[2]) << 10)
                    + (UNIT_W'(product[3]) << 15);

  // ==========================================================================
  // Job buffer
  // ==========================================================================

  logic               job_in_ready;
  logic               job_valid;
  logic               job_take;
  logic [JOB_W-1:0]   job_data;
  logic [UNIT_W-1:0]  job_addr;
  logic [STEP_W-1:0]  job_pitch;
  logic [7:0]         job_height_m1;
  logic [2:0]         job_segs_m1;
  logic [1:0]         jobs_in_flight;

  rfd_skid #(.WIDTH(JOB_W)) u_job (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (product_valid),
    .in_ready  (job_in_ready),
    .in_data   ({first_addr, product_pitch, product_height_m1, product_segs_m1}),
    .out_valid (job_valid),
    .out_ready (job_take),
    .out_data  (job_data)
  );

  assign {job_addr, job_pitch, job_height_m1, job_segs_m1} = job_data;

  // The setup pipeline never stalls. A start is allowed only while fewer
  // than JOBS windows are between start and the emitter, so the buffer
  // always has room when a window reaches it.
  always_ff @(posedge clk) begin
    if (reset) begin
      jobs_in_flight <= '0;
    end else begin
      jobs_in_flight <= jobs_in_flight + 2'(start) - 2'(job_valid && job_take);
    end
  end

  assign start_ready = (jobs_in_flight < 2'(JOBS));

  // ==========================================================================
  // Segment reads
  // ==========================================================================

  logic               active;
  logic [UNIT_W-1:0]  segment_addr;
  logic [UNIT_W-1:0]  next_row_addr;
  logic [STEP_W-1:0]  row_pitch;
  logic [7:0]         rows_left;
  logic [2:0]         segment;
  logic [2:0]         segs_m1;
  logic [8:0]         tag;
  logic               ring_full;
  logic               fire;
  logic               row_done;
  logic               window_done;

  // port_block is kept out of the internal handshake. It is high only ahead
  // of a reset, which clears every read that moves here meanwhile.
  assign read_valid  = active && !ring_full && !port_block;
  assign read_addr   = {segment_addr, 5'd0};
  assign read_tag    = tag;
  assign fire        = active && !ring_full && read_ready;
  assign row_done    = (segment == segs_m1);
  assign window_done = row_done && (rows_left == '0);
  assign job_take    = !active || (fire && window_done);

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      tag    <= '0;
    end else begin
      if (job_valid && job_take) begin
        active <= 1'b1;
      end else if (fire && window_done) begin
        active <= 1'b0;
      end
      if (fire) begin
        tag <= tag + 9'd1;
      end
    end
  end

  logic [UNIT_W-1:0]  job_second_addr;
  logic [UNIT_W-1:0]  row_step_addr;

  // Two adders, so that the job load does not select the operands of one
  assign job_second_addr = job_addr + UNIT_W'(job_pitch);
  assign row_step_addr   = next_row_addr + UNIT_W'(row_pitch);

  always_ff @(posedge clk) begin
    if (job_valid && job_take) begin
      segment_addr  <= job_addr;
      next_row_addr <= job_second_addr;
      row_pitch     <= job_pitch;
      rows_left     <= job_height_m1;
      segment       <= '0;
      segs_m1       <= job_segs_m1;
    end else if (fire && row_done) begin
      segment_addr  <= next_row_addr;
      next_row_addr <= row_step_addr;
      rows_left     <= rows_left - 8'd1;
      segment       <= '0;
    end else if (fire) begin
      segment_addr  <= segment_addr + UNIT_W'(1);
      segment       <= segment + 3'd1;
    end
  end

  // ==========================================================================
  // Tag ring
  // ==========================================================================

  logic [9:0] tags_in_use;
  logic [9:0] tags_next;

  assign tags_next = tags_in_use + 10'(fire) - 10'(tag_free);

  always_ff @(posedge clk) begin
    if (reset) begin
      tags_in_use <= '0;
      ring_full   <= 1'b0;
    end else begin
      tags_in_use <= tags_next;
      ring_full   <= (tags_next == 10'(TAGS));
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!product_valid || job_in_ready)
        else $error("job buffer overflow");
      assert (!tag_free || (tags_in_use != '0) || fire)
        else $error("tag_free with no tag in use");
    end
  end

endmodule
