// ============================================================================
// rfd_tb_pkg.sv : bench model, shared state and checks
// ============================================================================

package rfd_tb_pkg;

  localparam int TAGS          = 512;
  localparam int DRAIN_CYCLES  = 4096;
  localparam int RESET_CYCLES  = 11;
  localparam int FABRIC_LIMIT  = 4096;
  localparam int LATENCY_LIMIT = 83;
  localparam int MAX_ERRORS    = 20;

  // ==========================================================================
  // Run state and failure reporting
  // ==========================================================================

  int unsigned cycle         = 0;
  int unsigned errors        = 0;
  string       first_error   = "";
  int unsigned last_low      = 0;
  int unsigned last_progress = 0;

  function automatic void fail(string message);
    if (errors < MAX_ERRORS) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
    if (errors == 0) begin
      first_error = message;
    end
    errors++;
  endfunction

  function automatic bit in_reset();
    return cycle <= last_low + RESET_CYCLES;
  endfunction

  function automatic bit in_drain();
    return cycle > last_low + RESET_CYCLES
        && cycle <= last_low + RESET_CYCLES + DRAIN_CYCLES;
  endfunction

  // ==========================================================================
  // Hash
  // ==========================================================================

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] x;
    x = value + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  // ==========================================================================
  // Random numbers, seeded from +seed so that every simulator repeats a run
  // ==========================================================================

  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic void random_seed(int unsigned seed);
    random_state = mix64(64'(seed)) | 64'h1;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    if (limit == 0) return 0;
    return random_state[63:32] % limit;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_below(high - low + 1));
  endfunction

  function automatic logic [31:0] random_word();
    void'(random_below(1));
    return random_state[63:32];
  endfunction

  function automatic bit chance(int percent);
    return int'(random_below(100)) < percent;
  endfunction

  // ==========================================================================
  // Stimulus settings
  // ==========================================================================

  int          fabric_latency_min = 4;
  int          fabric_latency_max = 12;
  int          fabric_ready_pct   = 100;
  bit          fabric_hold        = 0;
  bit          fabric_in_order    = 0;
  int          stale_requests     = 0;
  int          stale_sent         = 0;
  int unsigned last_stale_cycle   = 0;
  int          response_ready_pct = 100;
  int          config_ready_pct   = 100;
  int          config_gap_pct     = 0;
  int          smooth_pct         = 50;
  logic [63:0] data_salt          = 64'h0;

  // ==========================================================================
  // Segment data, decode and encode
  // ==========================================================================

  function automatic int clip(int value);
    if (value < 0) return 0;
    if (value > 1023) return 1023;
    return value;
  endfunction

  // Segments that the golden run loads by address
  logic [255:0] data_override [logic [39:0]];

  function automatic logic [639:0] smooth_row(logic [63:0] seed);
    logic [639:0] row;
    logic [63:0]  noise;
    int offset, slope, curve, spread, value;
    offset = 64 + int'(seed[15:0] % 896);
    slope  = int'(seed[23:16] % 49) - 24;
    curve  = int'(seed[31:24] % 41) - 20;
    spread = int'(seed[33:32] % 3);
    row = '0;
    for (int i = 0; i < 64; i++) begin
      noise = mix64(seed ^ 64'(i));
      value = offset + ((slope * i) >>> 2) + ((curve * i * i) >>> 8);
      value = value + int'(noise[3:0] % (2 * spread + 1)) - spread;
      row[10*i +: 10] = 10'(clip(value));
    end
    return row;
  endfunction

  function automatic logic [639:0] decode_segment(logic [255:0] segment);
    logic [639:0]      samples;
    logic signed [2:0] code;
    int recon, step;
    samples = '0;
    samples[9:0] = segment[9:0];
    recon = int'(segment[9:0]);
    for (int i = 1; i < 64; i++) begin
      step  = int'(segment[10 + 4*(i/8) +: 4]);
      code  = segment[42 + 3*(i-1) +: 3];
      recon = clip(recon + int'(code) * (1 << step));
      samples[10*i +: 10] = 10'(recon);
    end
    return samples;
  endfunction

  function automatic int quantize(int difference, int step);
    int code;
    code = (difference + ((1 << step) >>> 1)) >>> step;
    if (code < -4) return -4;
    if (code > 3) return 3;
    return code;
  endfunction

  // Closed-loop quantization, each group taking the step of least total
  // error and the smaller step on a tie, as the Python model does.
  function automatic logic [255:0] encode_row(logic [639:0] row);
    logic [255:0] segment;
    int codes [8];
    int best_codes [8];
    int recon, first, best_error, best_step, best_value;
    int value, error, target, code;
    segment = '0;
    segment[9:0] = row[9:0];
    recon = int'(row[9:0]);
    for (int g = 0; g < 8; g++) begin
      first = (g == 0) ? 1 : 8 * g;
      best_error = -1;
      best_step  = 0;
      best_value = recon;
      for (int step = 0; step < 16; step++) begin
        value = recon;
        error = 0;
        for (int i = first; i < 8 * g + 8; i++) begin
          target = int'(row[10*i +: 10]);
          code   = quantize(target - value, step);
          value  = clip(value + code * (1 << step));
          error += (target > value) ? target - value : value - target;
          codes[i - 8*g] = code;
        end
        if (best_error < 0 || error < best_error) begin
          best_error = error;
          best_step  = step;
          best_value = value;
          best_codes = codes;
        end
      end
      segment[10 + 4*g +: 4] = 4'(best_step);
      for (int i = first; i < 8 * g + 8; i++) begin
        segment[42 + 3*(i-1) +: 3] = 3'(best_codes[i - 8*g]);
      end
      recon = best_value;
    end
    return segment;
  endfunction

  function automatic logic [255:0] segment_data(logic [39:0] address);
    logic [63:0] seed;
    if (data_override.exists(address)) begin
      return data_override[address];
    end
    seed = mix64({24'h0, address} ^ data_salt);
    if (int'(seed[63:56] % 100) < smooth_pct) begin
      return encode_row(smooth_row(seed));
    end
    return {mix64(seed ^ 64'd1), mix64(seed ^ 64'd2), mix64(seed ^ 64'd3),
            mix64(seed ^ 64'd4)};
  endfunction

  // ==========================================================================
  // Requests and windows
  // ==========================================================================

  function automatic logic [63:0] make_request(int tag, int slot, int plane,
                                               int x0, int y0, int width,
                                               int height);
    logic [63:0] request;
    request        = '0;
    request[7:0]   = 8'(tag);
    request[11:8]  = 4'(slot);
    request[12]    = 1'(plane);
    request[25:13] = 13'(x0);
    request[38:26] = 13'(y0);
    request[46:39] = 8'(width - 1);
    request[54:47] = 8'(height - 1);
    return request;
  endfunction

  function automatic logic [39:0] segment_address(logic [39:0] base,
                                                  logic [23:0] pitch,
                                                  int y, int s);
    logic [63:0] sum;
    sum = 64'(base) + 64'(y) * 64'(pitch) + 64'(s) * 64'd32;
    return sum[39:0];
  endfunction

  class window_c;
    logic [63:0] request;
    int          tag;
    int          core;
    int          slot;
    int          plane;
    int          x0;
    int          y0;
    int          width;
    int          height;
    int          first_column;
    int          columns;
    int          beats_per_row;
    logic [39:0] base;
    logic [23:0] pitch;
    logic [39:0] addresses [$];
    int          response_cycle [$];
    bit          released;
    int          first_tag;
    int unsigned transfer_cycle;

    function new(logic [63:0] word);
      request       = word;
      tag           = int'(word[7:0]);
      core          = int'(word[7:6]);
      slot          = int'(word[11:8]);
      plane         = int'(word[12]);
      x0            = int'(word[25:13]);
      y0            = int'(word[38:26]);
      width         = int'(word[46:39]) + 1;
      height        = int'(word[54:47]) + 1;
      first_column  = x0 / 64;
      columns       = (x0 + width - 1) / 64 - first_column + 1;
      beats_per_row = (width + 24) / 25;
      released      = 0;
      first_tag     = -1;
    endfunction

    // Base and pitch apply from the start of issue
    function void attach(logic [39:0] plane_base, logic [23:0] row_pitch);
      base  = plane_base;
      pitch = row_pitch;
      addresses.delete();
      response_cycle.delete();
      for (int y = y0; y < y0 + height; y++) begin
        for (int s = first_column; s < first_column + columns; s++) begin
          addresses.push_back(segment_address(base, pitch, y, s));
          response_cycle.push_back(-1);
        end
      end
    endfunction

    function logic [39:0] first_address(logic [39:0] plane_base, logic [23:0] row_pitch);
      return segment_address(plane_base, row_pitch, y0, first_column);
    endfunction

    function int samples();
      return width * height;
    endfunction

    function bit release_holds(logic [15:0] level);
      int rows;
      rows = y0 + height;
      if (plane != 0) rows = 2 * rows;
      return rows <= int'(level);
    endfunction
  endclass

  // Beat j of row r, from the row's segments in issue order
  function automatic logic [255:0] assemble_beat(int x0, int width,
                                                 logic [255:0] segments [$],
                                                 int beat);
    logic [255:0] data;
    logic [639:0] samples;
    int offset, column;
    offset = x0 % 64;
    data = '0;
    for (int k = 0; k < 25; k++) begin
      column = 25 * beat + k;
      if (column < width) begin
        samples = decode_segment(segments[(offset + column) / 64]);
        data[10*k +: 10] = samples[10*((offset + column) % 64) +: 10];
      end
    end
    return data;
  endfunction

  // ==========================================================================
  // Stimulus queues
  // ==========================================================================

  typedef struct {
    logic [63:0] request;
    int unsigned not_before;
    int unsigned after_config;
  } mc_item_t;

  typedef struct {
    logic [31:0] word;
    int unsigned not_before;
  } config_item_t;

  typedef struct {
    int          tag;
    logic [39:0] address;
    int unsigned issue_cycle;
    int unsigned due;
    int          kind;
  } fabric_item_t;

  // Fabric item kinds
  localparam int READ_LIVE      = 0;
  localparam int READ_PRE_RESET = 1;
  localparam int READ_INJECTED  = 2;

  mc_item_t     core_queue [4][$];
  config_item_t config_queue [$];
  fabric_item_t fabric_pending [$];

  // ==========================================================================
  // Scoreboard state
  // ==========================================================================

  window_c     waiting [4][$];
  window_c     issued [$];
  window_c     issuing;
  window_c     active;
  int          issuing_index = 0;
  int          next_tag      = 0;
  bit          outstanding [TAGS];
  window_c     tag_window [TAGS];
  int          tag_index [TAGS];
  int unsigned reads_total   = 0;
  int unsigned tag_wraps     = 0;
  int unsigned windows_done  = 0;
  int unsigned beats_total   = 0;
  int          worst_latency = 0;
  int unsigned done_cycle [$];
  int unsigned done_samples [$];

  // Transfers in the first cycle after each reset
  int unsigned first_request_cycle  = 0;
  int unsigned first_config_cycle   = 0;
  int unsigned first_response_cycle = 0;
  int unsigned config_words         = 0;
  int unsigned config_last_cycle    = 0;

  // Frame table and status registers as the block must hold them
  logic [31:0] luma_lo [16];
  logic [7:0]  luma_hi [16];
  logic [31:0] chroma_lo [16];
  logic [7:0]  chroma_hi [16];
  logic [23:0] pitch [16];
  logic [15:0] watermark [16];
  logic [15:0] dropped   = '0;
  logic [15:0] malformed = '0;
  logic [31:0] config_expect [$];
  bit          config_data_next = 0;
  logic [31:0] config_header    = '0;

  function automatic logic [39:0] plane_base(int slot, int plane);
    if (plane != 0) return {chroma_hi[slot], chroma_lo[slot]};
    return {luma_hi[slot], luma_lo[slot]};
  endfunction

  function automatic void clear_frame_table();
    for (int s = 0; s < 16; s++) begin
      luma_lo[s]   = '0;
      luma_hi[s]   = '0;
      chroma_lo[s] = '0;
      chroma_hi[s] = '0;
      pitch[s]     = '0;
      watermark[s] = '0;
    end
    dropped          = '0;
    malformed        = '0;
    config_data_next = 0;
    config_header    = '0;
    config_expect.delete();
  endfunction

  function automatic void clear_scoreboard();
    for (int c = 0; c < 4; c++) waiting[c].delete();
    issued.delete();
    issuing       = null;
    active        = null;
    issuing_index = 0;
    next_tag      = 0;
    for (int t = 0; t < TAGS; t++) begin
      outstanding[t] = 0;
      tag_window[t]  = null;
      tag_index[t]   = 0;
    end
    clear_frame_table();
  endfunction

  function automatic int pending_windows();
    int count;
    count = issued.size() + (issuing != null ? 1 : 0) + (active != null ? 1 : 0);
    for (int c = 0; c < 4; c++) count += waiting[c].size();
    return count;
  endfunction

  function automatic int queued_requests();
    int count;
    count = 0;
    for (int c = 0; c < 4; c++) count += core_queue[c].size();
    return count;
  endfunction

  function automatic int live_reads();
    int count;
    count = 0;
    foreach (fabric_pending[i]) begin
      if (fabric_pending[i].kind != READ_INJECTED) count++;
    end
    return count;
  endfunction

  function automatic int outstanding_count();
    int count;
    count = 0;
    for (int t = 0; t < TAGS; t++) count += outstanding[t] ? 1 : 0;
    return count;
  endfunction

  function automatic bit all_done();
    return queued_requests() == 0 && pending_windows() == 0
        && config_queue.size() == 0 && config_expect.size() == 0
        && live_reads() == 0 && stale_requests == 0;
  endfunction

endpackage
