ECO 1.1, bench: reset ports cut from F+2, transfers in F and F+1 checked

Release 1.1 cuts the ready and valid outputs by registers from cycle F+2 of
a reset instead of from F, so F and F+1 are ordinary cycles at every port
(Gwalior-RFD Interface Specification, section 6). The bench now models the reset from rst_n alone, as
gate-level runs need: ports cut from F+2 to L+11, the top's reset F+3 to
L+11, each partition's F+5 to L+13, the drain window L+12 to L+4107, and
resets close together act as their union. The protocol checker applies
these windows in every run, with the hold rule kept in F and F+1 and
lifted from F+2; the scoreboard takes the transfers of F and F+1 as
ordinary ones and clears its state from F+2. The reset run adds a
one-cycle and a six-cycle reset with every port transferring in F or F+1,
their outcomes as the section's table gives them, a read answered 4,096
cycles after F+1, and stale responses in L+4107 and L+4108 read back
through DROPPED; reset_short adds resets close together. The bench's own
thread sets up F and F+1 from its usual point in the cycle, a quarter
period after the falling edge, and draws its random values one to a
statement, so both simulators give the same stimulus. No run is added,
and the bench has no reference into the block, no DPI and no file write.

diff -ruN a/tb/rfd_tb.sv b/tb/rfd_tb.sv
--- a/tb/rfd_tb.sv
+++ b/tb/rfd_tb.sv
@@ -197,6 +197,11 @@
     scan_in = 20'(mix64(64'(cycle) ^ 64'h5CA9));
   end
 
+  // rst_n as the block samples it, for the bench's model of the reset
+  always @(posedge clk) begin
+    note_rst_n(rst_n, cycle);
+  end
+
   initial begin
     wait (cycle >= limit);
     $display("BENCH FAIL watchdog: %0d cycles", limit);
@@ -232,7 +237,6 @@
     for (int unsigned i = 0; i < length; i++) begin
       rst_n   <= 1'b0;
       last_low = cycle;
-      if (i == 0) u_fabric.mark_reset();
       step();
     end
     rst_n <= 1'b1;
@@ -1228,27 +1232,30 @@
       fail($sformatf("reset: %0d reads issued with the tag ring full", reads_total - reads_before));
     end
 
-    // Reset, with the fabric and configuration words offered throughout
+    // Reset, with the fabric and configuration words offered from F+2 on.
+    // F and F+1 are ordinary cycles, so what waits for L+12 is offered
+    // from F+2, where every ready is low.
     step();
     rst_n   <= 1'b0;
     last_low = cycle;
-    u_fabric.mark_reset();
     fabric_hold = 0;
-    for (int c = 0; c < 4; c++) core_queue[c].delete();
     u_config.flush();
