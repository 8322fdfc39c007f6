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

  // MC request queue and starts
  localparam int QUEUE_ENTRIES = 4;
  localparam int STARTED_LIMIT = 6;
  localparam int START_AFTER   = 3;
  localparam int START_SPACING = 3;
  localparam int WRITE_HOLD    = 3;
  localparam int READ_DELAY    = 8;
  localparam int RISE_DELAY    = 3;
  localparam int RISE_TO_READ  = 5;

  localparam int unsigned NEVER = 32'hFFFF_FFFF;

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

  // ==========================================================================
  // Reset timing at the ports, modelled from rst_n alone (Gwalior-RFD Interface Specification, section 6)
  // ==========================================================================

  // Cycles after F and L of a reset. With F the first cycle with rst_n low
  // and L the last: the ports are cut from F + 2 to L + 11, the top's
  // internal reset is asserted from F + 3 to L + 11 and each partition's
  // from F + 5 to L + 13, and the drain window runs from L + 12 to L + 4107.
  // F and F + 1 are ordinary cycles at the ports.
  localparam int CUT_FROM       = 2;
  localparam int TOP_FROM       = 3;
  localparam int PARTITION_FROM = 5;
  localparam int PARTITION_TO   = 13;

  // Runs of cycles with rst_n low, as sampled at the end of each cycle
  int unsigned low_first [$];
  int unsigned low_last  [$];

  // Called in every cycle with the value of rst_n that the block samples
  function automatic void note_rst_n(logic value, int unsigned at);
    if (value === 1'b1) return;
    if (low_last.size() > 0 && low_last[$] + 1 == at) begin
      low_last[$] = at;
    end else if (low_last.size() == 0 || low_last[$] != at) begin
      low_first.push_back(at);
      low_last.push_back(at);
    end
  endfunction

  // rst_n low in some cycle from first to last. Only cycles up to two
  // before the current one are asked for, so the answer never depends on
  // the order in which the blocks of one clock edge run.
  function automatic bit low_within(longint first, longint last);
    for (int i = low_first.size() - 1; i >= 0; i--) begin
      if (longint'(low_last[i]) < first) return 0;
      if (longint'(low_first[i]) <= last) return 1;
    end
    return 0;
  endfunction

  // Resets close together act as their union: a cycle t lies in F + a to
  // L + b of some reset if and only if rst_n was low in a cycle from t - b
  // to t - a.
  function automatic bit ports_cut_at(int unsigned t);
    return low_within(longint'(t) - RESET_CYCLES, longint'(t) - CUT_FROM);
  endfunction

  function automatic bit top_reset_at(int unsigned t);
    return low_within(longint'(t) - RESET_CYCLES, longint'(t) - TOP_FROM);
  endfunction

  function automatic bit partition_reset_at(int unsigned t);
    return low_within(longint'(t) - PARTITION_TO, longint'(t) - PARTITION_FROM);
  endfunction

  function automatic bit drain_at(int unsigned t);
    return !ports_cut_at(t)
        && low_within(longint'(t) - RESET_CYCLES - DRAIN_CYCLES, longint'(t) - RESET_CYCLES - 1);
  endfunction

  // After power-up the outputs in F and F + 1 of the first reset follow the
  // registers' unknown state, so the ports count from F + 2 of that reset.
  function automatic bit powered_at(int unsigned t);
    return low_first.size() > 0 && t >= low_first[0] + CUT_FROM;
  endfunction

  function automatic bit in_reset();
    return ports_cut_at(cycle);
  endfunction

  function automatic bit in_drain();
    return drain_at(cycle);
  endfunction

  // Ports that transfer, by cycle of their last transfer
  localparam int PORT_MC_REQ  = 0;
  localparam int PORT_MC_RSP  = 1;
  localparam int PORT_FAB_REQ = 2;
  localparam int PORT_FAB_RSP = 3;
  localparam int PORT_CFG_IN  = 4;
  localparam int PORT_CFG_OUT = 5;
  localparam int PORTS        = 6;
  int unsigned last_transfer [PORTS] = '{default: 0};
  string       port_names [PORTS] = '{"mc_req", "mc_rsp", "fab_req", "fab_rsp", "cfg_in",
                                      "cfg_out"};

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
  // Random numbers
  // ==========================================================================

  // Every process of the bench draws from a generator of its own, seeded
  // from +seed and the process's name. A shared generator would make the
  // stimulus depend on the order in which the simulator runs the processes
  // of one time step.
  function automatic int unsigned run_seed();
    int unsigned seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    return seed;
  endfunction

  function automatic logic [63:0] name_hash(string name);
    logic [63:0] hash;
    hash = 64'hCBF2_9CE4_8422_2325;
    for (int i = 0; i < name.len(); i++) begin
      hash = (hash ^ 64'(name[i])) * 64'h0000_0100_0000_01B3;
    end
    return hash;
  endfunction

  class random_c;
    logic [63:0] state;

    function new(string name);
      state = mix64(mix64(64'(run_seed())) ^ name_hash(name)) | 64'h1;
    endfunction

    function int unsigned below(int unsigned limit);
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      if (limit == 0) return 0;
      return state[63:32] % limit;
    endfunction

    function int range(int low, int high);
      return low + int'(below(high - low + 1));
    endfunction

    function logic [31:0] word();
      void'(below(1));
      return state[63:32];
    endfunction

    function bit chance(int percent);
      return int'(below(100)) < percent;
    endfunction
  endclass

  // ==========================================================================
  // Stimulus settings
  // ==========================================================================

  int          fabric_latency_min = 4;
  int          fabric_latency_max = 12;
  int          fabric_ready_pct   = 100;
  bit          fabric_hold        = 0;
  bit          fabric_in_order    = 0;
  int          stale_requests     = 0;
  bit          stale_flood        = 0;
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
    request[63:55] = 9'(mix64(request));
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
    int          first_tag;
    int unsigned transfer_cycle;
    int unsigned start_from;
    int unsigned shown_cycle;
    int unsigned shown_from;

    function new(logic [63:0] word);
      request        = word;
      tag            = int'(word[7:0]);
      core           = int'(word[7:6]);
      slot           = int'(word[11:8]);
      plane          = int'(word[12]);
      x0             = int'(word[25:13]);
      y0             = int'(word[38:26]);
      width          = int'(word[46:39]) + 1;
      height         = int'(word[54:47]) + 1;
      first_column   = x0 / 64;
      columns        = (x0 + width - 1) / 64 - first_column + 1;
      beats_per_row  = (width + 24) / 25;
      first_tag      = -1;
      transfer_cycle = 0;
      start_from     = NEVER;
      shown_cycle    = NEVER;
      shown_from     = 0;
    endfunction

    // Base and pitch as the window takes them when it starts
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

  // A request offered only while its core's ready is low, in cycles first
  // to last
  typedef struct {
    logic [63:0] request;
    int unsigned first;
    int unsigned last;
  } refused_item_t;

  typedef struct {
    int          tag;
    logic [39:0] address;
    int unsigned issue_cycle;
    int unsigned due;
    int          kind;
    bit          exact;
  } fabric_item_t;

  // Fabric item kinds
  localparam int READ_LIVE      = 0;
  localparam int READ_PRE_RESET = 1;
  localparam int READ_INJECTED  = 2;

  mc_item_t      core_queue [4][$];
  refused_item_t refused_queue [$];
  bit            refused_phase = 0;
  int unsigned   refused_offered = 0;
  config_item_t  config_queue [$];
  fabric_item_t fabric_pending [$];

  // ==========================================================================
  // Scoreboard state
  // ==========================================================================

  // Windows of each core from their transfer to the transfer of their first
  // read, then in order of issue until their last beat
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

  // Ready equation: cycles in which the bench knew the bit, and rises of a
  // full queue, also while another core's window issued its reads
  int unsigned ready_forced_low  = 0;
  int unsigned ready_forced_high = 0;
  int unsigned full_rises        = 0;
  int unsigned full_rises_beside = 0;

  // Transfers in the first cycle after each reset
  int unsigned first_request_cycle  = 0;
  int unsigned first_config_cycle   = 0;
  int unsigned first_response_cycle = 0;
  int unsigned config_words         = 0;
  int unsigned config_last_cycle    = 0;
  int unsigned write_word_cycle     = 0;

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
    write_word_cycle = 0;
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
    count = issued.size() + (active != null ? 1 : 0);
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

  function automatic bit held(window_c w);
    return !w.release_holds(watermark[w.slot]);
  endfunction

  function automatic int held_windows(int core);
    int count;
    count = 0;
    for (int i = 0; i < waiting[core].size(); i++) begin
      count += held(waiting[core][i]) ? 1 : 0;
    end
    return count;
  endfunction

  function automatic bit all_done();
    return queued_requests() == 0 && pending_windows() == 0
        && config_queue.size() == 0 && config_expect.size() == 0
        && live_reads() == 0 && stale_requests == 0 && refused_queue.size() == 0;
  endfunction

endpackage
