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
  logic [255:0] row_segments [$];
  bit           read_waiting = 0;
  int unsigned  read_shown   = 0;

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

  function automatic void fabric_request();
    int tag;
    int candidates [$];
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

    // A new window starts at the head of one core's queue
    if (issuing == null) begin
      for (int c = 0; c < 4; c++) begin
        if (waiting[c].size() > 0
            && waiting[c][0].first_address(plane_base(waiting[c][0].slot, waiting[c][0].plane),
                                           pitch[waiting[c][0].slot]) == fab_req_addr) begin
          candidates.push_back(c);
        end
      end
      if (candidates.size() == 0) begin
        fail($sformatf("read %010h tag %0d starts no queued window", fab_req_addr, tag));
        return;
      end
      if (candidates.size() > 1) begin
        fail($sformatf("bench stimulus: core heads share first read %010h", fab_req_addr));
      end
      issuing = waiting[candidates[0]].pop_front();
      expect_ready_rise(issuing);
      issuing.attach(plane_base(issuing.slot, issuing.plane), pitch[issuing.slot]);
      issuing_index = 0;
      issuing.first_tag = tag;
      issued.push_back(issuing);
      if (!issuing.released) begin
        fail($sformatf("window %s issued before its watermark allowed it",
                       window_name(issuing)));
      end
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
  // Ready rise after an entry is freed
  // ==========================================================================

  // The entry of a window is freed when it begins to issue, which is no
  // earlier than the cycle after its transfer or its release by a watermark
  // write, and no later than the first cycle in which its first read is
  // offered. The core's ready must then be high in some cycle from the
  // earliest start to three cycles after that first offer.
  function automatic void expect_ready_rise(window_c w);
    int unsigned earliest;
    earliest = w.transfer_cycle + 1;
    if (w.release_cycle > earliest) earliest = w.release_cycle;
    ready_checks.push_back('{core: w.core, earliest: earliest, deadline: read_shown + 3});
  endfunction

  function automatic void track_ready();
    for (int c = 0; c < 4; c++) begin
      if (mc_req_ready[c] === 1'b1) ready_high_cycle[c] = cycle;
    end
    if (fab_req_valid && !read_waiting) read_shown = cycle;
    read_waiting = fab_req_valid && !fab_req_ready;
  endfunction

  function automatic void check_ready_rise();
    while (ready_checks.size() > 0) begin
      if (ready_high_cycle[ready_checks[0].core] >= ready_checks[0].earliest) begin
        ready_checked++;
      end else if (cycle >= ready_checks[0].deadline) begin
        fail($sformatf("mc_req_ready[%0d] still low three cycles after a window began to issue",
                       ready_checks[0].core));
      end else begin
        return;
      end
      void'(ready_checks.pop_front());
    end
  endfunction

  // ==========================================================================
  // MC requests
  // ==========================================================================

  function automatic void mc_request();
    window_c w;
    int core;
    int held;
    if (!mc_req_valid) return;
    core = int'(mc_req_data[7:6]);
    if (mc_req_ready[core] !== 1'b1) return;
    last_progress = cycle;
    if (first_request_cycle == 0) first_request_cycle = cycle;

    held = 0;
    foreach (waiting[core][i]) held += waiting[core][i].released ? 0 : 1;
    if (held >= 4) begin
      fail($sformatf("core %0d took a request while four of its requests were held", core));
    end

    w = new(mc_req_data);
    w.transfer_cycle = cycle;
    w.released = w.release_holds(watermark[w.slot]);
    w.release_cycle = cycle;
    waiting[core].push_back(w);
  endfunction

  function automatic void update_release();
    for (int c = 0; c < 4; c++) begin
      foreach (waiting[c][i]) begin
        if (!waiting[c][i].released
            && waiting[c][i].release_holds(watermark[waiting[c][i].slot])) begin
          waiting[c][i].released = 1;
          waiting[c][i].release_cycle = cycle;
        end
      end
    end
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

  always @(posedge clk) begin
    if (!rst_n) begin
      clear_scoreboard();
      first_request_cycle  = 0;
      first_config_cycle   = 0;
      first_response_cycle = 0;
      read_waiting = 0;
    end else if (!in_reset()) begin
      track_ready();
      fabric_response();
      fabric_request();
      mc_request();
      config_in();
      config_out();
      update_release();
      mc_response();
      check_ready_rise();
    end
  end

endmodule
