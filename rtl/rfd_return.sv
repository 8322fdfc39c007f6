// ============================================================================
// rfd_return.sv : in-order return stream under word credits
// ============================================================================

module rfd_return
  import rfd_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,
  input  logic                         dispatch,
  output logic                         recon_space,
  input  logic [LANES-1:0]             word_valid,
  input  logic [LANES-1:0][WORD_W-1:0] word_data,
  input  logic [LANES-1:0]             word_bank,
  output logic [LANES-1:0]             word_bypass,
  input  logic [LANES-1:0]             write_grant,
  output logic                         read_valid,
  output logic                         read_bank,
  output logic [7:0]                   read_addr,
  input  logic [WORD_W-1:0]            read_data,
  input  logic                         ret_credit,
  output logic                         ret_valid,
  output logic [WORD_W-1:0]            ret_data
);

  // Each bank holds 51 segments of 5 words, at addresses 0 to 254
  localparam int         RECON_SLOTS   = 256 / SEG_WORDS;
  localparam int         SEGMENTS_MAX  = 2 * RECON_SLOTS;
  localparam int         OUTSTANDING_W = $clog2(SEGMENTS_MAX + 1);
  localparam int         PENDING_W     = $clog2(SEG_WORDS * ((SEGMENTS_MAX + LANES - 1) / LANES) + 1);
  localparam int         CREDIT_W      = $clog2(RET_CREDITS + 1);
  localparam logic [7:0] LAST_ADDR     = 8'(SEG_WORDS * RECON_SLOTS - 1);

  // ==========================================================================
  // State
  // ==========================================================================

  logic [LANES-1:0]         head_lane;
  logic                     head_bank;
  logic [2:0]               head_word;
  logic [7:0]               read_ptr [2];
  logic [PENDING_W-1:0]     pending [LANES];
  logic [LANES-1:0]         pending_any;
  logic [1:0]               write_due;
  logic [OUTSTANDING_W-1:0] outstanding;
  logic [CREDIT_W-1:0]      credit;
  logic                     read_q;

  assign recon_space = (outstanding != OUTSTANDING_W'(SEGMENTS_MAX));

  // ==========================================================================
  // Next word of the head segment
  // ==========================================================================

  // A lane's words leave in order, so the head segment's next word is the
  // oldest word of its lane in the banks, or else the lane's held word.
  logic              head_in_bank;
  logic              head_held;
  logic [WORD_W-1:0] head_data;
  logic              can_send;
  logic              bypass;
  logic              issue;
  logic              segment_done;

  always_comb begin
    head_data = '0;
    for (int l = 0; l < LANES; l++) begin
      head_data = head_data | (word_data[l] & {WORD_W{head_lane[l]}});
    end
  end

  assign head_in_bank = |(pending_any & head_lane);
  assign head_held    = |(word_valid & head_lane);
  assign can_send     = (credit != '0);

  // A read is wanted only while the head lane has words in a bank, and then
  // no held word is sent directly, so every held word can block the bank.
  assign write_due[0] = |(word_valid & ~word_bank);
  assign write_due[1] = |(word_valid & word_bank);

  // Read data lands in the return register one cycle after the read, so a
  // held word can't be taken in that cycle.
  assign bypass      = can_send && !head_in_bank && head_held && !read_q;
  assign read_valid  = can_send && head_in_bank && !write_due[head_bank];
  assign read_bank   = head_bank;
  assign read_addr   = read_ptr[head_bank];
  assign word_bypass = head_lane & {LANES{bypass}};

  assign issue        = bypass || read_valid;
  assign segment_done = issue && (head_word == 3'(SEG_WORDS - 1));

  // ==========================================================================
  // Head, pointers and counters
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      head_lane   <= LANES'(1);
      head_bank   <= 1'b0;
      head_word   <= '0;
      read_ptr[0] <= '0;
      read_ptr[1] <= '0;
      outstanding <= '0;
      credit      <= CREDIT_W'(RET_CREDITS);
      read_q      <= 1'b0;
    end else begin
      if (issue) begin
        if (read_ptr[head_bank] == LAST_ADDR) begin
          read_ptr[head_bank] <= '0;
        end else begin
          read_ptr[head_bank] <= read_ptr[head_bank] + 1'b1;
        end
        if (segment_done) begin
          head_word <= '0;
          head_lane <= {head_lane[LANES-2:0], head_lane[LANES-1]};
          head_bank <= !head_bank;
        end else begin
          head_word <= head_word + 1'b1;
        end
      end

      outstanding <= outstanding + OUTSTANDING_W'(dispatch) - OUTSTANDING_W'(segment_done);
      credit      <= credit - CREDIT_W'(issue) + CREDIT_W'(ret_credit);
      read_q      <= read_valid;
    end
  end

  // Words of each lane in the banks. Both neighbours of the count are formed
  // ahead of the late read decision, which then only selects.
  for (genvar l = 0; l < LANES; l++) begin : g_pending
    logic                 written;
    logic                 read;
    logic [PENDING_W-1:0] count_up;
    logic [PENDING_W-1:0] count_down;
    logic                 above_one;

    assign written    = write_grant[l];
    assign read       = read_valid && head_lane[l];
    assign count_up   = pending[l] + 1'b1;
    assign count_down = pending[l] - 1'b1;
    assign above_one  = (pending[l] > PENDING_W'(1));

    always_ff @(posedge clk) begin
      if (reset) begin
        pending[l]     <= '0;
        pending_any[l] <= 1'b0;
      end else begin
        if (written && !read) begin
          pending[l] <= count_up;
        end else if (read && !written) begin
          pending[l] <= count_down;
        end
        pending_any[l] <= written || above_one || (pending_any[l] && !read);
      end
    end
  end

  // ==========================================================================
  // Return register
  // ==========================================================================

  logic ret_load;
  logic ret_clk;

  assign ret_load = bypass || read_q;

  rfd_clock_gate u_ret_gate (
    .clk         (clk),
    .enable      (ret_load),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (ret_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      ret_valid <= 1'b0;
    end else begin
      ret_valid <= ret_load;
    end
  end

  always_ff @(posedge ret_clk) begin
    ret_data <= bypass ? head_data : read_data;
  end

endmodule
