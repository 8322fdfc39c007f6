// ============================================================================
// rfd_assemble.sv : block assembler, window crop and beat packing
// ============================================================================

module rfd_assemble
  import rfd_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              port_block,
  input  logic                              scan_en,

  input  logic                              window_valid,
  output logic                              window_ready,
  input  window_t                           window,

  input  logic [PARTITIONS-1:0]             ret_valid,
  input  logic [PARTITIONS-1:0][WORD_W-1:0] ret_data,
  output logic [PARTITIONS-1:0]             ret_credit,

  output logic                              mc_rsp_valid,
  input  logic                              mc_rsp_ready,
  output logic [255:0]                      mc_rsp_data,
  output logic [MC_TAG_W-1:0]               mc_rsp_tag,
  output logic                              mc_rsp_last
);

  // Segment n of the global order lives in buffer slot n mod 8, which is
  // partition n mod 4 and that partition's slot (n / 4) mod 2.
  localparam int BUFFER_SEGS = 2 * PARTITIONS;
  localparam int BEAT_W      = BEAT_SAMPLES * SAMPLE_W;

  function automatic logic [2:0] word_of(input logic [5:0] sample);
    word_of = 3'(sample > 6'd11) + 3'(sample > 6'd24) + 3'(sample > 6'd37) + 3'(sample > 6'd50);
  endfunction

  // ==========================================================================
  // Window descriptors
  // ==========================================================================

  logic    next_valid;
  logic    next_ready;
  window_t next_window;

  rfd_skid #(.WIDTH($bits(window_t))) u_window_slice (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (window_valid),
    .in_ready  (window_ready),
    .in_data   (window),
    .out_valid (next_valid),
    .out_ready (next_ready),
    .out_data  (next_window)
  );

  // ==========================================================================
  // Beat walk
  // ==========================================================================

  // The walk runs one beat ahead of the shifter. Every select of the crop
  // is then a register by the time the beat's words arrive.
  logic                walk_valid;
  logic [MC_TAG_W-1:0] walk_tag;
  logic [5:0]          walk_offset;
  logic [7:0]          walk_height_m1;
  logic [2:0]          walk_segs_m1;
  logic [8:0]          walk_end;
  logic [7:0]          walk_row;
  logic [8:0]          walk_column;
  logic [2:0]          walk_slot;
  logic                walk_step;

  logic       row_end;
  logic [8:0] last_column;
  logic [8:0] next_column;
  logic [4:0] count_m1;
  logic       span;
  logic [2:0] slot_a;
  logic       window_end;

  assign row_end     = (walk_end - walk_column) <= 9'd24;
  assign last_column = row_end ? walk_end : walk_column + 9'd24;
  assign next_column = walk_column + 9'd25;
  assign count_m1    = 5'(last_column - walk_column);
  assign span        = last_column[8:6] != walk_column[8:6];
  assign slot_a      = walk_slot + walk_column[8:6];
  assign window_end  = row_end && (walk_row == walk_height_m1);

  assign next_ready  = !walk_valid || (walk_step && window_end);

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_valid <= 1'b0;
      walk_slot  <= '0;
    end else begin
      if (walk_step && row_end) begin
        walk_slot <= walk_slot + walk_segs_m1 + 3'd1;
      end
      if (next_ready) begin
        walk_valid <= next_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (next_ready && next_valid) begin
      walk_tag       <= next_window.tag;
      walk_offset    <= next_window.x_offset;
      walk_height_m1 <= next_window.height_m1;
      walk_segs_m1   <= next_window.segs_m1;
      walk_end       <= 9'(next_window.x_offset) + 9'(next_window.width_m1);
      walk_row       <= '0;
      walk_column    <= 9'(next_window.x_offset);
    end else if (walk_step && row_end) begin
      walk_row    <= walk_row + 8'd1;
      walk_column <= 9'(walk_offset);
    end else if (walk_step) begin
      walk_column <= next_column;
    end
  end

  // ==========================================================================
  // Beat register
  // ==========================================================================

  logic                    beat_valid;
  logic [8:0]              beat_rotate;
  logic [2:0]              beat_slot_a;
  logic [2:0]              beat_slot_b;
  logic [2:0]              beat_word_a;
  logic [2:0]              beat_word_b;
  logic                    beat_span;
  logic                    beat_release_a;
  logic                    beat_release_b;
  logic [BEAT_SAMPLES-1:0] beat_mask;
  logic [MC_TAG_W-1:0]     beat_tag;
  logic                    beat_last;
  logic                    beat_present;
  logic                    beat_send;

  assign walk_step = walk_valid && (!beat_valid || beat_send);

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else if (!beat_valid || beat_send) begin
      beat_valid <= walk_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_step) begin
      beat_rotate    <= {slot_a, walk_column[5:0]};
      beat_slot_a    <= slot_a;
      beat_slot_b    <= slot_a + 3'd1;
      beat_word_a    <= span ? 3'd4 : word_of(last_column[5:0]);
      beat_word_b    <= word_of(last_column[5:0]);
      beat_span      <= span;
      beat_release_a <= row_end || (next_column[8:6] != walk_column[8:6]);
      beat_release_b <= span && row_end;
      beat_tag       <= walk_tag;
      beat_last      <= window_end;
      for (int k = 0; k < BEAT_SAMPLES; k++) begin
        beat_mask[k] <= (5'(k) <= count_m1);
      end
    end
  end

  // ==========================================================================
  // Segment buffer
  // ==========================================================================

  logic [BUFFER_SEGS-1:0][SEG_WORDS-1:0][WORD_W-1:0] buffer;
  logic [2:0]                                        fill [BUFFER_SEGS];
  logic [BUFFER_SEGS-1:0]                            consumed;
  logic [BUFFER_SEGS-1:0]                            retire;
  logic [PARTITIONS-1:0]                             write_half;

  for (genvar s = 0; s < BUFFER_SEGS; s++) begin : g_slot

    localparam int P = s % PARTITIONS;
    localparam int H = s / PARTITIONS;

    logic arrive;
    logic finish;

    assign arrive    = ret_valid[P] && (write_half[P] == H[0]);
    assign retire[s] = consumed[s] && (fill[s] == 3'(SEG_WORDS));
    assign finish    = beat_send && ((beat_release_a && (beat_slot_a == s[2:0])) ||
                                     (beat_release_b && (beat_slot_b == s[2:0])));

    always_ff @(posedge clk) begin
      if (reset) begin
        fill[s]     <= '0;
        consumed[s] <= 1'b0;
      end else if (retire[s]) begin
        fill[s]     <= '0;
        consumed[s] <= 1'b0;
      end else begin
        if (arrive) begin
          fill[s] <= fill[s] + 3'd1;
        end
        if (finish) begin
          consumed[s] <= 1'b1;
        end
      end
    end

    // Each word is written once per segment, so its register is gated
    for (genvar w = 0; w < SEG_WORDS; w++) begin : g_word

      logic word_clk;

      rfd_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (arrive && (fill[s] == 3'(w))),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      logic [WORD_W-1:0] held;

      always_ff @(posedge word_clk) begin
        held <= ret_data[P];
      end

      assign buffer[s][w] = held;

    end

  end

  // Return credits, five words a segment, one pulse a cycle
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_credit

    logic [3:0] pending;
    logic [3:0] granted;

    assign granted = (retire[p] ? 4'(SEG_WORDS) : 4'd0) + (retire[p + PARTITIONS] ? 4'(SEG_WORDS) : 4'd0);

    always_ff @(posedge clk) begin
      if (reset) begin
        write_half[p] <= 1'b0;
        pending       <= '0;
        ret_credit[p] <= 1'b0;
      end else begin
        if (ret_valid[p] && (fill[p + PARTITIONS * write_half[p]] == 3'(SEG_WORDS - 1))) begin
          write_half[p] <= !write_half[p];
        end
        pending       <= pending + granted - 4'(pending != '0);
        ret_credit[p] <= (pending != '0);
      end
    end

  end

  // A beat leaves once the last word that it needs is in its slot
  logic words_a;
  logic words_b;

  assign words_a      = !consumed[beat_slot_a] && (fill[beat_slot_a] > beat_word_a);
  assign words_b      = !consumed[beat_slot_b] && (fill[beat_slot_b] > beat_word_b);
  assign beat_present = beat_valid && words_a && (words_b || !beat_span);

  // ==========================================================================
  // Crop and pack
  // ==========================================================================

  // The buffer is one ring of 512 samples, and a beat is 25 samples from it
  // starting at beat_rotate. Each stage keeps only the samples that the
  // later stages can still reach.
  logic [511:0][SAMPLE_W-1:0] ring;
  logic [279:0][SAMPLE_W-1:0] rotate8;
  logic [151:0][SAMPLE_W-1:0] rotate7;
  logic [87:0][SAMPLE_W-1:0]  rotate6;
  logic [55:0][SAMPLE_W-1:0]  rotate5;
  logic [39:0][SAMPLE_W-1:0]  rotate4;
  logic [31:0][SAMPLE_W-1:0]  rotate3;
  logic [27:0][SAMPLE_W-1:0]  rotate2;
  logic [25:0][SAMPLE_W-1:0]  rotate1;
  logic [24:0][SAMPLE_W-1:0]  rotate0;
  logic [BEAT_W-1:0]          beat_samples;

  assign ring = buffer;

  always_comb begin
    for (int i = 0; i < 280; i++) begin
      rotate8[i] = beat_rotate[8] ? ring[(i + 256) % 512] : ring[i];
    end
    for (int i = 0; i < 152; i++) begin
      rotate7[i] = beat_rotate[7] ? rotate8[i + 128] : rotate8[i];
    end
    for (int i = 0; i < 88; i++) begin
      rotate6[i] = beat_rotate[6] ? rotate7[i + 64] : rotate7[i];
    end
    for (int i = 0; i < 56; i++) begin
      rotate5[i] = beat_rotate[5] ? rotate6[i + 32] : rotate6[i];
    end
    for (int i = 0; i < 40; i++) begin
      rotate4[i] = beat_rotate[4] ? rotate5[i + 16] : rotate5[i];
    end
    for (int i = 0; i < 32; i++) begin
      rotate3[i] = beat_rotate[3] ? rotate4[i + 8] : rotate4[i];
    end
    for (int i = 0; i < 28; i++) begin
      rotate2[i] = beat_rotate[2] ? rotate3[i + 4] : rotate3[i];
    end
    for (int i = 0; i < 26; i++) begin
      rotate1[i] = beat_rotate[1] ? rotate2[i + 2] : rotate2[i];
    end
    for (int i = 0; i < 25; i++) begin
      rotate0[i] = beat_rotate[0] ? rotate1[i + 1] : rotate1[i];
    end
    for (int k = 0; k < BEAT_SAMPLES; k++) begin
      beat_samples[k * SAMPLE_W +: SAMPLE_W] = beat_mask[k] ? rotate0[k] : '0;
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  // A spare register takes the beat when the port stalls. The beat logic
  // then sees a registered ready, and mc_rsp_ready only drives enables.
  localparam int OUT_W = BEAT_W + MC_TAG_W + 1;

  logic             out_valid;
  logic             out_free;
  logic             spare_valid;
  logic [OUT_W-2:0] out_data;
  logic [OUT_W-1:0] spare_data;
  logic [OUT_W-1:0] send_data;
  logic             out_clk;
  logic             spare_clk;

  assign beat_send = beat_present && !spare_valid;
  assign send_data = {beat_last, beat_tag, beat_samples};
  assign out_free  = !out_valid || (mc_rsp_ready && !port_block);

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else if (out_free) begin
      out_valid   <= spare_valid || beat_send;
      spare_valid <= 1'b0;
    end else if (beat_send) begin
      spare_valid <= 1'b1;
    end
  end

  rfd_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_free && (spare_valid || beat_send)),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  rfd_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (!out_free && beat_send),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= spare_valid ? spare_data[OUT_W-2:0] : send_data[OUT_W-2:0];
  end

  // The last flag is a control output, so it alone is reset; the gate is
  // open during reset
  logic out_last;

  always_ff @(posedge out_clk) begin
    if (reset) begin
      out_last <= 1'b0;
    end else begin
      out_last <= spare_valid ? spare_data[OUT_W-1] : beat_last;
    end
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= send_data;
  end

  assign mc_rsp_valid = out_valid && !port_block;
  assign mc_rsp_data  = {6'b0, out_data[BEAT_W-1:0]};
  assign mc_rsp_tag   = out_data[BEAT_W +: MC_TAG_W];
  assign mc_rsp_last  = out_last;

endmodule
