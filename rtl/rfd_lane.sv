// ============================================================================
// rfd_lane.sv : serial decode lane, one sample a cycle
// ============================================================================

module rfd_lane
  import rfd_pkg::*;
#(
  parameter int PAYLOAD_W = 231
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 load,
  input  logic [PAYLOAD_W-1:0] load_data,
  input  logic                 load_bank,
  input  logic [7:0]           load_base,
  output logic                 space,
  output logic                 word_valid,
  output logic [WORD_W-1:0]    word_data,
  output logic                 word_bank,
  output logic [7:0]           word_addr,
  input  logic                 word_taken
);

  localparam int INDEX_W  = $clog2(SEG_SAMPLES);
  localparam int PACK_LSB = 12;
  localparam int PACK_MSB = WORD_W + SAMPLE_W - 1;

  // ==========================================================================
  // Segment slots
  // ==========================================================================

  // Two slots alternate as current and next segment, so a new segment
  // starts without a bubble and neither slot needs an input multiplexer.
  logic [PAYLOAD_W-1:0] slot_data [2];
  logic                 slot_bank [2];
  logic [7:0]           slot_base [2];
  logic [1:0]           loaded;
  logic                 load_slot;
  logic [1:0]           slot_clk;

  assign load_slot = loaded[0];
  assign space     = !(loaded[0] && loaded[1]);

  for (genvar s = 0; s < 2; s++) begin : g_slot
    rfd_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (load && (load_slot == 1'(s))),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[s])
    );

    logic [PAYLOAD_W-1:0] data;
    logic                 bank;
    logic [7:0]           base;

    always_ff @(posedge slot_clk[s]) begin
      data <= load_data;
      bank <= load_bank;
      base <= load_base;
    end

    assign slot_data[s] = data;
    assign slot_bank[s] = bank;
    assign slot_base[s] = base;
  end

  // ==========================================================================
  // Sequencing
  // ==========================================================================

  logic               busy;
  logic               current;
  logic [INDEX_W-1:0] index;
  logic               last;
  logic [1:0]         loaded_next;

  assign last = busy && (index == INDEX_W'(SEG_SAMPLES - 1));

  always_comb begin
    loaded_next = loaded;
    if (last) begin
      loaded_next[current] = 1'b0;
    end
    if (load) begin
      loaded_next[load_slot] = 1'b1;
    end
  end

  // The index wraps to 0 at the last sample, so it is 0 whenever idle
  always_ff @(posedge clk) begin
    if (reset) begin
      busy    <= 1'b0;
      current <= 1'b0;
      index   <= '0;
      loaded  <= '0;
    end else begin
      loaded <= loaded_next;
      if (busy) begin
        index <= index + 1'b1;
      end
      if (!busy) begin
        if (load) begin
          busy    <= 1'b1;
          current <= load_slot;
        end
      end else if (last) begin
        if (loaded[!current] || load) begin
          current <= !current;
        end else begin
          busy <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Residual term, one sample ahead
  // ==========================================================================

  logic [2:0]          group;
  logic [2:0]          slot_residual [2];
  logic [3:0]          slot_step [2];
  logic [SAMPLE_W-1:0] slot_first [2];
  logic [2:0]          residual;
  logic [3:0]          step;
  logic [SAMPLE_W-1:0] first;
  logic signed [11:0]  term_next;
  logic signed [11:0]  term;

  assign group = index[5:3] + {2'b00, &index[2:0]};

  // Fields are picked in both slots before the current one is chosen, which
  // keeps the wide slot select off this path.
  for (genvar s = 0; s < 2; s++) begin : g_pick
    logic [2:0] next_residual [SEG_SAMPLES];

    // Entry i holds the residual of sample i + 1
    always_comb begin
      for (int i = 0; i < SEG_SAMPLES - 1; i++) begin
        next_residual[i] = slot_data[s][SEG_RES_LSB + 3 * i +: 3];
      end
      next_residual[SEG_SAMPLES-1] = '0;
    end

    assign slot_residual[s] = next_residual[index];
    assign slot_step[s]     = slot_data[s][SEG_STEP_LSB + 4 * group +: 4];
    assign slot_first[s]    = slot_data[s][SEG_FIRST_LSB +: SAMPLE_W];
  end

  assign residual = slot_residual[current];
  assign step     = slot_step[current];
  assign first    = slot_first[current];

  // A step of 10 or more moves any sample past a rail, so the term is
  // clamped to +-1024, which saturates exactly like the full product.
  always_comb begin
    if (step >= 4'd10) begin
      if (residual == 3'd0) begin
        term_next = '0;
      end else if (residual[2]) begin
        term_next = -12'sd1024;
      end else begin
        term_next = 12'sd1024;
      end
    end else begin
      term_next = $signed({{9{residual[2]}}, residual}) <<< step;
    end
  end

  always_ff @(posedge clk) begin
    term <= term_next;
  end

  // ==========================================================================
  // Add, clip and feedback
  // ==========================================================================

  logic [SAMPLE_W-1:0] sample;
  logic [SAMPLE_W-1:0] sample_next;
  logic signed [12:0]  sum;

  assign sum = $signed({3'b000, sample}) + 13'(term);

  always_comb begin
    if (index == '0) begin
      sample_next = first;
    end else if (sum[12]) begin
      sample_next = '0;
    end else if (sum[11:10] != 2'b00) begin
      sample_next = '1;
    end else begin
      sample_next = sum[9:0];
    end
  end

  always_ff @(posedge clk) begin
    if (busy) begin
      sample <= sample_next;
    end
  end

  // ==========================================================================
  // Word packing
  // ==========================================================================

  // The pack register keeps the newest 126 bits of the sample stream, the
  // most a word needs besides the sample that completes it.
  logic [PACK_MSB:PACK_LSB] pack;
  logic                     pack_clk;

  rfd_clock_gate u_pack_gate (
    .clk         (clk),
    .enable      (busy),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (pack_clk)
  );

  always_ff @(posedge pack_clk) begin
    pack <= {sample_next, pack[PACK_MSB:PACK_LSB+SAMPLE_W]};
  end

  // Words end at samples 12, 25, 38, 51 and 63
  logic              word_done;
  logic [2:0]        word_number;
  logic [WORD_W-1:0] word_next;

  always_comb begin
    word_done   = busy;
    word_number = 3'd4;
    word_next   = {sample_next, pack[PACK_MSB:20]};
    case (index)
      6'd12: begin
        word_number = 3'd0;
        word_next   = {sample_next[7:0], pack[PACK_MSB:18]};
      end
      6'd25: begin
        word_number = 3'd1;
        word_next   = {sample_next[5:0], pack[PACK_MSB:16]};
      end
      6'd38: begin
        word_number = 3'd2;
        word_next   = {sample_next[3:0], pack[PACK_MSB:14]};
      end
      6'd51: begin
        word_number = 3'd3;
        word_next   = {sample_next[1:0], pack[PACK_MSB:12]};
      end
      6'd63: begin
      end
      default: begin
        word_done = 1'b0;
      end
    endcase
  end

  // ==========================================================================
  // Finished word, held until written or sent
  // ==========================================================================

  logic word_clk;

  rfd_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_done),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data <= word_next;
    word_bank <= slot_bank[current];
    word_addr <= slot_base[current] + 8'(word_number);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
    end else if (word_done) begin
      word_valid <= 1'b1;
    end else if (word_taken) begin
      word_valid <= 1'b0;
    end
  end

endmodule
