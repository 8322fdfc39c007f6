// ============================================================================
// rfd_req_fe.sv : request front end, core queues and read issue
// ============================================================================

module rfd_req_fe
  import rfd_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               port_block,
  input  logic               port_block_next,
  input  logic               drain_active,
  input  logic               mc_req_valid,
  input  logic [63:0]        mc_req_data,
  output logic [3:0]         mc_req_ready,
  input  frame_t [SLOTS-1:0] frame_table,
  input  logic               cfg_pending,
  output logic               read_valid,
  input  logic               read_ready,
  output logic [39:0]        read_addr,
  output logic [8:0]         read_tag,
  input  logic               tag_free,
  output logic               window_valid,
  input  logic               window_ready,
  output window_t            window
);

  // ==========================================================================
  // Capture at the pins
  // ==========================================================================

  logic             capture_valid;
  logic [54:0]      capture_data;
  logic [CORES-1:0] capture_ready;
  logic [1:0]       capture_core;
  logic             accept;

  // The request port leaves no time for logic ahead of these registers, so
  // the transfer is qualified one cycle later with the ready bits as sent.
  // capture_ready is zero after any reset, so capture_valid needs none.
  always_ff @(posedge clk) begin
    capture_valid <= mc_req_valid;
    capture_data  <= mc_req_data[54:0];
    capture_ready <= mc_req_ready;
  end

  assign capture_core = capture_data[7:6];
  assign accept       = capture_valid && capture_ready[capture_core];

  // ==========================================================================
  // Core queues
  // ==========================================================================

  logic [SLOTS-1:0][WATERMARK_W-1:0] watermark;
  logic [SLOTS-1:0][ADDR_W-1:5]      luma_base;
  logic [SLOTS-1:0][ADDR_W-1:5]      chroma_base;
  logic [SLOTS-1:0][PITCH_W-1:5]     pitch;
  mc_request_t [CORES-1:0]           head;
  logic [CORES-1:0][2:0]             head_segs_m1;
  logic [CORES-1:0]                  queue_ready_next;
  logic [CORES-1:0]                  release_ok;
  logic [CORES-1:0]                  grant;

  for (genvar s = 0; s < SLOTS; s++) begin : g_frame
    assign luma_base[s]   = frame_table[s].luma_base;
    assign chroma_base[s] = frame_table[s].chroma_base;
    assign pitch[s]       = frame_table[s].pitch;
    assign watermark[s]   = frame_table[s].watermark;
  end

  for (genvar c = 0; c < CORES; c++) begin : g_core
    rfd_req_queue u_queue (
      .clk          (clk),
      .reset        (reset),
      .push         (accept && (capture_core == 2'(c))),
      .push_request (capture_data),
      .grant        (grant[c]),
      .watermark    (watermark),
      .cfg_pending  (cfg_pending),
      .ready_next   (queue_ready_next[c]),
      .head         (head[c]),
      .head_segs_m1 (head_segs_m1[c]),
      .release_ok   (release_ok[c])
    );
  end

  // Each ready bit is one register beside the pins, loaded with the AND of
  // the next values of its queue's ready and the south port block, so that
  // it holds in every cycle what the two registers hold
  logic [CORES-1:0] port_ready;

  always_ff @(posedge clk) begin
    port_ready <= queue_ready_next & {CORES{!port_block_next}};
  end

  assign mc_req_ready = port_ready;

  // ==========================================================================
  // Round-robin start
  // ==========================================================================

  logic        window_in_ready;
  logic        start_ready;
  logic        drain_done;
  logic        start;
  logic [1:0]  last_grant;
  logic [1:0]  chosen;
  mc_request_t picked;
  logic [2:0]  segs_m1;
  window_t     window_in;
  logic        unused_reserved;

  // Nearest core after the last grant wins
  always_comb begin
    chosen = last_grant;
    for (int offset = CORES; offset >= 1; offset--) begin
      if (release_ok[last_grant + 2'(offset)]) begin
        chosen = last_grant + 2'(offset);
      end
    end
  end

  // drain_active is registered here, which only ends the window one cycle later
  always_ff @(posedge clk) begin
    if (reset) begin
      drain_done <= 1'b0;
    end else begin
      drain_done <= !drain_active;
    end
  end

  assign start = (release_ok != '0)
              && start_ready
              && window_in_ready
              && !cfg_pending
              && drain_done;

  assign grant = start ? (CORES'(1) << chosen) : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_grant <= 2'(CORES - 1);
    end else if (start) begin
      last_grant <= chosen;
    end
  end

  assign picked  = head[chosen];
  assign segs_m1 = head_segs_m1[chosen];

  assign unused_reserved = ^{mc_req_data[63:55], picked.reserved};

  assign window_in.tag       = picked.tag;
  assign window_in.x_offset  = picked.x0[5:0];
  assign window_in.width_m1  = picked.width_m1;
  assign window_in.height_m1 = picked.height_m1;
  assign window_in.segs_m1   = segs_m1;

  // ==========================================================================
  // Window descriptors to the assembler
  // ==========================================================================

  logic window_out_valid;

  rfd_skid #(.WIDTH($bits(window_t))) u_window (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (start),
    .in_ready  (window_in_ready),
    .in_data   (window_in),
    .out_valid (window_out_valid),
    .out_ready (window_ready && !port_block),
    .out_data  (window)
  );

  assign window_valid = window_out_valid && !port_block;

  // ==========================================================================
  // Address setup and segment reads
  // ==========================================================================

  rfd_req_issue u_issue (
    .clk             (clk),
    .reset           (reset),
    .port_block      (port_block),
    .start           (start),
    .start_ready     (start_ready),
    .start_slot      (picked.slot),
    .start_plane     (picked.plane),
    .start_row       (picked.y0),
    .start_column    (picked.x0[12:6]),
    .start_height_m1 (picked.height_m1),
    .start_segs_m1   (segs_m1),
    .luma_base       (luma_base),
    .chroma_base     (chroma_base),
    .pitch           (pitch),
    .read_valid      (read_valid),
    .read_ready      (read_ready),
    .read_addr       (read_addr),
    .read_tag        (read_tag),
    .tag_free        (tag_free)
  );

endmodule