-    config_write(0, 5, 16'h0100);
+    config_word({4'd1, 4'd0, 4'd5, 20'(random.word())}, cycle + CUT_FROM);
+    config_word(32'h0100, cycle + CUT_FROM);
     config_read(0, 5);
 
     // Stale answers spread over the drain window, the latest ones at the
-    // last moment that the 4,096-cycle rule allows
+    // last moment that the 4,096-cycle rule allows. One is answered in F or
+    // F+1, and one offered in F+2 waits for L+12.
     low = cycle + 2;
     foreach (fabric_pending[i]) begin
       spread = int'(fabric_pending[i].issue_cycle + FABRIC_LIMIT - 40) - int'(low + 13);
       fabric_pending[i].due = low + 13 + random.below(spread > 1 ? spread : 1);
     end
     fabric_pending[0].due = cycle;
+    fabric_pending[1].due = cycle + CUT_FROM;
     for (int i = fabric_pending.size() - 4; i < fabric_pending.size(); i++) begin
-      if (i > 0) fabric_pending[i].due = fabric_pending[i].issue_cycle + FABRIC_LIMIT - 8;
+      if (i > 1) fabric_pending[i].due = fabric_pending[i].issue_cycle + FABRIC_LIMIT - 8;
     end
 
     // A request for each core while every ready is still low, core 3 in
@@ -1262,6 +1269,7 @@
     last_low = cycle;
     step();
     last_low = cycle;
+    for (int c = 0; c < 4; c++) core_queue[c].delete();
     step();
     rst_n <= 1'b1;
 
@@ -1289,6 +1297,265 @@
     wait_until_done("reset status");
     $display("reset: last stale response in cycle L+%0d", last_stale_cycle - low);
     if (dropped != 0) fail("reset: a stale response came after the drain window");
+
+    reset_with_transfers(1);
+    reset_with_transfers(6);
+  endtask
+
+  // ==========================================================================
+  // Transfers in the first two cycles of a reset (Gwalior-RFD Interface Specification, section 6)
+  // ==========================================================================
+
+  // Waits, in steps, for a condition on the ports
+  task automatic wait_ports(string what, ref logic signal);
+    int unsigned start;
+    start = cycle;
+    while (signal !== 1'b1) begin
+      step();
+      if (cycle - start > 3000) stop($sformatf("%s: not reached in 3,000 cycles", what));
+    end
+  endtask
+
+  // Every output of the block offered and left waiting by the bench, and
+  // every ready of the block high: a beat of window A (core 0), the first
+  // read of window B (core 1), and the response to a configuration read.
+  // Two reads of window A's second row are owed by the fabric. Returns in
+  // the negedge of a cycle in which all of that holds.
+  task automatic prime_ports(string what, bit write_header, output int held_tag [2]);
+    int unsigned start;
+    int          reads;
+    int          x0;
+    int          y0;
+
+    setup_all(16'hFFFF);
+    wait_until_done({what, ", set-up"});
+    fabric_latency_min = 1;
+    fabric_latency_max = 20;
+    fabric_ready_pct   = 100;
+    response_ready_pct = 0;
+    config_ready_pct   = 0;
+
+    // Window A, two rows of four segments, its second row held
+    fabric_hold = 1;
+    reads = outstanding_count();
+    x0 = 64 * random.range(0, 100);
+    y0 = random.range(0, 4000);
+    send(make_request(next_tag_of(0), 0, 0, x0, y0, 256, 2));
+    start = cycle;
+    while (outstanding_count() < reads + 8) begin
+      step();
+      if (cycle - start > 3000) stop($sformatf("%s: window A not issued", what));
+    end
+    if (fabric_pending.size() != 8) begin
+      stop($sformatf("%s: %0d reads owed, expected window A's 8", what, fabric_pending.size()));
+    end
+    for (int i = 0; i < 4; i++) fabric_pending[i].due = cycle + 1;
+    held_tag[0] = fabric_pending[4].tag;
+    held_tag[1] = fabric_pending[5].tag;
+    wait_ports({what, ", beat waiting"}, mc_rsp_valid);
+
+    // Window B, two reads, its first one waiting
+    fabric_ready_pct = 0;
+    step(2);
+    x0 = 64 * random.range(0, 100);
+    y0 = random.range(0, 2000);
+    send(make_request(next_tag_of(1), 1, 1, x0, y0, 128, 1));
+    wait_ports({what, ", read waiting"}, fab_req_valid);
+
+    // A configuration response waiting, and a write header taken
+    config_read(random.range(0, 15), 4);
+    wait_ports({what, ", response waiting"}, cfg_out_valid);
+    if (write_header) config_word({4'd1, 4'd1, 4'd0, 20'(random.word())});
+
+    start = cycle;
+    while (!(config_queue.size() == 0 && mc_req_ready[2] === 1'b1 && mc_req_ready[3] === 1'b1
+             && cfg_in_ready === 1'b1 && fab_rsp_ready === 1'b1 && mc_rsp_valid === 1'b1
+             && fab_req_valid === 1'b1 && cfg_out_valid === 1'b1)) begin
+      step();
+      if (cycle - start > 200) begin
+        stop($sformatf("%s: readies not high with the outputs waiting (mc_req_ready %b cfg_in_ready %b fab_rsp_ready %b)",
+                       what, mc_req_ready, cfg_in_ready, fab_rsp_ready));
+      end
+    end
+  endtask
+
+  // The monitor's record of the transfers in a cycle
+  function automatic void expect_transfers(int unsigned at, bit ports [PORTS], string what);
+    for (int p = 0; p < PORTS; p++) begin
+      if (ports[p] && last_transfer[p] != at) begin
+        fail($sformatf("%s: no %s transfer in cycle %0d (last in %0d)", what, port_names[p],
+                       at, last_transfer[p]));
+      end
+    end
+  endfunction
+
+  function automatic string transfers_in(int unsigned at);
+    string names;
+    names = "";
+    for (int p = 0; p < PORTS; p++) begin
+      if (last_transfer[p] == at) names = {names, " ", port_names[p]};
+    end
+    return names;
+  endfunction
+
+  // A reset of the given length with the ports busy, the readies of the
+  // block high before it. With a one-cycle reset (F = L) every port
+  // transfers in F: the bench takes the waiting beat, read and response,
+  // and offers a request, a fabric response and the data word of a write.
+  // The inputs transfer again in F+1, with a read header. With a longer
+  // reset the outputs are left waiting through F and taken in F+1, and the
+  // inputs transfer in F (a read header) and in F+1 (a write header).
+  //
+  // Outcomes (section 6): the requests return no beat, the beats are
+  // delivered and no further beat follows, the reads are answered in the
+  // drain window and dropped without being counted, the fabric responses
+  // are dropped, the write is lost and the first word after the reset is a
+  // header, the read gets no response and the waiting response is
+  // delivered. The longer reset also has its read of F+1 answered in cycle
+  // F+1+4,096, the latest that the fabric may, and responses for a tag that
+  // is not outstanding in L+4,107 (not counted) and L+4,108 (counted).
+  task automatic reset_with_transfers(int length);
+    string       what;
+    int          held_tag [2];
+    int unsigned first;
+    int unsigned last;
+    int unsigned late;
+    bit          all_ports [PORTS];
+    bit          inputs [PORTS];
+    int          late_index;
+
+    what = $sformatf("reset of %0d cycles with transfers in F and F+1", length);
+    all_ports = '{default: 1};
+    inputs    = '{PORT_MC_REQ: 1, PORT_FAB_RSP: 1, PORT_CFG_IN: 1, default: 0};
+    prime_ports(what, length == 1, held_tag);
+
+    // In cycle F-1, for F and F+1
+    first = cycle + 1;
+    last  = first + length - 1;
+    send(make_request(next_tag_of(2), 2, 0, 64, 7, 40, 3), first);
+    send(make_request(next_tag_of(3), 3, 1, 128, 9, 30, 2), first + 1);
+    if (length == 1) begin
+      config_word(32'h1234_5660, first);
+      config_word({4'd2, 4'd1, 4'd0, 20'(random.word())}, first + 1);
+    end else begin
+      config_word({4'd2, 4'd2, 4'd4, 20'(random.word())}, first);
+      config_word({4'd1, 4'd3, 4'd0, 20'(random.word())}, first + 1);
+    end
+    foreach (fabric_pending[i]) begin
+      if (fabric_pending[i].tag == held_tag[0]) begin
+        fabric_pending[i].due   = first;
+        fabric_pending[i].exact = 1;
+      end
+      if (fabric_pending[i].tag == held_tag[1]) begin
+        fabric_pending[i].due   = first + 1;
+        fabric_pending[i].exact = 1;
+      end
+    end
+
+    // The bench takes the outputs from F (one-cycle reset) or F+1. A
+    // setting made now reaches the drivers in the next cycle.
+    if (length == 1) begin
+      response_ready_pct = 100;
+      fabric_ready_pct   = 100;
+      config_ready_pct   = 100;
+    end
+
+    step();
+    if (cycle != first) stop($sformatf("%s: F in cycle %0d, planned %0d", what, cycle, first));
+    rst_n   <= 1'b0;
+    last_low = cycle;
+    response_ready_pct = 100;
+    fabric_ready_pct   = 100;
+    config_ready_pct   = 100;
+
+    step();
+    if (length > 1) begin
+      rst_n   <= 1'b0;
+      last_low = cycle;
+    end else begin
+      rst_n <= 1'b1;
+    end
+    expect_transfers(first, length == 1 ? all_ports : inputs, {what, ", F"});
+    $display("reset: %0d-cycle reset, transfers in F:%s", length, transfers_in(first));
+
+    step();
+    if (length > 2) begin
+      rst_n   <= 1'b0;
+      last_low = cycle;
+    end else begin
+      rst_n <= 1'b1;
+    end
+    expect_transfers(first + 1, length == 1 ? inputs : all_ports, {what, ", F+1"});
+    $display("reset: %0d-cycle reset, transfers in F+1:%s", length, transfers_in(first + 1));
+
+    // The reads owed: the first one issued in F or F+1 answered at L+12, or,
+    // after the longer reset, the one issued in F+1 answered 4,096 cycles
+    // later; the others spread over the drain window
+    fabric_hold = 0;
+    late_index  = -1;
+    foreach (fabric_pending[i]) begin
+      if (fabric_pending[i].kind == READ_INJECTED) continue;
+      if (fabric_pending[i].issue_cycle == first + 1 && length > 1) begin
+        fabric_pending[i].due   = fabric_pending[i].issue_cycle + FABRIC_LIMIT;
+        fabric_pending[i].exact = 1;
+        late_index = i;
+      end else if (fabric_pending[i].issue_cycle == first && length == 1 && late_index < 0) begin
+        fabric_pending[i].due   = last + RESET_CYCLES + 1;
+        fabric_pending[i].exact = 1;
+        late_index = i;
+      end else begin
+        fabric_pending[i].due = last + RESET_CYCLES + 2 + random.below(2000);
+      end
+    end
+    if (late_index < 0) stop($sformatf("%s: no read issued in cycle F%s", what,
+                                       length > 1 ? "+1" : ""));
+    late = fabric_pending[late_index].due;
+    if (length > 1) begin
+      fabric_pending.push_back('{tag: 5, address: '0, issue_cycle: cycle,
+                                 due: last + RESET_CYCLES + DRAIN_CYCLES, kind: READ_INJECTED,
+                                 exact: 1});
+      fabric_pending.push_back('{tag: 300, address: '0, issue_cycle: cycle,
+                                 due: last + RESET_CYCLES + DRAIN_CYCLES + 1,
+                                 kind: READ_INJECTED, exact: 1});
+    end
+
+    while (cycle < last + 1) begin
+      step();
+      if (cycle <= last) begin
+        rst_n   <= 1'b0;
+        last_low = cycle;
+      end else begin
+        rst_n <= 1'b1;
+      end
+    end
+    if (last_low != last) stop($sformatf("%s: L in cycle %0d, planned %0d", what, last_low, last));
+    for (int c = 0; c < 4; c++) core_queue[c].delete();
+    u_config.flush();
+
+    // The write is lost, and the first word after the reset is a header
+    if (length == 1) config_read(1, 0);
+    else config_read(3, 0);
+    config_read(2, 4);
+    wait_until_done({what, ", read back"});
+    while (cycle <= late) step();
+    if (last_transfer[PORT_FAB_RSP] < late) begin
+      fail($sformatf("%s: the read owed to cycle %0d not answered", what, late));
+    end
+
+    // DROPPED counts the response of L+4,108 alone
+    while (cycle < last + RESET_CYCLES + DRAIN_CYCLES + 20) step();
+    config_read(7, 8);
+    wait_until_done({what, ", DROPPED"});
+    if (dropped != (length > 1 ? 16'd1 : 16'd0)) begin
+      fail($sformatf("%s: the bench counted %0d dropped responses", what, dropped));
+    end
+    $display("reset: %0d-cycle reset, read of F%s answered in L+%0d, DROPPED %0d", length,
+             length > 1 ? "+1" : "", late - last, dropped);
+
+    // Traffic after the reset: no beat of a window taken before it
+    setup_all(16'hFFFF);
+    for (int i = 0; i < 12; i++) random_window(i % 4, 64);
+    wait_until_done({what, ", traffic after"});
   endtask
 
   // ==========================================================================
@@ -1297,6 +1564,7 @@
 
   task automatic run_reset_short();
     int unsigned start;
+    int unsigned reads_before;
 
     fabric_latency_min = 5;
     fabric_latency_max = 200;
@@ -1324,6 +1592,38 @@
     setup_all(16'hFFFF);
     for (int i = 0; i < 60; i++) random_window(i % 4, 128);
     wait_until_done("after the reset with the output held");
+
+    // Resets close together act as their union: a second reset begins in
+    // F+6 of a one-cycle reset, inside its cut, and a third in L+12 of the
+    // second, the first cycle that no reset covers, all in mid-traffic
+    response_ready_pct = 80;
+    setup_all(16'hFFFF);
+    for (int i = 0; i < 40; i++) random_window(i % 4, 128);
+    start = cycle;
+    reads_before = reads_total;
+    while (reads_total < reads_before + 150 || outstanding_count() == 0) begin
+      step();
+      if (cycle - start > 20000) stop("reset_short: traffic did not start before the close resets");
+    end
+    reset_block(1);
+    step(4);
+    reset_block(2);
+    step(RESET_CYCLES - 1);
+    send(make_request(next_tag_of(1), 1, 0, 64, 5, 20, 1), cycle + 1);
+    config_word({4'd2, 4'd1, 4'd5, 20'(random.word())}, cycle + 1);
+    reset_block(1);
+    for (int p = 0; p < PORTS; p++) begin
+      if ((p == PORT_MC_REQ || p == PORT_CFG_IN) && last_transfer[p] != last_low) begin
+        fail($sformatf("reset_short: no %s transfer in F of a reset in L+12 of the last",
+                       port_names[p]));
+      end
+    end
+    $display("reset_short: close resets in cycles %0d-%0d, %0d-%0d and %0d-%0d, transfers in the third's F:%s",
+             low_first[$-2], low_last[$-2], low_first[$-1], low_last[$-1], low_first[$], low_last[$],
+             transfers_in(low_first[$]));
+    setup_all(16'hFFFF);
+    for (int i = 0; i < 40; i++) random_window(i % 4, 96);
+    wait_until_done("after the close resets");
   endtask
 
   // ==========================================================================
diff -ruN a/tb/rfd_tb_fabric.sv b/tb/rfd_tb_fabric.sv
--- a/tb/rfd_tb_fabric.sv
+++ b/tb/rfd_tb_fabric.sv
@@ -44,11 +44,15 @@
     return 0;
   endfunction
 
-  // Next response: an urgent one first, else any that is due
+  // Next response: one due in exactly this cycle first, then an urgent one,
+  // else any that is due
   function automatic int pick();
     int due [$];
     foreach (fabric_pending[i]) begin
-      if (fabric_pending[i].kind != READ_INJECTED
+      if (fabric_pending[i].exact && fabric_pending[i].due <= cycle) return i;
+    end
+    foreach (fabric_pending[i]) begin
+      if (fabric_pending[i].kind != READ_INJECTED && !fabric_pending[i].exact
           && cycle >= fabric_pending[i].issue_cycle + FABRIC_LIMIT - 8) begin
         return i;
       end
@@ -70,16 +74,24 @@
   always @(posedge clk) begin
     int unsigned latency;
 
+    // Reads issued up to F + 1 of a reset, cycle F + 1 included, are owed
+    // across it and answered in its drain window
+    if (in_reset()) mark_reset();
+
     if (fab_req_valid && fab_req_ready) begin
       latency = latency_random.range(fabric_latency_min, fabric_latency_max);
       fabric_pending.push_back('{tag: int'(fab_req_tag), address: fab_req_addr,
                                  issue_cycle: cycle,
                                  due: fabric_hold ? 32'hFFFF_FFFF : cycle + latency,
-                                 kind: READ_LIVE});
+                                 kind: READ_LIVE, exact: 0});
     end
 
     if (fab_rsp_valid && fab_rsp_ready) begin
       presenting = 0;
+      if (current.exact && current.due != cycle) begin
+        fail($sformatf("bench fabric: response for tag %0d due in cycle %0d transferred in %0d",
+                       current.tag, current.due, cycle));
+      end
       if (current.kind == READ_INJECTED) begin
         stale_sent++;
         if (stale_requests > 0) stale_requests--;
@@ -120,7 +132,7 @@
       end
       if (!tag_owed(tag)) begin
         current = '{tag: tag, address: '0, issue_cycle: cycle, due: cycle,
-                    kind: READ_INJECTED};
+                    kind: READ_INJECTED, exact: 0};
         presenting = 1;
         for (int k = 0; k < 8; k++) data[32*k +: 32] = drive_random.word();
       end
diff -ruN a/tb/rfd_tb_monitor.sv b/tb/rfd_tb_monitor.sv
--- a/tb/rfd_tb_monitor.sv
+++ b/tb/rfd_tb_monitor.sv
@@ -32,6 +32,8 @@
 
   int           row  = 0;
   int           beat = 0;
+  bit           head_active = 0;
+  int           head_reads  = 0;
   logic [255:0] row_segments [$];
   bit           read_waiting = 0;
   bit           read_new     = 0;
@@ -392,6 +394,15 @@
   function automatic void config_out();
     logic [31:0] expected;
     if (!(cfg_out_valid && cfg_out_ready)) return;
+    // In F and F + 1 only reads accepted before F may be answered
+    if (head_active) begin
+      if (head_reads == 0) begin
+        fail($sformatf("configuration response %08h in cycle F or F+1 of a reset answers a read accepted in F or F+1",
+                       cfg_out_data));
+      end else begin
+        head_reads--;
+      end
+    end
     if (config_expect.size() == 0) begin
       fail($sformatf("configuration response %08h with no read", cfg_out_data));
       return;
@@ -483,15 +494,39 @@
   // Each cycle
   // ==========================================================================
 
+  // Transfers of every port, by cycle
+  function automatic void note_transfers();
+    if (mc_req_valid === 1'b1 && mc_req_ready[mc_req_data[7:6]] === 1'b1) begin
+      last_transfer[PORT_MC_REQ] = cycle;
+    end
+    if (mc_rsp_valid === 1'b1 && mc_rsp_ready === 1'b1) last_transfer[PORT_MC_RSP] = cycle;
+    if (fab_req_valid === 1'b1 && fab_req_ready === 1'b1) last_transfer[PORT_FAB_REQ] = cycle;
+    if (fab_rsp_valid === 1'b1 && fab_rsp_ready === 1'b1) last_transfer[PORT_FAB_RSP] = cycle;
+    if (cfg_in_valid === 1'b1 && cfg_in_ready === 1'b1) last_transfer[PORT_CFG_IN] = cycle;
+    if (cfg_out_valid === 1'b1 && cfg_out_ready === 1'b1) last_transfer[PORT_CFG_OUT] = cycle;
+  endfunction
+
+  // Cycles F and F + 1 of a reset are ordinary at the ports, so their
+  // transfers are checked as in any other cycle. The state that they leave
+  // is cleared from F + 2, where the ports are cut, to L + 11: a request
+  // taken in F or F + 1 returns no beat, no beat follows one delivered
+  // there, reads issued there are answered in the drain window, and a
+  // configuration write or read taken there is lost.
   always @(posedge clk) begin
-    if (!rst_n) begin
+    if (in_reset()) begin
       clear_scoreboard();
       first_request_cycle  = 0;
       first_config_cycle   = 0;
       first_response_cycle = 0;
       read_waiting = 0;
+      head_active  = 0;
       history_from = NEVER;
-    end else if (!in_reset()) begin
+    end else if (powered_at(cycle)) begin
+      if (rst_n !== 1'b1 && !head_active) begin
+        head_active = 1;
+        head_reads  = config_expect.size();
+      end
+      note_transfers();
       record_ready();
       fabric_response();
       first_read_shown();
diff -ruN a/tb/rfd_tb_pkg.sv b/tb/rfd_tb_pkg.sv
--- a/tb/rfd_tb_pkg.sv
+++ b/tb/rfd_tb_pkg.sv
@@ -43,15 +43,92 @@
     errors++;
   endfunction
 
+  // ==========================================================================
+  // Reset timing at the ports, modelled from rst_n alone (Gwalior-RFD Interface Specification, section 6)
+  // ==========================================================================
+
+  // Cycles after F and L of a reset. With F the first cycle with rst_n low
+  // and L the last: the ports are cut from F + 2 to L + 11, the top's
+  // internal reset is asserted from F + 3 to L + 11 and each partition's
+  // from F + 5 to L + 13, and the drain window runs from L + 12 to L + 4107.
+  // F and F + 1 are ordinary cycles at the ports.
+  localparam int CUT_FROM       = 2;
+  localparam int TOP_FROM       = 3;
+  localparam int PARTITION_FROM = 5;
+  localparam int PARTITION_TO   = 13;
+
+  // Runs of cycles with rst_n low, as sampled at the end of each cycle
+  int unsigned low_first [$];
+  int unsigned low_last  [$];
+
+  // Called in every cycle with the value of rst_n that the block samples
+  function automatic void note_rst_n(logic value, int unsigned at);
+    if (value === 1'b1) return;
+    if (low_last.size() > 0 && low_last[$] + 1 == at) begin
+      low_last[$] = at;
+    end else if (low_last.size() == 0 || low_last[$] != at) begin
+      low_first.push_back(at);
+      low_last.push_back(at);
+    end
+  endfunction
+
+  // rst_n low in some cycle from first to last. Only cycles up to two
+  // before the current one are asked for, so the answer never depends on
+  // the order in which the blocks of one clock edge run.
+  function automatic bit low_within(longint first, longint last);
+    for (int i = low_first.size() - 1; i >= 0; i--) begin
+      if (longint'(low_last[i]) < first) return 0;
+      if (longint'(low_first[i]) <= last) return 1;
+    end
+    return 0;
+  endfunction
+
+  // Resets close together act as their union: a cycle t lies in F + a to
+  // L + b of some reset if and only if rst_n was low in a cycle from t - b
+  // to t - a.
+  function automatic bit ports_cut_at(int unsigned t);
+    return low_within(longint'(t) - RESET_CYCLES, longint'(t) - CUT_FROM);
+  endfunction
+
+  function automatic bit top_reset_at(int unsigned t);
+    return low_within(longint'(t) - RESET_CYCLES, longint'(t) - TOP_FROM);
+  endfunction
+
+  function automatic bit partition_reset_at(int unsigned t);
+    return low_within(longint'(t) - PARTITION_TO, longint'(t) - PARTITION_FROM);
+  endfunction
+
+  function automatic bit drain_at(int unsigned t);
+    return !ports_cut_at(t)
+        && low_within(longint'(t) - RESET_CYCLES - DRAIN_CYCLES, longint'(t) - RESET_CYCLES - 1);
+  endfunction
+
+  // After power-up the outputs in F and F + 1 of the first reset follow the
+  // registers' unknown state, so the ports count from F + 2 of that reset.
+  function automatic bit powered_at(int unsigned t);
+    return low_first.size() > 0 && t >= low_first[0] + CUT_FROM;
+  endfunction
+
   function automatic bit in_reset();
-    return cycle <= last_low + RESET_CYCLES;
+    return ports_cut_at(cycle);
   endfunction
 
   function automatic bit in_drain();
-    return cycle > last_low + RESET_CYCLES
-        && cycle <= last_low + RESET_CYCLES + DRAIN_CYCLES;
+    return drain_at(cycle);
   endfunction
 
+  // Ports that transfer, by cycle of their last transfer
+  localparam int PORT_MC_REQ  = 0;
+  localparam int PORT_MC_RSP  = 1;
+  localparam int PORT_FAB_REQ = 2;
+  localparam int PORT_FAB_RSP = 3;
+  localparam int PORT_CFG_IN  = 4;
+  localparam int PORT_CFG_OUT = 5;
+  localparam int PORTS        = 6;
+  int unsigned last_transfer [PORTS] = '{default: 0};
+  string       port_names [PORTS] = '{"mc_req", "mc_rsp", "fab_req", "fab_rsp", "cfg_in",
+                                      "cfg_out"};
+
   // ==========================================================================
   // Hash
   // ==========================================================================
@@ -395,6 +472,7 @@
     int unsigned issue_cycle;
     int unsigned due;
     int          kind;
+    bit          exact;
   } fabric_item_t;
 
   // Fabric item kinds
diff -ruN a/tb/rfd_tb_protocol.sv b/tb/rfd_tb_protocol.sv
--- a/tb/rfd_tb_protocol.sv
+++ b/tb/rfd_tb_protocol.sv
@@ -49,32 +49,71 @@
     if (!condition) fail($sformatf("protocol: %s", rule));
   endfunction
 
+  // Every ready and valid output low. A ready bit is checked as the port's
+  // ready: mc_req_ready as all four bits.
+  function automatic void expect_low(bit readies, bit valids, string when);
+    if (readies) begin
+      check(mc_req_ready === 4'h0, $sformatf("mc_req_ready %b %s", mc_req_ready, when));
+      check(fab_rsp_ready === 1'b0, $sformatf("fab_rsp_ready %b %s", fab_rsp_ready, when));
+      check(cfg_in_ready === 1'b0, $sformatf("cfg_in_ready %b %s", cfg_in_ready, when));
+    end
+    if (valids) begin
+      check(fab_req_valid === 1'b0, $sformatf("fab_req_valid %b %s", fab_req_valid, when));
+      check(mc_rsp_valid === 1'b0, $sformatf("mc_rsp_valid %b %s", mc_rsp_valid, when));
+      check(cfg_out_valid === 1'b0, $sformatf("cfg_out_valid %b %s", cfg_out_valid, when));
+    end
+  endfunction
+
   always @(posedge clk) begin
     bit reset_zone;
-    reset_zone = !rst_n || in_reset();
+    bit after_cut;
+    reset_zone = in_reset();
+    after_cut  = ports_cut_at(cycle - 1);
+
+    // The reset, from rst_n as the block samples it (Gwalior-RFD Interface Specification, section 6).
+    // Ports cut from F + 2 to L + 11 of every reset, whether or not a
+    // transfer was waiting in F + 1, so no handshake takes place there.
+    if (reset_zone) begin
+      expect_low(1, 1, "in F+2 to L+11 of a reset");
+      check(!(mc_req_valid === 1'b1 && mc_req_ready[mc_req_data[7:6]] === 1'b1),
+            "mc_req handshake in F+2 to L+11 of a reset");
+      check(!(mc_rsp_valid === 1'b1 && mc_rsp_ready === 1'b1),
+            "mc_rsp handshake in F+2 to L+11 of a reset");
+      check(!(fab_req_valid === 1'b1 && fab_req_ready === 1'b1),
+            "fab_req handshake in F+2 to L+11 of a reset");
+      check(!(fab_rsp_valid === 1'b1 && fab_rsp_ready === 1'b1),
+            "fab_rsp handshake in F+2 to L+11 of a reset");
+      check(!(cfg_in_valid === 1'b1 && cfg_in_ready === 1'b1),
+            "cfg_in handshake in F+2 to L+11 of a reset");
+      check(!(cfg_out_valid === 1'b1 && cfg_out_ready === 1'b1),
+            "cfg_out handshake in F+2 to L+11 of a reset");
+    end
 
-    // Reset: no ready and no valid from the first low cycle to L+11
-    if (reset_zone && cycle > 0) begin
-      check(mc_req_ready === 4'h0, "mc_req_ready high in reset");
-      check(fab_rsp_ready === 1'b0, "fab_rsp_ready high in reset");
-      check(cfg_in_ready === 1'b0, "cfg_in_ready high in reset");
-      check(fab_req_valid === 1'b0, "fab_req_valid high in reset");
-      check(mc_rsp_valid === 1'b0, "mc_rsp_valid high in reset");
-      check(cfg_out_valid === 1'b0, "cfg_out_valid high in reset");
+    // Internal resets modelled from rst_n: the top's (F + 3 to L + 11) cuts
+    // every port, and a partition's (F + 5 to L + 13) every valid output,
+    // its ready outputs being low up to L + 11.
+    if (top_reset_at(cycle)) begin
+      expect_low(1, 1, "with the top's reset asserted (F+3 to L+11)");
+    end
+    if (partition_reset_at(cycle)) begin
+      expect_low(reset_zone, 1, "with a partition's reset asserted (F+5 to L+13)");
     end
 
-    if (!reset_zone) begin
+    if (!reset_zone && powered_at(cycle)) begin
       check(!$isunknown({fab_req_valid, fab_rsp_ready, mc_req_ready, mc_rsp_valid,
                          cfg_in_ready, cfg_out_valid}), "control output unknown");
 
-      // First cycle after reset
-      if (cycle == last_low + RESET_CYCLES + 1) begin
-        check(mc_req_ready === 4'hF, "mc_req_ready not all high in cycle L+12");
+      // First cycle after reset, L + 12, or the first cycle that no reset
+      // covers
+      if (after_cut) begin
+        check(mc_req_ready === 4'hF,
+              $sformatf("mc_req_ready %b, not all high in cycle L+12", mc_req_ready));
         check(cfg_in_ready === 1'b1, "cfg_in_ready low in cycle L+12");
+        check(fab_rsp_ready === 1'b1, "fab_rsp_ready low in cycle L+12");
       end
       check(fab_rsp_ready === 1'b1, "fab_rsp_ready low outside reset");
       if (in_drain()) begin
-        check(fab_req_valid === 1'b0, "fab_req_valid in the drain window");
+        check(fab_req_valid === 1'b0, "fab_req_valid in the drain window (L+12 to L+4107)");
       end
       if (cfg_out_valid !== 1'b1) begin
         check(cfg_in_ready === 1'b1, "cfg_in_ready low with no read response waiting");
@@ -88,7 +127,9 @@
               "mc_req_valid with the core's ready low");
       end
 
-      // Valid and payload held until ready
+      // Valid and payload held until ready. F and F + 1 are ordinary
+      // cycles, so a transfer waiting in F is held in F + 1. A word waiting
+      // in F + 1 to L + 11 may fall or change, by either side.
       if (was_checked) begin
         if (fab_req_wait) begin
           check(fab_req_valid === 1'b1 && {fab_req_tag, fab_req_addr} === fab_req_held,
@@ -117,7 +158,7 @@
       end
     end
 
-    was_checked   = !reset_zone;
+    was_checked   = !reset_zone && powered_at(cycle);
     fab_req_wait  = fab_req_valid && !fab_req_ready;
     fab_req_taken = fab_req_valid && fab_req_ready;
     fab_req_held  = {fab_req_tag, fab_req_addr};
