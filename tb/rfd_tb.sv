// ============================================================================
// rfd_tb.sv : self-checking top-level testbench of Gwalior-RFD
// ============================================================================

module rfd_tb;

  // The clock is built from real delays, so the unit must not depend on the
  // simulator's default.
  timeunit 1ns;
  timeprecision 1ps;

  import rfd_tb_pkg::*;

  localparam int STALL_LIMIT = 6000;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk   = 1'b0;
  logic         rst_n = 1'b0;
  logic         fab_req_valid;
  logic         fab_req_ready;
  logic [39:0]  fab_req_addr;
  logic [8:0]   fab_req_tag;
  logic         fab_rsp_valid;
  logic         fab_rsp_ready;
  logic [255:0] fab_rsp_data;
  logic [8:0]   fab_rsp_tag;
  logic         mc_req_valid;
  logic [63:0]  mc_req_data;
  logic [3:0]   mc_req_ready;
  logic         mc_rsp_valid;
  logic         mc_rsp_ready;
  logic [255:0] mc_rsp_data;
  logic [7:0]   mc_rsp_tag;
  logic         mc_rsp_last;
  logic         cfg_in_valid;
  logic         cfg_in_ready;
  logic [31:0]  cfg_in_data;
  logic         cfg_out_valid;
  logic         cfg_out_ready;
  logic [31:0]  cfg_out_data;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  rfd_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .fab_req_valid (fab_req_valid),
    .fab_req_ready (fab_req_ready),
    .fab_req_addr  (fab_req_addr),
    .fab_req_tag   (fab_req_tag),
    .fab_rsp_valid (fab_rsp_valid),
    .fab_rsp_ready (fab_rsp_ready),
    .fab_rsp_data  (fab_rsp_data),
    .fab_rsp_tag   (fab_rsp_tag),
    .mc_req_valid  (mc_req_valid),
    .mc_req_data   (mc_req_data),
    .mc_req_ready  (mc_req_ready),
    .mc_rsp_valid  (mc_rsp_valid),
    .mc_rsp_ready  (mc_rsp_ready),
    .mc_rsp_data   (mc_rsp_data),
    .mc_rsp_tag    (mc_rsp_tag),
    .mc_rsp_last   (mc_rsp_last),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_in_data   (cfg_in_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (cfg_out_ready),
    .cfg_out_data  (cfg_out_data),
    .scan_en       (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Bench units
  // ==========================================================================

  rfd_tb_fabric u_fabric (
    .clk           (clk),
    .fab_req_valid (fab_req_valid),
    .fab_req_ready (fab_req_ready),
    .fab_req_addr  (fab_req_addr),
    .fab_req_tag   (fab_req_tag),
    .fab_rsp_valid (fab_rsp_valid),
    .fab_rsp_ready (fab_rsp_ready),
    .fab_rsp_data  (fab_rsp_data),
    .fab_rsp_tag   (fab_rsp_tag)
  );

  rfd_tb_arbiter u_arbiter (
    .clk          (clk),
    .mc_req_valid (mc_req_valid),
    .mc_req_data  (mc_req_data),
    .mc_req_ready (mc_req_ready)
  );

  rfd_tb_config u_config (
    .clk           (clk),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_in_data   (cfg_in_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (cfg_out_ready)
  );

  rfd_tb_sink u_sink (
    .clk          (clk),
    .mc_rsp_ready (mc_rsp_ready)
  );

  rfd_tb_monitor u_monitor (
    .clk           (clk),
    .rst_n         (rst_n),
    .fab_req_valid (fab_req_valid),
    .fab_req_ready (fab_req_ready),
    .fab_req_addr  (fab_req_addr),
    .fab_req_tag   (fab_req_tag),
    .fab_rsp_valid (fab_rsp_valid),
    .fab_rsp_ready (fab_rsp_ready),
    .fab_rsp_tag   (fab_rsp_tag),
    .mc_req_valid  (mc_req_valid),
    .mc_req_data   (mc_req_data),
    .mc_req_ready  (mc_req_ready),
    .mc_rsp_valid  (mc_rsp_valid),
    .mc_rsp_ready  (mc_rsp_ready),
    .mc_rsp_data   (mc_rsp_data),
    .mc_rsp_tag    (mc_rsp_tag),
    .mc_rsp_last   (mc_rsp_last),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_in_data   (cfg_in_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (cfg_out_ready),
    .cfg_out_data  (cfg_out_data)
  );

  rfd_tb_protocol u_protocol (
    .clk           (clk),
    .rst_n         (rst_n),
    .fab_req_valid (fab_req_valid),
    .fab_req_ready (fab_req_ready),
    .fab_req_addr  (fab_req_addr),
    .fab_req_tag   (fab_req_tag),
    .fab_rsp_valid (fab_rsp_valid),
    .fab_rsp_ready (fab_rsp_ready),
    .fab_rsp_data  (fab_rsp_data),
    .fab_rsp_tag   (fab_rsp_tag),
    .mc_req_valid  (mc_req_valid),
    .mc_req_data   (mc_req_data),
    .mc_req_ready  (mc_req_ready),
    .mc_rsp_valid  (mc_rsp_valid),
    .mc_rsp_ready  (mc_rsp_ready),
    .mc_rsp_data   (mc_rsp_data),
    .mc_rsp_tag    (mc_rsp_tag),
    .mc_rsp_last   (mc_rsp_last),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_in_data   (cfg_in_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (cfg_out_ready),
    .cfg_out_data  (cfg_out_data)
  );

  // ==========================================================================
  // Run options, clock and watchdog
  // ==========================================================================

  real         period_ns = 0.9374;
  string       test      = "workload";
  int unsigned seed      = 1;
  int unsigned limit     = 150000;
  random_c     random;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("max_cycles=%d", limit));
    seed      = run_seed();
    random    = new("main");
    data_salt = mix64(64'(seed) ^ 64'h5EED);
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0);
      cycle++;
      clk = 1'b0;
    end
  end

  // Scan data in functional runs
  // The scan inputs change in every cycle while scan_en is low, so that each
  // run also shows that scan data reaches no register in functional mode,
  // which the functional constraints take as given.
  always @(negedge clk) begin
    scan_in = 20'(mix64(64'(cycle) ^ 64'h5CA9));
  end

  // rst_n as the block samples it, for the bench's model of the reset
  always @(posedge clk) begin
    note_rst_n(rst_n, cycle);
  end

  initial begin
    wait (cycle >= limit);
    $display("BENCH FAIL watchdog: %0d cycles", limit);
    $finish;
  end

  // ==========================================================================
  // Common steps
  // ==========================================================================

  int tag_count [4] = '{0, 0, 0, 0};

  // The run's thread acts a quarter period after the falling edge, when
  // every driver has run for the cycle and before the rising edge. Queues
  // and settings that it writes are then read by the drivers in the next
  // cycle, whatever order the simulator gives the processes of one edge.
  task automatic step(int unsigned count = 1);
    repeat (count) begin
      @(negedge clk);
      #(period_ns / 4.0);
    end
  endtask

  function automatic void stop(string reason);
    if (errors == 0) fail(reason);
    $display("BENCH FAIL %s", first_error);
    $finish;
  endfunction

  // Returns L, the last cycle with rst_n low
  task automatic reset_block(int unsigned length);
    step();
    for (int unsigned i = 0; i < length; i++) begin
      rst_n   <= 1'b0;
      last_low = cycle;
      step();
    end
    rst_n <= 1'b1;
  endtask

  function automatic int next_tag_of(int core);
    int tag;
    tag = core * 64 + tag_count[core];
    tag_count[core] = (tag_count[core] + 1) % 64;
    return tag;
  endfunction

  function automatic void send(logic [63:0] request, int unsigned not_before = 0,
                               int unsigned after_config = 0);
    core_queue[request[7:6]].push_back('{request: request, not_before: not_before,
                                         after_config: after_config});
  endfunction

  function automatic void send_window(int core, int slot, int plane, int x0, int y0,
                                      int width, int height);
    send(make_request(next_tag_of(core), slot, plane, x0, y0, width, height));
  endfunction

  function automatic void config_word(logic [31:0] word, int unsigned not_before = 0);
    config_queue.push_back('{word: word, not_before: not_before});
  endfunction

  function automatic void config_write(int slot, int index, logic [31:0] data);
    config_word({4'd1, 4'(slot), 4'(index), 20'(random.word())});
    config_word(data);
  endfunction

  function automatic void config_read(int slot, int index);
    config_word({4'd2, 4'(slot), 4'(index), 20'(random.word())});
  endfunction

  // Offered only in cycles in which the core's ready is low
  function automatic void refuse(logic [63:0] request, int unsigned first,
                                 int unsigned last);
    refused_queue.push_back('{request: request, first: first, last: last});
  endfunction

  function automatic logic [39:0] bench_base(int slot, int plane);
    return (40'(2 * slot + plane + 1) << 34) | (40'(random.word()) & 40'h0F_FFFF_FFE0);
  endfunction

  function automatic void setup_slot(int slot, logic [15:0] level,
                                     logic [23:0] row_pitch = 24'h0);
    logic [39:0] luma;
    logic [39:0] chroma;
    luma   = bench_base(slot, 0);
    chroma = bench_base(slot, 1);
    if (row_pitch == 0) row_pitch = 24'h1000 + 24'(32 * random.range(0, 255));
    config_write(slot, 0, luma[31:0] | 32'(random.range(0, 31)));
    config_write(slot, 1, {24'(random.word()), luma[39:32]});
    config_write(slot, 2, chroma[31:0]);
    config_write(slot, 3, {24'h0, chroma[39:32]});
    config_write(slot, 4, {8'(random.word()), row_pitch});
    config_write(slot, 5, {16'(random.word()), level});
  endfunction

  function automatic void setup_all(logic [15:0] level);
    for (int s = 0; s < 16; s++) setup_slot(s, level);
  endfunction

  task automatic wait_until_done(string what);
    while (!all_done()) begin
      step();
      if (cycle - last_progress > STALL_LIMIT) begin
        stop($sformatf("%s: no transfer for %0d cycles, %0d windows and %0d reads pending",
                       what, STALL_LIMIT, pending_windows(), live_reads()));
      end
    end
  endtask

  // Every core's slots are its own, so no two core heads share a first read
  int slot_groups = 4;

  function automatic int core_slot(int core);
    return core + 4 * random.range(0, slot_groups - 1);
  endfunction

  // Draws go in separate statements, because the order in which a
  // simulator evaluates the arguments of one call is not defined
  function automatic void send_anywhere(int core, int width, int height);
    int slot;
    int plane;
    int x0;
    int y0;
    slot  = core_slot(core);
    plane = random.range(0, 1);
    x0    = random.range(0, 8191);
    y0    = random.range(0, 8191);
    send_window(core, slot, plane, x0, y0, width, height);
  endfunction

  function automatic void random_window(int core, int largest);
    int width;
    int height;
    case (random.below(4))
      0:       begin width = random.range(1, 32);      height = random.range(1, 8);  end
      1:       begin width = random.range(1, 100);     height = random.range(1, 16); end
      2:       begin width = random.range(1, largest); height = random.range(1, 4);  end
      default: begin width = random.range(1, 64);      height = random.range(1, largest / 8 + 1); end
    endcase
    send_anywhere(core, width, height);
  endfunction

  // Wide and tall, 193 to 256 samples by 24 to 40 rows
  function automatic void large_window(int core);
    int width;
    int height;
    width  = random.range(193, 256);
    height = random.range(24, 40);
    send_anywhere(core, width, height);
  endfunction

  function automatic int window_segments(logic [63:0] request);
    int x0;
    int width;
    x0    = int'(request[25:13]);
    width = int'(request[46:39]) + 1;
    return ((x0 + width - 1) / 64 - x0 / 64 + 1) * (int'(request[54:47]) + 1);
  endfunction

  // ==========================================================================
  // workload: 64-aligned windows from four cores, prompt fabric
  // ==========================================================================

  task automatic run_workload();
    int segments;
    int first;
    int last;
    longint samples;
    real rate;

    fabric_latency_min = 4;
    fabric_latency_max = 12;
    setup_all(16'hFFFF);
    segments = 0;
    while (segments < 2600) begin
      for (int c = 0; c < 4; c++) begin
        int columns;
        int height;
        int slot;
        int plane;
        int x0;
        int y0;
        columns = random.range(1, 4);
        height  = random.range(4, 12);
        slot    = core_slot(c);
        plane   = random.range(0, 1);
        x0      = 64 * random.range(0, 124);
        y0      = random.range(0, 8000);
        send_window(c, slot, plane, x0, y0, 64 * columns, height);
        segments += columns * height;
      end
    end
    wait_until_done("workload");

    first = done_cycle.size() / 10;
    last  = done_cycle.size() * 9 / 10;
    samples = 0;
    for (int i = first + 1; i <= last; i++) samples += done_samples[i];
    rate = real'(samples) / real'(done_cycle[last] - done_cycle[first]);
    $display("workload: %0d windows, %0d reads, %0d beats", windows_done, reads_total,
             beats_total);
    $display("FIGURE samples_per_cycle %.2f", rate);
  endtask

  // ==========================================================================
  // latency: one window at a time, idle design
  // ==========================================================================

  task automatic run_latency();
    int slot;
    int plane;
    int x0;
    int y0;
    int width;
    int offset;

    fabric_latency_min = 1;
    fabric_latency_max = 1;
    fabric_in_order    = 1;
    setup_all(16'hFFFF);
    wait_until_done("latency setup");

    for (int n = 0; n < 40; n++) begin
      slot  = core_slot(n % 4);
      plane = random.range(0, 1);
      y0    = random.range(0, 8191);
      if (n % 2 == 0) begin
        offset = random.range(0, 63);
        x0     = 64 * random.range(0, 127) + offset;
        width  = random.range(1, 64 - offset);
      end else begin
        x0     = 64 * random.range(0, 120);
        x0    += random.range(51, 63);
        width  = 256;
      end
      send_window(n % 4, slot, plane, x0, y0, width, 1);

      // Every other widest row gets its five segments back to back, which
      // leaves its last segment the least time
      if (n % 4 == 3) begin
        fabric_hold = 1;
        while (outstanding_count() < 5) step();
        fabric_hold = 0;
        foreach (fabric_pending[i]) fabric_pending[i].due = cycle;
      end
      wait_until_done("latency");
      step(20);
    end

    $display("FIGURE latency_cycles %0d", worst_latency);
    if (worst_latency > LATENCY_LIMIT) begin
      fail($sformatf("latency %0d cycles over the limit of %0d", worst_latency,
                     LATENCY_LIMIT));
    end
  endtask

  // ==========================================================================
  // random: every window size, out-of-order fabric, back-pressure
  // ==========================================================================

  task automatic run_random();
    int segments;
    logic [63:0] request;

    fabric_latency_min = 1;
    fabric_latency_max = 300;
    fabric_ready_pct   = 80;
    response_ready_pct = 70;
    config_ready_pct   = 60;
    setup_all(16'hFFFF);

    send_anywhere(0, 1, 1);
    send_anywhere(1, 256, 256);
    segments = 1300;
    while (segments < 3600) begin
      int core;
      core = random.range(0, 3);
      random_window(core, 256);
      request = core_queue[core][$].request;
      segments += window_segments(request);
    end
    wait_until_done("random");
    $display("random: %0d windows, %0d reads, %0d beats", windows_done, reads_total,
             beats_total);
  endtask

  // ==========================================================================
  // watermark: holds per core, shared tags, slot reuse, decrease
  // ==========================================================================

  // Held windows are those whose watermark does not cover them. A released
  // window of the same core may also wait, behind other cores' reads.
  task automatic expect_held(int core, int count, string what);
    if (held_windows(core) != count) begin
      fail($sformatf("%s: core %0d has %0d held windows waiting, expected %0d", what, core,
                     held_windows(core), count));
    end
  endtask

  task automatic wait_windows(int unsigned count, string what);
    int unsigned start;
    start = cycle;
    while (windows_done < count) begin
      step();
      if (cycle - start > STALL_LIMIT) stop($sformatf("%s: windows not returned", what));
    end
  endtask

  task automatic run_watermark();
    int unsigned done;
    int unsigned after;

    fabric_latency_min = 2;
    fabric_latency_max = 40;
    setup_all(16'hFFFF);
    config_write(1, 5, 100);
    config_write(2, 5, 50);
    wait_until_done("watermark setup");

    // Equal low tag bits on two cores, core 0 held
    send(make_request(8'h09, 1, 0, 300, 120, 40, 8));
    send(make_request(8'h49, 1, 0, 300, 10, 40, 8));
    done = windows_done;
    wait_windows(done + 1, "released core");
    step(300);
    expect_held(0, 1, "shared tag");
    config_write(1, 5, 200);
    wait_until_done("shared tag release");

    // Core 0 fills its queue on a frame that core 1 keeps reading
    for (int i = 0; i < 5; i++) send_window(0, 2, 0, 64 * i, 60 + i, 64, 4);
    for (int i = 0; i < 12; i++) send_window(1, 2, i % 2, 64 * i + 7, i, 100, 8 - i % 2 * 4);
    done = windows_done;
    wait_windows(done + 12, "core 1 beside a held core 0");
    step(200);
    expect_held(0, 4, "full queue");
    if (core_queue[0].size() != 1) fail("core 0 queue took a fifth held request");
    if (mc_req_ready[0] !== 1'b0) fail("mc_req_ready[0] high with four requests held");
    config_write(2, 5, 16'hFFFF);
    wait_until_done("full queue release");

    // Slot reuse: watermark 0 first, bases after, request in the next cycle
    config_write(3, 5, 4320);
    for (int i = 0; i < 4; i++) send_window(2, 3, 0, 128 * i, 4000 + i, 128, 8);
    wait_until_done("old frame");
    config_write(3, 5, 0);
    config_write(3, 0, 32'h4000_0000);
    config_write(3, 1, 32'h0000_00A5);
    config_write(3, 4, 32'h0000_2000);
    after = config_words + 8;
    send(make_request(next_tag_of(2), 3, 0, 64, 0, 64, 8), 0, after);
    wait_reuse_request(2, after, "reuse, bases last");
    config_write(3, 5, 8);
    wait_until_done("reuse release");

    // Slot reuse: bases first, watermark 0 as the last word
    config_write(3, 0, 32'h5000_0000);
    config_write(3, 4, 32'h0000_3000);
    config_write(3, 5, 0);
    after = config_words + 6;
    send(make_request(next_tag_of(2), 3, 0, 0, 2, 200, 6), 0, after);
    wait_reuse_request(2, after, "reuse, watermark last");
    config_write(3, 5, 8);
    wait_until_done("reuse release, watermark last");

    // Decrease, with the boundaries of both planes
    config_write(4, 5, 200);
    config_write(4, 5, 20);
    wait_until_done("decrease");
    send(make_request(next_tag_of(0), 4, 0, 10, 30, 20, 10));
    send(make_request(next_tag_of(1), 4, 1, 10, 5, 20, 6));
    send(make_request(next_tag_of(2), 4, 1, 10, 6, 20, 4));
    send(make_request(next_tag_of(3), 4, 0, 10, 10, 20, 10));
    done = windows_done;
    wait_windows(done + 2, "decrease, windows at the boundary");
    step(300);
    expect_held(0, 1, "decrease, luma");
    expect_held(1, 1, "decrease, chroma");
    config_write(4, 5, 22);
    wait_windows(done + 3, "decrease, chroma release");
    step(200);
    expect_held(0, 1, "decrease, luma after chroma release");
    config_write(4, 5, 40);
    wait_until_done("decrease release");

    raise_then_lower();
    run_refused();
    full_queue_read_held();
    start_beside_long_window();
  endtask

  // ==========================================================================
  // Watermark raised and lowered again in the next packet
  // ==========================================================================

  // Window A is released by the first write and held again by the second,
  // and may never start on the raised value after the second data word.
  // Core 0 keeps three more windows held behind A, so its ready bit stays
  // low until A starts, and a first rise in cycle R dates that start to
  // R - 3. Windows B and C transfer after the second data word and must
  // wait in any case.
  task automatic raise_then_lower();
    int unsigned after;
    int unsigned start;
    int unsigned lowered;
    int unsigned rise;
    window_c     window_a;

    config_write(7, 5, 0);
    wait_until_done("raise and lower, set-up");
    send(make_request(next_tag_of(0), 7, 0, 130, 30, 50, 10));
    for (int i = 0; i < 3; i++) send(make_request(next_tag_of(0), 7, 0, 64 * i, 50, 64, 10));
    wait_held(0, 4, "raise and lower, window A");
    window_a = waiting[0][0];
    step(10);
    if (mc_req_ready[0] !== 1'b0) fail("raise and lower: mc_req_ready[0] high with four held");

    config_write(7, 5, 40);
    config_write(7, 5, 20);
    after = config_words + 4;
    send(make_request(next_tag_of(1), 7, 0, 700, 20, 64, 12), 0, after);
    rise = 0;
    start = cycle;
    while (cycle - start < 400) begin
      step();
      if (rise == 0 && mc_req_ready[0] === 1'b1) rise = cycle;
    end
    wait_reuse_request(1, after, "raise and lower, window B");
    lowered = waiting[1][0].transfer_cycle - 1;
    if (rise > lowered + RISE_DELAY) begin
      fail($sformatf("raise and lower: window A started after cycle %0d, ready rose in %0d",
                     lowered, rise));
    end
    if (window_a.shown_cycle != NEVER && rise == 0) begin
      fail($sformatf("raise and lower: window A showed its first read in cycle %0d, ready never rose",
                     window_a.shown_cycle));
    end

    send(make_request(next_tag_of(2), 7, 1, 900, 10, 30, 6));
    wait_held(2, 1, "raise and lower, window C");
    step(300);
    expect_held(2, 1, "raise and lower, window C");
    config_write(7, 5, 60);
    wait_until_done("raise and lower, release");
  endtask

  // The request goes in the cycle after the last word and must then wait
  task automatic wait_reuse_request(int core, int unsigned after, string what);
    int unsigned start;
    start = cycle;
    while (waiting[core].size() == 0) begin
      step();
      if (cycle - start > 2000) stop($sformatf("%s: request never sent", what));
    end
    if (waiting[core][0].transfer_cycle != config_last_cycle + 1 || config_words != after) begin
      fail($sformatf("%s: request sent in cycle %0d, last word in %0d", what,
                     waiting[core][0].transfer_cycle, config_last_cycle));
    end
    step(300);
    expect_held(core, 1, what);
  endtask

  // ==========================================================================
  // Protocol error: requests offered to cores whose ready is low
  // ==========================================================================

  task automatic run_refused();
    slot_groups = 3;
    for (int s = 0; s < 15; s++) config_write(s, 5, 16'hFFFF);
    config_write(15, 5, 0);
    wait_until_done("refused requests, set-up");

    // The protocol checker's arbiter rule is off from here to the release
    refused_phase = 1;
    for (int c = 0; c < 4; c++) refuse_on_core(c);
    refused_phase = 0;
    config_write(15, 5, 16'hFFFF);
    wait_until_done("refused requests, release");
    if (refused_offered < 16) begin
      fail($sformatf("watermark: %0d refused requests offered, expected 16", refused_offered));
    end
  endtask

  task automatic wait_held(int core, int count, string what);
    int unsigned start;
    start = cycle;
    while (held_windows(core) < count) begin
      step();
      if (cycle - start > 2000) stop($sformatf("%s: core %0d holds %0d requests, expected %0d",
                                               what, core, held_windows(core), count));
    end
  endtask

  task automatic wait_refused(string what);
    int unsigned start;
    start = cycle;
    while (refused_queue.size() > 0) begin
      step();
      if (cycle - start > 2000) stop($sformatf("%s: refused request never offered", what));
    end
  endtask

  // Three held requests leave the ready bit low at least in every other
  // cycle, and four leave it low throughout. The other cores carry traffic
  // meanwhile, and released windows of this core from earlier traffic may
  // still wait behind it, so only the core's held windows are counted.
  task automatic refuse_on_core(int core);
    for (int i = 0; i < 3; i++) send_window(core, 15, 0, 1024 * core + 64 * i, 10 + i, 64, 2);
    for (int i = 0; i < 6; i++) random_window((core + 1 + i % 3) % 4, 64);
    wait_held(core, 3, "refused, three held");
    for (int i = 0; i < 2; i++) begin
      refuse(make_request(64 * core + 48 + i, 14, 0, 512 + 64 * i, 0, 8, 1), cycle, cycle + 500);
    end
    wait_refused("refused, three held");
    step(20);

    send_window(core, 15, 0, 1024 * core + 192, 13, 64, 2);
    wait_held(core, 4, "refused, four held");
    step(10);
    if (mc_req_ready[core] !== 1'b0) fail($sformatf("mc_req_ready[%0d] high with four held", core));
    for (int i = 0; i < 2; i++) begin
      refuse(make_request(64 * core + 56 + i, 14, 0, 1024 + 64 * i, 0, 8, 1), cycle, cycle + 500);
    end
    wait_refused("refused, four held");
    step(20);
    expect_held(core, 4, "refused requests");
  endtask

  // ==========================================================================
  // Full queue whose head starts while the fabric holds its first read
  // ==========================================================================

  // Core 2 holds four windows on slot 6, and four more released ones wait
  // in the bench. With fab_req_ready low the watermark write lets the head
  // start, the ready bit rises and further requests transfer until the
  // front end is full. A request offered while the bit is low is refused,
  // and every window returns once the fabric takes reads again.
  task automatic full_queue_read_held();
    int unsigned start;
    int unsigned rises;
    int unsigned offered;
    int          most;

    config_write(6, 5, 0);
    wait_until_done("read held, set-up");
    for (int i = 0; i < 4; i++) send_window(2, 6, 0, 64 * i + 5, 100 + i, 64, 3);
    wait_held(2, 4, "read held, full queue");
    step(10);
    if (mc_req_ready[2] !== 1'b0) fail("read held: mc_req_ready[2] high with four held");

    fabric_ready_pct = 0;
    for (int i = 0; i < 4; i++) send_window(2, 6, 1, 64 * i + 300, 20 + i, 40, 2);
    rises = full_rises;
    config_write(6, 5, 16'hFFFF);
    start = cycle;
    while (fab_req_valid !== 1'b1) begin
      step();
      if (cycle - start > 2000) stop("read held: first read never presented");
    end
    step(200);
    most = waiting[2].size();
    if (full_rises == rises) fail("read held: mc_req_ready[2] did not rise from the full queue");
    if (most <= QUEUE_ENTRIES) fail("read held: no request of core 2 taken after its head started");

    offered = refused_offered;
    refused_phase = 1;
    refuse(make_request(64 * 2 + 40, 6, 0, 2048, 0, 8, 1), cycle, cycle + 200);
    wait_refused("read held");
    step(10);
    refused_phase = 0;
    if (refused_offered != offered + 1) fail("read held: no request offered with mc_req_ready[2] low");
    if (core_queue[2].size() != 8 - most) begin
      fail($sformatf("read held: %0d of core 2's requests left in the bench, expected %0d",
                     core_queue[2].size(), 8 - most));
    end
    $display("watermark: first read held, core 2 took %0d requests, %0d left with ready low",
             most, core_queue[2].size());

    fabric_ready_pct = 100;
    wait_until_done("read held, release");
  endtask

  // ==========================================================================
  // Start beside another core's long window
  // ==========================================================================

  // Core 3's held windows are released while a long window of core 1 issues
  // its reads. Core 3's head starts at once and its first read waits for
  // the reads of core 1, while more of core 3's requests transfer.
  task automatic start_beside_long_window();
    int unsigned start;
    int unsigned beside;
    int          most;

    config_write(11, 5, 0);
    wait_until_done("beside a long window, set-up");
    for (int i = 0; i < 4; i++) send_window(3, 11, i % 2, 64 * i + 17, 40 + i, 50, 2);
    wait_held(3, 4, "beside a long window, full queue");

    fabric_ready_pct = 40;
    send_window(1, 5, 0, 64 * 20 + 30, 900, 256, 48);
    start = cycle;
    while (!(issuing != null && issuing.core == 1 && issuing_index > 0)) begin
      step();
      if (cycle - start > 2000) stop("beside a long window: core 1's window never issued");
    end
    for (int i = 0; i < 3; i++) send_window(3, 11, 0, 64 * i + 700, 10 + i, 64, 1);
    beside = full_rises_beside;
    config_write(11, 5, 16'hFFFF);
    most = 0;
    while (issuing != null && issuing.core == 1) begin
      step();
      if (waiting[3].size() > most) most = waiting[3].size();
    end
    if (full_rises_beside == beside) begin
      fail("beside a long window: mc_req_ready[3] did not rise from a full queue while core 1's window issued");
    end
    $display("watermark: beside a long window, core 3 had %0d requests without a first read",
             most);

    fabric_ready_pct = 100;
    wait_until_done("beside a long window");
  endtask

  // ==========================================================================
  // config: packets in mid-traffic, malformed words, read back-pressure
  // ==========================================================================

  task automatic run_config();
    int unsigned done;

    fabric_latency_min = 2;
    fabric_latency_max = 60;
    response_ready_pct = 80;
    config_ready_pct   = 50;
    config_gap_pct     = 20;
    slot_groups        = 2;
    for (int s = 0; s < 8; s++) setup_slot(s, 16'hFFFF);
    for (int i = 0; i < 40; i++) random_window(i % 4, 96);

    // Random packets on the slots that carry no traffic
    for (int i = 0; i < 80; i++) begin
      int slot;
      int index;
      if (random.chance(50)) begin
        slot  = random.range(8, 15);
        index = random.range(0, 5);
        config_write(slot, index, random.word());
      end else begin
        slot  = random.range(0, 15);
        index = random.range(0, 5);
        config_read(slot, index);
      end
    end

    // Read after write in one burst
    config_write(9, 4, 32'hFFFF_FFFF);
    config_read(9, 4);
    config_write(9, 0, 32'h1234_567F);
    config_read(9, 0);
    config_write(10, 5, 32'hABCD_1234);
    config_read(10, 5);

    // Malformed words, each followed by a status read
    config_word(32'h0123_4567);
    config_read(0, 9);
    config_word(32'h3000_0000);
    config_word(32'hF5A0_0000);
    config_read(3, 9);
    config_write(4, 6, 32'h2090_0000);
    config_read(0, 9);
    config_write(4, 9, 32'h1050_0000);
    config_write(4, 8, 32'h2080_0000);
    config_read(0, 9);
    config_read(0, 8);
    for (int index = 6; index < 16; index++) begin
      if (index != 8 && index != 9) config_read(random.range(0, 15), index);
    end
    config_read(7, 9);
    config_read(4, 5);
    wait_until_done("config");

    // Reads against a held response port
    config_ready_pct = 0;
    config_gap_pct   = 0;
    for (int i = 0; i < 24; i++) begin
      int slot;
      slot = random.range(0, 15);
      config_read(slot, random.range(0, 9));
    end
    for (int i = 0; i < 12; i++) random_window(i % 4, 64);
    step(600);
    if (config_queue.size() == 0) fail("config: reads all taken while cfg_out was held");
    config_ready_pct = 30;
    wait_until_done("config read back-pressure");

    // Watermark raise in mid-traffic releases held windows
    config_ready_pct = 100;
    config_write(5, 5, 10);
    wait_until_done("config watermark lowered");
    for (int i = 0; i < 4; i++) send_window(1, 5, 0, 64 * i, 20 + i, 64, 4);
    for (int i = 0; i < 8; i++) random_window(i % 4 == 1 ? 0 : i % 4, 64);
    step(300);
    config_write(5, 5, 100);
    config_read(5, 5);
    config_read(0, 9);
    wait_until_done("config watermark raise");

    // Writes that are counted as malformed never reach the frame table, so
    // a long run of them holds no window back
    config_write(5, 5, 16'hFFFF);
    wait_until_done("config watermark restored");
    done = windows_done;
    for (int i = 0; i < 8; i++) random_window(i % 4, 64);
    for (int i = 0; i < 1500; i++) begin
      int slot;
      int index;
      slot  = random.range(0, 15);
      index = random.range(6, 15);
      config_write(slot, index, random.word());
    end
    while (config_queue.size() > 0) step();
    if (windows_done < done + 8) begin
      fail($sformatf("config: %0d of 8 windows returned during 3,000 words of malformed writes",
                     windows_done - done));
    end
    wait_until_done("config malformed writes");

    // Every register of every slot
    for (int s = 0; s < 16; s++) begin
      for (int index = 0; index < 6; index++) config_read(s, index);
    end
    wait_until_done("config read-back");

    // MALFORMED past 4,096 and into saturation
    malformed_to(int'(malformed) + 1);
    malformed_to(4095);
    malformed_to(4096);
    malformed_to(4097);
    malformed_to(65534);
    malformed_to(65535);
    malformed_to(65538);
    $display("config: MALFORMED %0d", malformed);
  endtask

  // Malformed words up to a count, then a read of MALFORMED
  task automatic malformed_to(int target);
    for (int i = int'(malformed); i < target; i++) begin
      logic [3:0] opcode;
      opcode = 4'(random.range(3, 16));
      config_word({opcode, 28'(random.word())});
    end
    config_read(random.range(0, 15), 9);
    wait_until_done("config malformed count");
    if (int'(malformed) != (target > 65535 ? 65535 : target)) begin
      fail($sformatf("config: bench counted %0d malformed words, expected %0d", malformed, target));
    end
  endtask

  // ==========================================================================
  // backpressure: output held for thousands of cycles
  // ==========================================================================

  task automatic run_backpressure();
    fabric_latency_min = 2;
    fabric_latency_max = 80;
    setup_all(16'hFFFF);
    wait_until_done("backpressure setup");
    response_ready_pct = 0;
    for (int i = 0; i < 48; i++) random_window(i % 4, 128);
    step(4000);
    if (queued_requests() == 0) fail("backpressure: every request taken with the output held");
    response_ready_pct = 100;
    wait_until_done("backpressure drain");

    // Short stalls
    response_ready_pct = 40;
    for (int i = 0; i < 40; i++) random_window(i % 4, 128);
    wait_until_done("backpressure bursts");

    bank_sweep();
  endtask

  // ==========================================================================
  // Bank sweep: lanes of partition 0 finishing words for one bank together
  // ==========================================================================

  // A trial deals eleven segments to partition 0 while it is idle. The
  // second follows the first after a slide of 4 to 64 cycles, and the other
  // nine follow from cycle 68, four cycles apart, which keeps the lanes busy
  // into a second round. As the slide grows, the second segment's lane
  // finishes its words at every offset against the words that the other
  // lanes finish for the same bank, from an idle lane and from a busy one.
  // Four cycles is the least spacing at one partition, which gets every
  // fourth segment of the dispatch bus. Eleven segments a trial move the
  // sliding lane on by one, so each slide is run on all five lanes, and
  // 200 cycles leave every lane idle before the next trial.
  localparam int LANES          = 5;
  localparam int SLIDE_FIRST    = 4;
  localparam int SLIDE_LAST     = 64;
  localparam int TRIAL_SEGMENTS = 2 * LANES + 1;
  localparam int TRIAL_CYCLES   = 200;
  localparam int TRIALS         = LANES * (SLIDE_LAST - SLIDE_FIRST + 1);
  localparam int SWEEP_READS    = 64;

  // Reads are counted from the sweep's first. Those ahead of the first
  // tag of partition 0 are answered at once. The other three tags of each
  // group of four follow its partition 0 tag in the next three cycles, so
  // no staging read waits for a write to its bank. Reads past the last
  // trial are answered one a cycle.
  function automatic int unsigned sweep_due(int unsigned base, int ahead, int ordinal);
    int group;
    int trial;
    int position;
    int offset;
    if (ordinal < ahead) return base + ordinal;
    group    = (ordinal - ahead) / 4;
    trial    = group / TRIAL_SEGMENTS;
    position = group % TRIAL_SEGMENTS;
    if (trial >= TRIALS) begin
      offset = TRIALS * TRIAL_CYCLES + 4 * (group - TRIALS * TRIAL_SEGMENTS);
    end else if (position == 0) begin
      offset = trial * TRIAL_CYCLES;
    end else if (position == 1) begin
      offset = trial * TRIAL_CYCLES + SLIDE_FIRST + trial / LANES;
    end else begin
      offset = trial * TRIAL_CYCLES + SLIDE_LAST + 4 * (position - 1);
    end
    return base + 4 + offset + (ordinal - ahead) % 4;
  endfunction

  task automatic bank_sweep();
    int unsigned base;
    int unsigned reads_before;
    int          ahead;
    int          needed;
    int          sent;
    int          unanswered;
    int          ordinal;
    int          first_held;
    int          late;
    int          dealt;
    int          slot;
    int          plane;
    int          x0;
    int          y0;

    response_ready_pct = 100;
    fabric_in_order    = 1;
    fabric_hold        = 1;
    ahead        = (4 - next_tag % 4) % 4;
    needed       = ahead + 4 * TRIALS * TRIAL_SEGMENTS;
    reads_before = reads_total;
    base         = NEVER;
    sent         = 0;
    ordinal      = 0;
    late         = 0;
    dealt        = 0;
    forever begin

      // Whole segments, so that every word of every lane is checked. A
      // window is sent only while fewer than two windows' reads are
      // unanswered, because the fabric model scans its whole list of reads
      // in every cycle.
      unanswered = SWEEP_READS * sent - (int'(reads_total - reads_before) - fabric_pending.size());
      if (SWEEP_READS * sent < needed && unanswered < 2 * SWEEP_READS) begin
        slot  = core_slot(sent % 4);
        plane = random.range(0, 1);
        x0    = 64 * random.range(0, 124);
        y0    = random.range(0, 8000);
        send_window(sent % 4, slot, plane, x0, y0, 256, SWEEP_READS / 4);
        sent++;
      end

      // Turns of the reads issued since the last step
      if (base == NEVER && fabric_pending.size() >= SWEEP_READS) base = cycle + 1;
      if (base != NEVER) begin
        first_held = fabric_pending.size();
        while (first_held > 0 && fabric_pending[first_held - 1].due == NEVER) first_held--;
        for (int i = first_held; i < fabric_pending.size(); i++) begin
          fabric_pending[i].due = sweep_due(base, ahead, ordinal);
          if (fabric_pending[i].due <= cycle) late++;
          if (ordinal >= ahead && (ordinal - ahead) % 4 == 0 && ordinal < needed) dealt++;
          ordinal++;
        end
      end

      if (ordinal >= needed) begin
        if (all_done()) break;
      end
      step();
      if (cycle - last_progress > STALL_LIMIT) begin
        stop($sformatf("bank sweep: no transfer for %0d cycles, %0d windows pending",
                       STALL_LIMIT, pending_windows()));
      end
    end
    fabric_hold     = 0;
    fabric_in_order = 0;

    $display("backpressure: bank sweep, %0d segments of partition 0 in %0d trials, %0d reads late",
             dealt, TRIALS, late);
    if (dealt != TRIALS * TRIAL_SEGMENTS) begin
      fail($sformatf("bank sweep: %0d segments of partition 0 dealt, expected %0d", dealt,
                     TRIALS * TRIAL_SEGMENTS));
    end
    if (late != 0) fail($sformatf("bank sweep: %0d reads issued after their turn", late));
  endtask

  // ==========================================================================
  // wrap: the tag ring and every reconstruction bank wrap twice
  // ==========================================================================

  task automatic run_wrap();
    int segments;
    fabric_latency_min = 1;
    fabric_latency_max = 200;
    response_ready_pct = 90;
    setup_all(16'hFFFF);
    segments = 0;
    while (segments < 1250) begin
      int core;
      core = random.range(0, 3);
      random_window(core, 128);
      segments += window_segments(core_queue[core][$].request);
    end
    wait_until_done("wrap");
    $display("wrap: %0d reads, %0d ring wraps", reads_total, tag_wraps);
    if (reads_total < 1100 || tag_wraps < 2) fail("wrap: fewer than 1,100 reads");

    full_ring_oldest_last();
  endtask

  // ==========================================================================
  // Full ring answered newest first, oldest tag last
  // ==========================================================================

  // No segment can leave the staging buffer while the oldest tag is
  // outstanding, so no tag may be issued until it is answered. A tag freed
  // when its response arrives would reissue the oldest tag at once, and then
  // the answered tags behind it, whose staged data the new answers overwrite.
  task automatic full_ring_oldest_last();
    int unsigned start;
    int unsigned reads_before;
    int          oldest;
    int          rank;

    fabric_latency_min = 1;
    fabric_latency_max = 20;
    response_ready_pct = 100;
    fabric_hold = 1;
    for (int i = 0; i < 8; i++) begin
      large_window(i % 4);
    end
    start = cycle;
    while (outstanding_count() < TAGS) begin
      step();
      if (cycle - start > 3000) begin
        stop($sformatf("wrap: only %0d tags outstanding", outstanding_count()));
      end
    end

    // With every tag outstanding the next tag in order is the oldest
    oldest = next_tag;
    fabric_hold = 0;
    rank = 0;
    for (int i = fabric_pending.size() - 1; i >= 0; i--) begin
      if (fabric_pending[i].tag == oldest) begin
        fabric_pending[i].due = 32'hFFFF_FFFF;
      end else begin
        fabric_pending[i].due = cycle + 1 + rank;
        rank++;
      end
    end
    reads_before = reads_total;
    start = cycle;
    while (live_reads() > 1) begin
      step();
      if (cycle - start > 2000) stop("wrap: answers behind the oldest tag not delivered");
    end
    step(200);
    if (reads_total != reads_before) begin
      fail($sformatf("wrap: %0d reads issued while tag %0d held every staged segment",
                     reads_total - reads_before, oldest));
    end
    $display("wrap: ring full, %0d tags answered ahead of tag %0d", rank, oldest);

    foreach (fabric_pending[i]) fabric_pending[i].due = cycle;
    wait_until_done("wrap, full ring");
  endtask

  // ==========================================================================
  // reset: 512 tags outstanding, stale responses in the drain window
  // ==========================================================================

  task automatic run_reset();
    int unsigned start;
    int unsigned low;
    int          spread;
    int unsigned reads_before;

    fabric_latency_min = 2;
    fabric_latency_max = 40;
    setup_all(16'hFFFF);
    for (int i = 0; i < 24; i++) random_window(i % 4, 128);
    wait_until_done("reset, first traffic");

    // Every new read held, until the ring is full
    fabric_hold = 1;
    response_ready_pct = 50;
    for (int i = 0; i < 12; i++) begin
      large_window(i % 4);
    end
    start = cycle;
    while (outstanding_count() < TAGS) begin
      step();
      if (cycle - start > 3000) begin
        stop($sformatf("reset: only %0d tags outstanding, %0d windows issued, %0d queued",
                       outstanding_count(), issued.size(), pending_windows() - issued.size()));
      end
    end
    $display("reset: %0d tags outstanding in cycle %0d", outstanding_count(), cycle);

    // A full ring issues nothing more, though windows are still queued
    reads_before = reads_total;
    step(200);
    if (reads_total != reads_before || outstanding_count() != TAGS) begin
      fail($sformatf("reset: %0d reads issued with the tag ring full", reads_total - reads_before));
    end

    // Reset, with the fabric and configuration words offered from F+2 on.
    // F and F+1 are ordinary cycles, so what waits for L+12 is offered
    // from F+2, where every ready is low.
    step();
    rst_n   <= 1'b0;
    last_low = cycle;
    fabric_hold = 0;
    u_config.flush();
    config_word({4'd1, 4'd0, 4'd5, 20'(random.word())}, cycle + CUT_FROM);
    config_word(32'h0100, cycle + CUT_FROM);
    config_read(0, 5);

    // Stale answers spread over the drain window, the latest ones at the
    // last moment that the 4,096-cycle rule allows. One is answered in F or
    // F+1, and one offered in F+2 waits for L+12.
    low = cycle + 2;
    foreach (fabric_pending[i]) begin
      spread = int'(fabric_pending[i].issue_cycle + FABRIC_LIMIT - 40) - int'(low + 13);
      fabric_pending[i].due = low + 13 + random.below(spread > 1 ? spread : 1);
    end
    fabric_pending[0].due = cycle;
    fabric_pending[1].due = cycle + CUT_FROM;
    for (int i = fabric_pending.size() - 4; i < fabric_pending.size(); i++) begin
      if (i > 1) fabric_pending[i].due = fabric_pending[i].issue_cycle + FABRIC_LIMIT - 8;
    end

    // A request for each core while every ready is still low, core 3 in
    // cycle L+11
    refused_phase = 1;
    for (int c = 0; c < 4; c++) begin
      refuse(make_request(64 * c + 60, 0, 0, 64 * c, 1, 16, 1), low + 8 + c, low + 8 + c);
    end

    step();
    last_low = cycle;
    step();
    last_low = cycle;
    for (int c = 0; c < 4; c++) core_queue[c].delete();
    step();
    rst_n <= 1'b1;

    fabric_latency_min = 1;
    fabric_latency_max = 60;
    response_ready_pct = 100;
    fabric_ready_pct   = 100;
    config_ready_pct   = 100;

    // Every input port is used in cycle L+12
    send(make_request(next_tag_of(0), 0, 0, 5, 3, 70, 2), low + RESET_CYCLES + 1);
    step(RESET_CYCLES + 2);
    if (first_request_cycle != low + RESET_CYCLES + 1) fail("reset: no request in cycle L+12");
    if (first_config_cycle != low + RESET_CYCLES + 1) fail("reset: no word in cycle L+12");
    if (first_response_cycle != low + RESET_CYCLES + 1) fail("reset: no response in cycle L+12");
    refused_phase = 0;
    if (refused_offered != 4) fail("reset: refused requests not offered in cycles L+8 to L+11");

    // Traffic after the reset, queued in the drain window
    setup_all(16'hFFFF);
    for (int i = 0; i < 40; i++) random_window(i % 4, 96);
    wait_until_done("reset");
    step(20);
    config_read(0, 8);
    wait_until_done("reset status");
    $display("reset: last stale response in cycle L+%0d", last_stale_cycle - low);
    if (dropped != 0) fail("reset: a stale response came after the drain window");

    reset_with_transfers(1);
    reset_with_transfers(6);
  endtask

  // ==========================================================================
  // Transfers in the first two cycles of a reset (Gwalior-RFD Interface Specification, section 6)
  // ==========================================================================

  // Waits, in steps, for a condition on the ports
  task automatic wait_ports(string what, ref logic signal);
    int unsigned start;
    start = cycle;
    while (signal !== 1'b1) begin
      step();
      if (cycle - start > 3000) stop($sformatf("%s: not reached in 3,000 cycles", what));
    end
  endtask

  // Every output of the block offered and left waiting by the bench, and
  // every ready of the block high: a beat of window A (core 0), the first
  // read of window B (core 1), and the response to a configuration read.
  // Two reads of window A's second row are owed by the fabric. Returns in
  // the negedge of a cycle in which all of that holds.
  task automatic prime_ports(string what, bit write_header, output int held_tag [2]);
    int unsigned start;
    int          reads;
    int          x0;
    int          y0;

    setup_all(16'hFFFF);
    wait_until_done({what, ", set-up"});
    fabric_latency_min = 1;
    fabric_latency_max = 20;
    fabric_ready_pct   = 100;
    response_ready_pct = 0;
    config_ready_pct   = 0;

    // Window A, two rows of four segments, its second row held
    fabric_hold = 1;
    reads = outstanding_count();
    x0 = 64 * random.range(0, 100);
    y0 = random.range(0, 4000);
    send(make_request(next_tag_of(0), 0, 0, x0, y0, 256, 2));
    start = cycle;
    while (outstanding_count() < reads + 8) begin
      step();
      if (cycle - start > 3000) stop($sformatf("%s: window A not issued", what));
    end
    if (fabric_pending.size() != 8) begin
      stop($sformatf("%s: %0d reads owed, expected window A's 8", what, fabric_pending.size()));
    end
    for (int i = 0; i < 4; i++) fabric_pending[i].due = cycle + 1;
    held_tag[0] = fabric_pending[4].tag;
    held_tag[1] = fabric_pending[5].tag;
    wait_ports({what, ", beat waiting"}, mc_rsp_valid);

    // Window B, two reads, its first one waiting
    fabric_ready_pct = 0;
    step(2);
    x0 = 64 * random.range(0, 100);
    y0 = random.range(0, 2000);
    send(make_request(next_tag_of(1), 1, 1, x0, y0, 128, 1));
    wait_ports({what, ", read waiting"}, fab_req_valid);

    // A configuration response waiting, and a write header taken
    config_read(random.range(0, 15), 4);
    wait_ports({what, ", response waiting"}, cfg_out_valid);
    if (write_header) config_word({4'd1, 4'd1, 4'd0, 20'(random.word())});

    start = cycle;
    while (!(config_queue.size() == 0 && mc_req_ready[2] === 1'b1 && mc_req_ready[3] === 1'b1
             && cfg_in_ready === 1'b1 && fab_rsp_ready === 1'b1 && mc_rsp_valid === 1'b1
             && fab_req_valid === 1'b1 && cfg_out_valid === 1'b1)) begin
      step();
      if (cycle - start > 200) begin
        stop($sformatf("%s: readies not high with the outputs waiting (mc_req_ready %b cfg_in_ready %b fab_rsp_ready %b)",
                       what, mc_req_ready, cfg_in_ready, fab_rsp_ready));
      end
    end
  endtask

  // The monitor's record of the transfers in a cycle
  function automatic void expect_transfers(int unsigned at, bit ports [PORTS], string what);
    for (int p = 0; p < PORTS; p++) begin
      if (ports[p] && last_transfer[p] != at) begin
        fail($sformatf("%s: no %s transfer in cycle %0d (last in %0d)", what, port_names[p],
                       at, last_transfer[p]));
      end
    end
  endfunction

  function automatic string transfers_in(int unsigned at);
    string names;
    names = "";
    for (int p = 0; p < PORTS; p++) begin
      if (last_transfer[p] == at) names = {names, " ", port_names[p]};
    end
    return names;
  endfunction

  // A reset of the given length with the ports busy, the readies of the
  // block high before it. With a one-cycle reset (F = L) every port
  // transfers in F: the bench takes the waiting beat, read and response,
  // and offers a request, a fabric response and the data word of a write.
  // The inputs transfer again in F+1, with a read header. With a longer
  // reset the outputs are left waiting through F and taken in F+1, and the
  // inputs transfer in F (a read header) and in F+1 (a write header).
  //
  // Outcomes (section 6): the requests return no beat, the beats are
  // delivered and no further beat follows, the reads are answered in the
  // drain window and dropped without being counted, the fabric responses
  // are dropped, the write is lost and the first word after the reset is a
  // header, the read gets no response and the waiting response is
  // delivered. The longer reset also has its read of F+1 answered in cycle
  // F+1+4,096, the latest that the fabric may, and responses for a tag that
  // is not outstanding in L+4,107 (not counted) and L+4,108 (counted).
  task automatic reset_with_transfers(int length);
    string       what;
    int          held_tag [2];
    int unsigned first;
    int unsigned last;
    int unsigned late;
    bit          all_ports [PORTS];
    bit          inputs [PORTS];
    int          late_index;

    what = $sformatf("reset of %0d cycles with transfers in F and F+1", length);
    all_ports = '{default: 1};
    inputs    = '{PORT_MC_REQ: 1, PORT_FAB_RSP: 1, PORT_CFG_IN: 1, default: 0};
    prime_ports(what, length == 1, held_tag);

    // In cycle F-1, for F and F+1
    first = cycle + 1;
    last  = first + length - 1;
    send(make_request(next_tag_of(2), 2, 0, 64, 7, 40, 3), first);
    send(make_request(next_tag_of(3), 3, 1, 128, 9, 30, 2), first + 1);
    if (length == 1) begin
      config_word(32'h1234_5660, first);
      config_word({4'd2, 4'd1, 4'd0, 20'(random.word())}, first + 1);
    end else begin
      config_word({4'd2, 4'd2, 4'd4, 20'(random.word())}, first);
      config_word({4'd1, 4'd3, 4'd0, 20'(random.word())}, first + 1);
    end
    foreach (fabric_pending[i]) begin
      if (fabric_pending[i].tag == held_tag[0]) begin
        fabric_pending[i].due   = first;
        fabric_pending[i].exact = 1;
      end
      if (fabric_pending[i].tag == held_tag[1]) begin
        fabric_pending[i].due   = first + 1;
        fabric_pending[i].exact = 1;
      end
    end

    // The bench takes the outputs from F (one-cycle reset) or F+1. A
    // setting made now reaches the drivers in the next cycle.
    if (length == 1) begin
      response_ready_pct = 100;
      fabric_ready_pct   = 100;
      config_ready_pct   = 100;
    end

    step();
    if (cycle != first) stop($sformatf("%s: F in cycle %0d, planned %0d", what, cycle, first));
    rst_n   <= 1'b0;
    last_low = cycle;
    response_ready_pct = 100;
    fabric_ready_pct   = 100;
    config_ready_pct   = 100;

    step();
    if (length > 1) begin
      rst_n   <= 1'b0;
      last_low = cycle;
    end else begin
      rst_n <= 1'b1;
    end
    expect_transfers(first, length == 1 ? all_ports : inputs, {what, ", F"});
    $display("reset: %0d-cycle reset, transfers in F:%s", length, transfers_in(first));

    step();
    if (length > 2) begin
      rst_n   <= 1'b0;
      last_low = cycle;
    end else begin
      rst_n <= 1'b1;
    end
    expect_transfers(first + 1, length == 1 ? inputs : all_ports, {what, ", F+1"});
    $display("reset: %0d-cycle reset, transfers in F+1:%s", length, transfers_in(first + 1));

    // The reads owed: the first one issued in F or F+1 answered at L+12, or,
    // after the longer reset, the one issued in F+1 answered 4,096 cycles
    // later; the others spread over the drain window
    fabric_hold = 0;
    late_index  = -1;
    foreach (fabric_pending[i]) begin
      if (fabric_pending[i].kind == READ_INJECTED) continue;
      if (fabric_pending[i].issue_cycle == first + 1 && length > 1) begin
        fabric_pending[i].due   = fabric_pending[i].issue_cycle + FABRIC_LIMIT;
        fabric_pending[i].exact = 1;
        late_index = i;
      end else if (fabric_pending[i].issue_cycle == first && length == 1 && late_index < 0) begin
        fabric_pending[i].due   = last + RESET_CYCLES + 1;
        fabric_pending[i].exact = 1;
        late_index = i;
      end else begin
        fabric_pending[i].due = last + RESET_CYCLES + 2 + random.below(2000);
      end
    end
    if (late_index < 0) stop($sformatf("%s: no read issued in cycle F%s", what,
                                       length > 1 ? "+1" : ""));
    late = fabric_pending[late_index].due;
    if (length > 1) begin
      fabric_pending.push_back('{tag: 5, address: '0, issue_cycle: cycle,
                                 due: last + RESET_CYCLES + DRAIN_CYCLES, kind: READ_INJECTED,
                                 exact: 1});
      fabric_pending.push_back('{tag: 300, address: '0, issue_cycle: cycle,
                                 due: last + RESET_CYCLES + DRAIN_CYCLES + 1,
                                 kind: READ_INJECTED, exact: 1});
    end

    while (cycle < last + 1) begin
      step();
      if (cycle <= last) begin
        rst_n   <= 1'b0;
        last_low = cycle;
      end else begin
        rst_n <= 1'b1;
      end
    end
    if (last_low != last) stop($sformatf("%s: L in cycle %0d, planned %0d", what, last_low, last));
    for (int c = 0; c < 4; c++) core_queue[c].delete();
    u_config.flush();

    // The write is lost, and the first word after the reset is a header
    if (length == 1) config_read(1, 0);
    else config_read(3, 0);
    config_read(2, 4);
    wait_until_done({what, ", read back"});
    while (cycle <= late) step();
    if (last_transfer[PORT_FAB_RSP] < late) begin
      fail($sformatf("%s: the read owed to cycle %0d not answered", what, late));
    end

    // DROPPED counts the response of L+4,108 alone
    while (cycle < last + RESET_CYCLES + DRAIN_CYCLES + 20) step();
    config_read(7, 8);
    wait_until_done({what, ", DROPPED"});
    if (dropped != (length > 1 ? 16'd1 : 16'd0)) begin
      fail($sformatf("%s: the bench counted %0d dropped responses", what, dropped));
    end
    $display("reset: %0d-cycle reset, read of F%s answered in L+%0d, DROPPED %0d", length,
             length > 1 ? "+1" : "", late - last, dropped);

    // Traffic after the reset: no beat of a window taken before it
    setup_all(16'hFFFF);
    for (int i = 0; i < 12; i++) random_window(i % 4, 64);
    wait_until_done({what, ", traffic after"});
  endtask

  // ==========================================================================
  // reset_short: one-cycle reset, and a reset with the output held
  // ==========================================================================

  task automatic run_reset_short();
    int unsigned start;
    int unsigned reads_before;

    fabric_latency_min = 5;
    fabric_latency_max = 200;
    response_ready_pct = 80;
    setup_all(16'hFFFF);
    for (int i = 0; i < 60; i++) random_window(i % 4, 128);
    start = cycle;
    while (reads_total < 400) begin
      step();
      if (cycle - start > 20000) stop("reset_short: traffic did not start");
    end
    reset_block(1);
    setup_all(16'hFFFF);
    for (int i = 0; i < 40; i++) random_window(i % 4, 96);
    wait_until_done("after the one-cycle reset");

    // Output held through the reset
    response_ready_pct = 0;
    for (int i = 0; i < 40; i++) random_window(i % 4, 96);
    step(1500);
    reset_block(3);
    for (int c = 0; c < 4; c++) core_queue[c].delete();
    step(40);
    response_ready_pct = 100;
    setup_all(16'hFFFF);
    for (int i = 0; i < 60; i++) random_window(i % 4, 128);
    wait_until_done("after the reset with the output held");

    // Resets close together act as their union: a second reset begins in
    // F+6 of a one-cycle reset, inside its cut, and a third in L+12 of the
    // second, the first cycle that no reset covers, all in mid-traffic
    response_ready_pct = 80;
    setup_all(16'hFFFF);
    for (int i = 0; i < 40; i++) random_window(i % 4, 128);
    start = cycle;
    reads_before = reads_total;
    while (reads_total < reads_before + 150 || outstanding_count() == 0) begin
      step();
      if (cycle - start > 20000) stop("reset_short: traffic did not start before the close resets");
    end
    reset_block(1);
    step(4);
    reset_block(2);
    step(RESET_CYCLES - 1);
    send(make_request(next_tag_of(1), 1, 0, 64, 5, 20, 1), cycle + 1);
    config_word({4'd2, 4'd1, 4'd5, 20'(random.word())}, cycle + 1);
    reset_block(1);
    for (int p = 0; p < PORTS; p++) begin
      if ((p == PORT_MC_REQ || p == PORT_CFG_IN) && last_transfer[p] != last_low) begin
        fail($sformatf("reset_short: no %s transfer in F of a reset in L+12 of the last",
                       port_names[p]));
      end
    end
    $display("reset_short: close resets in cycles %0d-%0d, %0d-%0d and %0d-%0d, transfers in the third's F:%s",
             low_first[$-2], low_last[$-2], low_first[$-1], low_last[$-1], low_first[$], low_last[$],
             transfers_in(low_first[$]));
    setup_all(16'hFFFF);
    for (int i = 0; i < 40; i++) random_window(i % 4, 96);
    wait_until_done("after the close resets");
  endtask

  // ==========================================================================
  // stale: responses for tags that are not outstanding
  // ==========================================================================

  task automatic run_stale();
    fabric_latency_min = 2;
    fabric_latency_max = 100;
    response_ready_pct = 90;
    setup_all(16'hFFFF);
    config_read(0, 8);
    wait_until_done("stale setup");
    stale_requests = 64;
    for (int i = 0; i < 80; i++) random_window(i % 4, 96);
    wait_until_done("stale");
    step(40);
    config_read(0, 8);
    config_read(0, 9);
    wait_until_done("stale status");
    $display("stale: %0d injected, DROPPED %0d", stale_sent, dropped);
    if (int'(dropped) != stale_sent || stale_sent < 64) begin
      fail($sformatf("stale: %0d injected, %0d counted", stale_sent, dropped));
    end

    // DROPPED after an odd count, past 4,096 and into saturation, one stale
    // response a cycle
    stale_flood = 1;
    dropped_to(int'(dropped) + 1);
    dropped_to(4095);
    dropped_to(4096);
    dropped_to(4097);
    dropped_to(65534);
    dropped_to(65535);
    dropped_to(65538);
    stale_flood = 0;
    $display("stale: DROPPED %0d after %0d stale responses", dropped, stale_sent);
  endtask

  // Stale responses up to a count, then a read of DROPPED
  task automatic dropped_to(int target);
    int unsigned sent;
    int          start_count;
    sent        = stale_sent;
    start_count = int'(dropped);
    stale_requests = target - start_count;
    wait_until_done("stale flood");
    step(20);
    config_read(random.range(0, 15), 8);
    wait_until_done("stale count");
    if (int'(stale_sent - sent) != target - start_count
        || int'(dropped) != (target > 65535 ? 65535 : target)) begin
      fail($sformatf("stale: %0d injected, bench counted %0d, expected %0d",
                     stale_sent - sent, dropped, target));
    end
  endtask

  // ==========================================================================
  // golden: the bench model against the Python model, then directed windows
  // ==========================================================================

  logic [255:0] golden_segments [0:255];
  logic [639:0] golden_samples [0:255];
  logic [639:0] golden_rows [0:127];
  logic [255:0] golden_encoded [0:127];
  logic [255:0] golden_windows [0:1023];
  logic [127:0] golden_requests [$];

  task automatic run_golden();
    int count;
    int line;
    int checked;
    logic [255:0] header;
    logic [255:0] row [$];
    logic [255:0] expected;
    window_c      w;

    for (int i = 0; i < 256; i++) golden_segments[i] = '0;
    for (int i = 0; i < 1024; i++) golden_windows[i] = '0;
    for (int i = 0; i < 128; i++) golden_rows[i] = '0;
    $readmemh("tests/cases/segments.hex", golden_segments);
    $readmemh("tests/cases/samples.hex", golden_samples);
    $readmemh("tests/cases/rows.hex", golden_rows);
    $readmemh("tests/cases/encoded.hex", golden_encoded);
    $readmemh("tests/cases/windows.hex", golden_windows);

    // Decode and encode
    count = int'(golden_segments[0]);
    if (count == 0 || count > 255) stop("golden: segments.hex missing or empty");
    for (int i = 1; i <= count; i++) begin
      if (decode_segment(golden_segments[i]) !== golden_samples[i]) begin
        fail($sformatf("golden: segment %0d decodes differently", i - 1));
      end
    end
    checked = count;
    count = int'(golden_rows[0]);
    if (count == 0 || count > 127) stop("golden: rows.hex missing or empty");
    for (int i = 1; i <= count; i++) begin
      if (encode_row(golden_rows[i]) !== golden_encoded[i]) begin
        fail($sformatf("golden: row %0d encodes differently", i - 1));
      end
    end
    checked += count;

    // Addresses and beats of each window
    count = int'(golden_windows[0]);
    if (count == 0) stop("golden: windows.hex missing or empty");
    line = 1;
    for (int n = 0; n < count; n++) begin
      int reads;
      int beats;
      header = golden_windows[line++];
      reads = int'(header[143:128]);
      beats = int'(header[159:144]);
      w = new(header[63:0]);
      w.attach(header[103:64], header[127:104]);
      if (w.addresses.size() != reads) fail($sformatf("golden: window %0d read count", n));
      for (int k = 0; k < reads; k++) begin
        if (w.addresses[k] !== golden_windows[line][39:0]) begin
          fail($sformatf("golden: window %0d read %0d address", n, k));
        end
        data_override[golden_windows[line][39:0]] = golden_windows[line + 1];
        line += 2;
      end
      if (beats != w.height * w.beats_per_row) fail($sformatf("golden: window %0d beats", n));
      for (int r = 0; r < w.height; r++) begin
        row.delete();
        for (int s = 0; s < w.columns; s++) begin
          row.push_back(data_override[w.addresses[r * w.columns + s]]);
        end
        for (int j = 0; j < w.beats_per_row; j++) begin
          expected = assemble_beat(w.x0, w.width, row, j);
          if (expected !== golden_windows[line++]) begin
            fail($sformatf("golden: window %0d row %0d beat %0d", n, r, j));
          end
          checked++;
        end
      end
      golden_requests.push_back(header[127:0]);
    end
    $display("golden: %0d values checked against the Python model", checked);
    if (errors != 0) stop("golden: bench model differs from the Python model");

    // The golden windows through the block, one at a time
    fabric_latency_min = 1;
    fabric_latency_max = 30;
    foreach (golden_requests[n]) begin
      int slot;
      slot = int'(golden_requests[n][11:8]);
      config_write(slot, 0, {golden_requests[n][95:69], 5'h0});
      config_write(slot, 1, {24'h0, golden_requests[n][103:96]});
      config_write(slot, 2, {golden_requests[n][95:69], 5'h0});
      config_write(slot, 3, {24'h0, golden_requests[n][103:96]});
      config_write(slot, 4, {8'h0, golden_requests[n][127:104]});
      config_write(slot, 5, 32'hFFFF);
      send(golden_requests[n][63:0]);
      wait_until_done("golden window");
    end

    // Directed windows on hashed data
    setup_all(16'hFFFF);
    send_window(0, 0, 0, 0, 0, 1, 1);
    send_window(1, 1, 1, 8191, 8191, 256, 2);
    send_window(2, 2, 0, 63, 100, 256, 3);
    send_window(3, 3, 0, 64, 7, 25, 4);
    send_window(0, 4, 1, 50, 8000, 26, 5);
    send_window(1, 5, 0, 4000, 12, 64, 1);
    wait_until_done("golden directed");

    // Rows that wrap past the top of the 40-bit address space, sent in the
    // cycle after the last base word
    config_write(6, 0, 32'hFFFF_F000);
    config_write(6, 1, 32'h0000_00FF);
    config_write(6, 4, 32'h00FF_FFE0);
    send(make_request(next_tag_of(2), 6, 0, 100, 3, 200, 4), 0,
         config_words + config_queue.size());
    wait_until_done("golden address wrap");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    clear_scoreboard();
    last_low = 0;
    step(1);
    reset_block(4);
    $display("test %s, seed %0d, period %.4f ns", test, seed, period_ns);

    case (test)
      "workload":     run_workload();
      "latency":      run_latency();
      "random":       run_random();
      "watermark":    run_watermark();
      "config":       run_config();
      "backpressure": run_backpressure();
      "wrap":         run_wrap();
      "reset":        run_reset();
      "reset_short":  run_reset_short();
      "stale":        run_stale();
      "golden":       run_golden();
      default:        stop($sformatf("unknown test %s", test));
    endcase

    // Nothing lost and nothing left
    step(50);
    if (!all_done()) fail("work left at the end of the run");
    if (outstanding_count() != 0) fail($sformatf("%0d reads never answered", outstanding_count()));
    if (mc_rsp_valid !== 1'b0) fail("a beat is offered after the last window");
    if (cfg_out_valid !== 1'b0) fail("a configuration response is offered after the last read");
    $display("%s: %0d windows, %0d beats, %0d reads in %0d cycles", test, windows_done,
             beats_total, reads_total, cycle);
    $display("%s: mc_req_ready known low in %0d cycles and high in %0d, %0d rises from a full queue",
             test, ready_forced_low, ready_forced_high, full_rises);
    if (errors != 0) begin
      $display("BENCH FAIL %s", first_error);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
