// ============================================================================
// rfd_pkg.sv : sizes, formats and shared types of Gwalior-RFD
// ============================================================================

package rfd_pkg;

  // Sizing
  localparam int LANES          = 5;
  localparam int PARTITIONS     = 4;
  localparam int CORES          = 4;
  localparam int CORE_QUEUE     = 4;
  localparam int SLOTS          = 16;
  localparam int TAGS           = 512;
  localparam int QUEUE_DEPTH    = 64;
  localparam int RET_CREDITS    = 10;
  localparam int WINDOW_DEPTH   = 32;
  localparam int DRAIN_CYCLES   = 4096;
  localparam int RESET_STRETCH  = 8;

  // Widths
  localparam int SAMPLE_W       = 10;
  localparam int SEG_SAMPLES    = 64;
  localparam int SEG_W          = 256;
  localparam int WORD_W         = 128;
  localparam int SEG_WORDS      = 5;
  localparam int BEAT_SAMPLES   = 25;
  localparam int ADDR_W         = 40;
  localparam int TAG_W          = 9;
  localparam int MC_TAG_W       = 8;
  localparam int ROW_W          = 13;
  localparam int COL_W          = 13;
  localparam int PITCH_W        = 24;
  localparam int WATERMARK_W    = 16;

  // Segment fields
  localparam int SEG_FIRST_LSB  = 0;
  localparam int SEG_STEP_LSB   = 10;
  localparam int SEG_RES_LSB    = 42;

  // Request fields
  typedef struct packed {
    logic [8:0]  reserved;
    logic [7:0]  height_m1;
    logic [7:0]  width_m1;
    logic [12:0] y0;
    logic [12:0] x0;
    logic        plane;
    logic [3:0]  slot;
    logic [7:0]  tag;
  } mc_request_t;

  // Window descriptor, front end to assembler
  typedef struct packed {
    logic [7:0]  tag;
    logic [5:0]  x_offset;
    logic [7:0]  width_m1;
    logic [7:0]  height_m1;
    logic [2:0]  segs_m1;
  } window_t;

  // Frame table entry
  typedef struct packed {
    logic [ADDR_W-1:5]      luma_base;
    logic [ADDR_W-1:5]      chroma_base;
    logic [PITCH_W-1:5]     pitch;
    logic [WATERMARK_W-1:0] watermark;
  } frame_t;

  // Configuration opcodes and registers
  localparam logic [3:0] CFG_OP_WRITE        = 4'd1;
  localparam logic [3:0] CFG_OP_READ         = 4'd2;
  localparam logic [3:0] CFG_REG_LUMA_LO     = 4'd0;
  localparam logic [3:0] CFG_REG_LUMA_HI     = 4'd1;
  localparam logic [3:0] CFG_REG_CHROMA_LO   = 4'd2;
  localparam logic [3:0] CFG_REG_CHROMA_HI   = 4'd3;
  localparam logic [3:0] CFG_REG_PITCH       = 4'd4;
  localparam logic [3:0] CFG_REG_WATERMARK   = 4'd5;
  localparam logic [3:0] CFG_REG_DROPPED     = 4'd8;
  localparam logic [3:0] CFG_REG_MALFORMED   = 4'd9;

endpackage
