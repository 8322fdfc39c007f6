// ============================================================================
// rfd_tb_monitor.sv : scoreboard of reads, windows and configuration
// ============================================================================

module rfd_tb_monitor
  import rfd_tb_pkg::*;
(
  input logic         clk,
  input logic         rst_n,
  input logic         fab_req_valid,
  input logic         fab_req_ready,
  input logic [39:0]  fab_req_addr,
  input logic [8:0]   fab_req_tag,
  input logic         fab_rsp_valid,
  input logic         fab_rsp_ready,
  input logic [8:0]   fab_rsp_tag,
  input logic         mc_req_valid,
  input logic [63:0]  mc_req_data,
  input logic [3:0]   mc_req_ready,
  input logic         mc_rsp_valid,
  input logic         mc_rsp_ready,
  input logic [255:0] mc_rsp_data,
  input logic [7:0]   mc_rsp_tag,
  input logic         mc_rsp_last,
  input logic         cfg_in_valid,
  input logic         cfg_in_ready,
  input logic [31:0]  cfg_in_data,
  input logic         cfg_out_valid,
  input logic         cfg_out_ready,
  input logic [31:0]  cfg_out_data
);

  int           row  = 0;
  int           beat = 0;
  bit           head_active = 0;
  int           head_reads  = 0;
  logic [255:0] row_segments [$];
  bit           read_waiting = 0;
  bit           read_new     = 0;

  // Ready bits of the last cycles, by cycle modulo the depth
  localparam int HISTORY      = 16;
  localparam int EQUATION_LAG = 6;
  logic [3:0]   ready_past [HISTORY];
  int unsigned  history_from = NEVER;

  function automatic string window_name(window_c w);
    return $sformatf("tag %02h (slot %0d plane %0d x0 %0d y0 %0d %0dx%0d)",
                     w.tag, w.slot, w.plane, w.x0, w.y0, w.width, w.height);
  endfunction

  // ==========================================================================
  // Fabric
  // ==========================================================================

  function automatic void fabric_response();
    int tag;
    window_c w;
    if (!(fab_rsp_valid && fab_rsp_ready)) return;
    tag = int'(fab_rsp_tag);
    last_progress = cycle;
    if (first_response_cycle == 0) first_response_cycle = cycle;
    if (in_drain()) return;
    if (outstanding[tag]) begin
      outstanding[tag] = 0;
      w = tag_window[tag];
      if (w != null) w.response_cycle[tag_index[tag]] = int'(cycle);
    end else if (dropped != 16'hFFFF) begin
      dropped++;
    end
  endfunction

  // A read presented while no window issues is the first read of the next
  // window to start, which is the oldest waiting window of its core
  function automatic void first_read_shown();
    int candidates [$];
    window_c w;
    // Two tests, as the sign-off command's simulator dropped the second
    // operand of the same condition written with ||
    if (issuing != null) return;
    if (!read_new) return;
    for (int c = 0; c < 4; c++) begin
      if (waiting[c].size() > 0
          && waiting[c][0].first_address(plane_base(waiting[c][0].slot, waiting[c][0].plane),
                                         pitch[waiting[c][0].slot]) == fab_req_addr) begin
        candidates.push_back(c);
      end
    end
    if (candidates.size() == 0) begin
      fail($sformatf("read %010h tag %0d starts no queued window", fab_req_addr, fab_req_tag));
      return;
    end
    if (candidates.size() > 1) begin
      fail($sformatf("bench stimulus: core heads share first read %010h", fab_req_addr));
    end

    w = waiting[candidates[0]][0];
    w.shown_cycle = cycle;
    w.attach(plane_base(w.slot, w.plane), pitch[w.slot]);
    issuing = w;
    issuing_index = 0;
    if (w.start_from == NEVER) begin
      fail($sformatf("window %s presented its first read in cycle %0d, before it could start",
                     window_name(w), cycle));
    end else if (cycle < w.start_from + READ_DELAY) begin
      fail($sformatf("window %s presented its first read in cycle %0d, its earliest start is cycle %0d",
                     window_name(w), cycle, w.start_from));
    end
    if (cycle < w.shown_from) begin
      fail($sformatf("window %s presented its first read in cycle %0d, less than five cycles after mc_req_ready[%0d] rose from a full queue",
                     window_name(w), cycle, w.core));
    end
  endfunction

  function automatic void fabric_request();
    int tag;
    if (!(fab_req_valid && fab_req_ready)) return;
    tag = int'(fab_req_tag);
    last_progress = cycle;
    reads_total++;

    if (tag != next_tag) begin
      fail($sformatf("read tag %0d out of order, expected %0d", tag, next_tag));
    end
    next_tag = (tag + 1) % TAGS;
    if (next_tag == 0) tag_wraps++;
    if (outstanding[tag]) begin
      fail($sformatf("read tag %0d issued again while outstanding", tag));
    end
    outstanding[tag] = 1;
    tag_window[tag]  = null;
    if (fab_req_addr[4:0] != 5'd0) begin
      fail($sformatf("read address %010h not segment aligned", fab_req_addr));
    end
    if (issuing == null) return;

    // The first read takes the window out of its core's queue
    if (issuing_index == 0) begin
      void'(waiting[issuing.core].pop_front());
      issuing.first_tag = tag;
      issued.push_back(issuing);
    end
    if (fab_req_addr != issuing.addresses[issuing_index]) begin
      fail($sformatf("read %0d of window %s at %010h, expected %010h", issuing_index,
                     window_name(issuing), fab_req_addr, issuing.addresses[issuing_index]));
    end
    tag_window[tag] = issuing;
    tag_index[tag]  = issuing_index;
    issuing_index++;
    if (issuing_index == issuing.addresses.size()) issuing = null;
  endfunction

  // ==========================================================================
  // Starts and the ready bits
  // ==========================================================================

  // Windows that have started and not transferred their first read, at
  // least: the head of a core whose first read is shown, and every window
  // of a core past its four queue entries
  function automatic int started_floor();
    int count;
    int core_count;
    count = 0;
    for (int c = 0; c < 4; c++) begin
      core_count = waiting[c].size() - QUEUE_ENTRIES;
      if (waiting[c].size() > 0 && waiting[c][0].shown_cycle != NEVER && core_count < 1) begin
        core_count = 1;
      end
      if (core_count > 0) count += core_count;
    end
    return count;
  endfunction

  // A start is not shown at the ports, so the bench keeps for each window
  // the first cycle in which it could have started. That needs the oldest
  // waiting window of its core, or one that could have started three
  // cycles before, a transfer three cycles ago or more, its watermark as
  // the writes up to the last cycle left it, no write data word in the
  // last three cycles, the drain window over and room in the front end.
  // Runs after this cycle's first reads and before its requests and
  // configuration words.
  function automatic void mark_starts();
    window_c w;
    if (in_drain() || cycle <= write_word_cycle + WRITE_HOLD
        || started_floor() >= STARTED_LIMIT) return;
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < waiting[c].size(); i++) begin
        w = waiting[c][i];
        if (w.start_from != NEVER) continue;
        if ((i == 0 || waiting[c][i-1].start_from + START_SPACING <= cycle)
            && cycle >= w.transfer_cycle + START_AFTER && !held(w)) begin
          w.start_from = cycle;
        end
        break;
      end
    end
  endfunction

  function automatic void check_capacity();
    int certain;
    int floor;
    for (int c = 0; c < 4; c++) begin
      certain = 0;
      for (int i = 0; i < waiting[c].size(); i++) begin
        certain += waiting[c][i].start_from == NEVER ? 1 : 0;
      end
      if (certain > QUEUE_ENTRIES) begin
        fail($sformatf("core %0d has %0d requests waiting that cannot have started, the queue holds %0d",
                       c, certain, QUEUE_ENTRIES));
      end
    end
    floor = started_floor();
    if (floor > STARTED_LIMIT) begin
      fail($sformatf("%0d windows have started without their first read, at most %0d may (waiting %0d %0d %0d %0d)",
                     floor, STARTED_LIMIT, waiting[0].size(), waiting[1].size(),
                     waiting[2].size(), waiting[3].size()));
    end
  endfunction

  function automatic void record_ready();
    if (history_from == NEVER) history_from = cycle;
    ready_past[cycle % HISTORY] = mc_req_ready;
    read_new = fab_req_valid === 1'b1 && !read_waiting;
  endfunction

  // The ready bit of core c is high in cycle n + 1 exactly when Q + R < 4,
  // with Q the requests that transferred before n and did not start before
  // n - 1, and R the bit in n. The bench knows Q only between bounds. A
  // window that could not start before n - 1 counts towards it, and so does
  // every window past the six that the front end can hold. A window whose
  // first read is shown started at least eight cycles before, so six cycles
  // after n every window still counted may be waiting.
  function automatic void check_ready_equation();
    int unsigned n;
    int          certain;
    int          possible;
    int          count;
    int          other;
    logic        ready;
    window_c     w;
    if (history_from == NEVER || cycle < history_from + EQUATION_LAG) return;
    n = cycle - EQUATION_LAG;
    for (int c = 0; c < 4; c++) begin
      certain  = 0;
      possible = 0;
      count    = 0;
      for (int i = 0; i < waiting[c].size(); i++) begin
        w = waiting[c][i];
        if (w.transfer_cycle >= n) break;
        count++;
        if (w.start_from == NEVER || w.start_from + 1 >= n) certain++;
        if (w.shown_cycle == NEVER) possible++;
      end
      if (count - STARTED_LIMIT > certain) certain = count - STARTED_LIMIT;
      other = int'(ready_past[n % HISTORY][c]);
      ready = ready_past[(n + 1) % HISTORY][c];
      if (certain + other >= QUEUE_ENTRIES) begin
        ready_forced_low++;
        if (ready !== 1'b0) begin
          fail($sformatf("mc_req_ready[%0d] high in cycle %0d with %0d requests waiting that cannot have started and ready %0b in cycle %0d",
                         c, n + 1, certain, other, n));
        end
      end
      if (possible + other < QUEUE_ENTRIES) begin
        ready_forced_high++;
        if (ready !== 1'b1) begin
          fail($sformatf("mc_req_ready[%0d] low in cycle %0d with at most %0d requests waiting and ready %0b in cycle %0d",
                         c, n + 1, possible, other, n));
        end
      end
    end
  endfunction

  // A bit that rises after two low cycles had four requests waiting, and
  // the oldest of them started three cycles before the rise. That window
  // shows its first read five cycles after the rise or later.
  function automatic void check_full_rise();
    int count;
    window_c w;
    if (history_from == NEVER || cycle < history_from + 2) return;
    for (int c = 0; c < 4; c++) begin
      if (!(ready_past[cycle % HISTORY][c] === 1'b1
            && ready_past[(cycle - 1) % HISTORY][c] === 1'b0
            && ready_past[(cycle - 2) % HISTORY][c] === 1'b0)) continue;
      count = 0;
      for (int i = 0; i < waiting[c].size(); i++) begin
        count += waiting[c][i].transfer_cycle < cycle - 2 ? 1 : 0;
      end
      if (count < QUEUE_ENTRIES) begin
        fail($sformatf("mc_req_ready[%0d] rose in cycle %0d after two low cycles with %0d requests waiting",
                       c, cycle, count));
        continue;
      end
      w = waiting[c][count - QUEUE_ENTRIES];
      if (w.start_from == NEVER || w.start_from + RISE_DELAY > cycle) begin
        fail($sformatf("mc_req_ready[%0d] rose in cycle %0d from a full queue, window %s may start no earlier than cycle %0d",
                       c, cycle, window_name(w), w.start_from));
      end
      if (w.shown_cycle != NEVER) begin
        fail($sformatf("mc_req_ready[%0d] rose in cycle %0d from a full queue, window %s showed its first read in cycle %0d",
                       c, cycle, window_name(w), w.shown_cycle));
      end
      w.shown_from = cycle + RISE_TO_READ;
      full_rises++;
      if (issuing != null && issuing.core != c) full_rises_beside++;
    end
  endfunction

  // ==========================================================================
  // MC requests
  // ==========================================================================

  function automatic void mc_request();
    window_c w;
    int core;
    if (!mc_req_valid) return;
    core = int'(mc_req_data[7:6]);
    if (mc_req_ready[core] !== 1'b1) return;
    last_progress = cycle;
    if (first_request_cycle == 0) first_request_cycle = cycle;
    w = new(mc_req_data);
    w.transfer_cycle = cycle;
    waiting[core].push_back(w);
  endfunction

  // ==========================================================================
  // Configuration
  // ==========================================================================

  function automatic void count_malformed();
    if (malformed != 16'hFFFF) malformed++;
  endfunction

  function automatic logic [31:0] read_register(int slot, int index);
    case (index)
      0:       return luma_lo[slot];
      1:       return {24'h0, luma_hi[slot]};
      2:       return chroma_lo[slot];
      3:       return {24'h0, chroma_hi[slot]};
      4:       return {8'h0, pitch[slot]};
      5:       return {16'h0, watermark[slot]};
      8:       return {16'h0, dropped};
      9:       return {16'h0, malformed};
      default: begin
        count_malformed();
        return '0;
      end
    endcase
  endfunction

  function automatic void write_register(int slot, int index, logic [31:0] data);
    case (index)
      0: luma_lo[slot]   = {data[31:5], 5'h0};
      1: luma_hi[slot]   = data[7:0];
      2: chroma_lo[slot] = {data[31:5], 5'h0};
      3: chroma_hi[slot] = data[7:0];
      4: pitch[slot]     = {data[23:5], 5'h0};
      5: watermark[slot] = data[15:0];
      default: ;
    endcase
  endfunction

  function automatic void config_in();
    logic [31:0] word;
    int opcode, slot, index;
    if (!(cfg_in_valid && cfg_in_ready)) return;
    word = cfg_in_data;
    last_progress = cycle;
    if (first_config_cycle == 0) first_config_cycle = cycle;
    config_words++;
    config_last_cycle = cycle;

    if (config_data_next) begin
      config_data_next = 0;
      if (int'(config_header[23:20]) <= 5) write_word_cycle = cycle;
      write_register(int'(config_header[27:24]), int'(config_header[23:20]), word);
      return;
    end

    opcode = int'(word[31:28]);
    slot   = int'(word[27:24]);
    index  = int'(word[23:20]);
    if (opcode == 1) begin
      config_data_next = 1;
      config_header    = word;
      if (index > 5) count_malformed();
    end else if (opcode == 2) begin
      config_expect.push_back(read_register(slot, index));
    end else begin
      count_malformed();
    end
  endfunction

  function automatic void config_out();
    logic [31:0] expected;
    if (!(cfg_out_valid && cfg_out_ready)) return;
    // In F and F + 1 only reads accepted before F may be answered
    if (head_active) begin
      if (head_reads == 0) begin
        fail($sformatf("configuration response %08h in cycle F or F+1 of a reset answers a read accepted in F or F+1",
                       cfg_out_data));
      end else begin
        head_reads--;
      end
    end
    if (config_expect.size() == 0) begin
      fail($sformatf("configuration response %08h with no read", cfg_out_data));
      return;
    end
    expected = config_expect.pop_front();
    if (cfg_out_data !== expected) begin
      fail($sformatf("configuration response %08h, expected %08h", cfg_out_data, expected));
    end
  endfunction

  // ==========================================================================
  // MC data
  // ==========================================================================

  function automatic void load_row();
    row_segments.delete();
    for (int s = 0; s < active.columns; s++) begin
      row_segments.push_back(segment_data(active.addresses[row * active.columns + s]));
    end
  endfunction

  function automatic void record_latency();
    int offset, last_column, low, high, next_low, k, latency;
    offset      = active.x0 % 64;
    last_column = offset + active.width - 1;
    low  = (offset + 25 * beat) / 64;
    high = (offset + ((25 * beat + 24 < active.width) ? 25 * beat + 24 : active.width - 1)) / 64;
    next_low = (offset + 25 * (beat + 1)) / 64;
    for (int s = low; s <= high; s++) begin
      if (beat == active.beats_per_row - 1 || next_low > s) begin
        k = row * active.columns + s;
        if (active.response_cycle[k] >= 0) begin
          latency = int'(cycle) - active.response_cycle[k];
          if (latency > worst_latency) worst_latency = latency;
        end
      end
    end
  endfunction

  function automatic void mc_response();
    logic [255:0] expected;
    bit           last;
    if (!(mc_rsp_valid && mc_rsp_ready)) return;
    last_progress = cycle;
    beats_total++;

    if (active == null) begin
      if (issued.size() == 0) begin
        fail($sformatf("beat with tag %02h and no window issued", mc_rsp_tag));
        return;
      end
      active = issued.pop_front();
      row  = 0;
      beat = 0;
      load_row();
    end

    expected = assemble_beat(active.x0, active.width, row_segments, beat);
    last = (row == active.height - 1) && (beat == active.beats_per_row - 1);
    if (mc_rsp_tag !== 8'(active.tag)) begin
      fail($sformatf("beat tag %02h, expected window %s", mc_rsp_tag, window_name(active)));
    end
    if (mc_rsp_data !== expected) begin
      fail($sformatf("window %s row %0d beat %0d data\n  got      %064h\n  expected %064h",
                     window_name(active), row, beat, mc_rsp_data, expected));
    end
    if (mc_rsp_last !== last) begin
      fail($sformatf("window %s row %0d beat %0d last %0b, expected %0b",
                     window_name(active), row, beat, mc_rsp_last, last));
    end
    record_latency();

    beat++;
    if (beat == active.beats_per_row) begin
      beat = 0;
      row++;
      if (row == active.height) begin
        windows_done++;
        done_cycle.push_back(cycle);
        done_samples.push_back(active.samples());
        active = null;
      end else begin
        load_row();
      end
    end
  endfunction

  // ==========================================================================
  // Each cycle
  // ==========================================================================

  // Transfers of every port, by cycle
  function automatic void note_transfers();
    if (mc_req_valid === 1'b1 && mc_req_ready[mc_req_data[7:6]] === 1'b1) begin
      last_transfer[PORT_MC_REQ] = cycle;
    end
    if (mc_rsp_valid === 1'b1 && mc_rsp_ready === 1'b1) last_transfer[PORT_MC_RSP] = cycle;
    if (fab_req_valid === 1'b1 && fab_req_ready === 1'b1) last_transfer[PORT_FAB_REQ] = cycle;
    if (fab_rsp_valid === 1'b1 && fab_rsp_ready === 1'b1) last_transfer[PORT_FAB_RSP] = cycle;
    if (cfg_in_valid === 1'b1 && cfg_in_ready === 1'b1) last_transfer[PORT_CFG_IN] = cycle;
    if (cfg_out_valid === 1'b1 && cfg_out_ready === 1'b1) last_transfer[PORT_CFG_OUT] = cycle;
  endfunction

  // Cycles F and F + 1 of a reset are ordinary at the ports, so their
  // transfers are checked as in any other cycle. The state that they leave
  // is cleared from F + 2, where the ports are cut, to L + 11: a request
  // taken in F or F + 1 returns no beat, no beat follows one delivered
  // there, reads issued there are answered in the drain window, and a
  // configuration write or read taken there is lost.
  always @(posedge clk) begin
    if (in_reset()) begin
      clear_scoreboard();
      first_request_cycle  = 0;
      first_config_cycle   = 0;
      first_response_cycle = 0;
      read_waiting = 0;
      head_active  = 0;
      history_from = NEVER;
    end else if (powered_at(cycle)) begin
      if (rst_n !== 1'b1 && !head_active) begin
        head_active = 1;
        head_reads  = config_expect.size();
      end
      note_transfers();
      record_ready();
      fabric_response();
      first_read_shown();
      fabric_request();
      mark_starts();
      mc_request();
      config_in();
      config_out();
      check_capacity();
      check_full_rise();
      check_ready_equation();
      mc_response();
      read_waiting = fab_req_valid && !fab_req_ready;
    end
  end

endmodule
