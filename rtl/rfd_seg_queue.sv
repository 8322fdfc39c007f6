// ============================================================================
// rfd_seg_queue.sv : segment queue, bypass and round-robin lane dispatch
// ============================================================================

module rfd_seg_queue
  import rfd_pkg::*;
#(
  parameter int PAYLOAD_W = 231
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 in_valid,
  input  logic [PAYLOAD_W-1:0] in_data,
  input  logic [LANES-1:0]     lane_space,
  input  logic                 recon_space,
  output logic                 dispatch,
  output logic                 feed_valid,
  output logic [LANES-1:0]     feed_lane,
  output logic                 feed_bank,
  output logic [7:0]           feed_base,
  output logic [PAYLOAD_W-1:0] feed_data,
  output logic                 dsp_credit
);

  localparam int         PTR_W       = $clog2(QUEUE_DEPTH);
  localparam int         RECON_SLOTS = 256 / SEG_WORDS;
  localparam logic [7:0] LAST_BASE   = 8'(SEG_WORDS * (RECON_SLOTS - 1));

  // ==========================================================================
  // Queue state
  // ==========================================================================

  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W:0]   count;
  logic             read_q;
  logic [LANES-1:0] read_lane_q;
  logic             read_bank_q;
  logic [7:0]       read_base_q;

  // Dispatch state
  logic [LANES-1:0] next_lane;
  logic             next_bank;
  logic [7:0]       alloc_base [2];

  // ==========================================================================
  // Decision
  // ==========================================================================

  logic can_dispatch;
  logic bypass;
  logic write;
  logic read;

  assign can_dispatch = |(lane_space & next_lane) && recon_space;

  // A bypass needs the feed bus, which a read in flight holds this cycle
  assign bypass = in_valid && (count == '0) && !read_q && can_dispatch;

  // The input register holds a segment for one cycle only, so its write
  // always wins the single port over a read.
  assign write = in_valid && !bypass;
  assign read  = !in_valid && (count != '0) && can_dispatch;

  assign dispatch = bypass || read;

  // ==========================================================================
  // Queue memory
  // ==========================================================================

  logic [SEG_W-1:0] queue_read_data;

  rfd_sram_64x256 u_queue_ram (
    .clk        (clk),
    .enable     (write || read),
    .write      (write),
    .address    (write ? write_ptr : read_ptr),
    .write_data ({(SEG_W - PAYLOAD_W)'(0), in_data}),
    .read_data  (queue_read_data)
  );

  // ==========================================================================
  // Pointers, credit and dispatch state
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      write_ptr     <= '0;
      read_ptr      <= '0;
      count         <= '0;
      read_q        <= 1'b0;
      next_lane     <= LANES'(1);
      next_bank     <= 1'b0;
      alloc_base[0] <= '0;
      alloc_base[1] <= '0;
      dsp_credit    <= 1'b0;
    end else begin
      if (write) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (read) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count + (PTR_W + 1)'(write) - (PTR_W + 1)'(read);

      read_q <= read;

      if (dispatch) begin
        next_lane <= {next_lane[LANES-2:0], next_lane[LANES-1]};
        next_bank <= !next_bank;
        if (alloc_base[next_bank] == LAST_BASE) begin
          alloc_base[next_bank] <= '0;
        end else begin
          alloc_base[next_bank] <= alloc_base[next_bank] + 8'(SEG_WORDS);
        end
      end

      dsp_credit <= dispatch;
    end
  end

  // Destination of the segment being read
  always_ff @(posedge clk) begin
    if (read) begin
      read_lane_q <= next_lane;
      read_bank_q <= next_bank;
      read_base_q <= alloc_base[next_bank];
    end
  end

  // ==========================================================================
  // Feed bus to the lanes
  // ==========================================================================

  assign feed_valid = bypass || read_q;
  assign feed_lane  = read_q ? read_lane_q : next_lane;
  assign feed_bank  = read_q ? read_bank_q : next_bank;
  assign feed_base  = read_q ? read_base_q : alloc_base[next_bank];
  assign feed_data  = read_q ? queue_read_data[PAYLOAD_W-1:0] : in_data;

endmodule
