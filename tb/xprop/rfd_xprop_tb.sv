// ============================================================================
// rfd_xprop_tb.sv : four-state reset and light traffic from all X
// ============================================================================

`timescale 1ns/1ps

module rfd_xprop_tb;

  localparam real PERIOD_NS      = 0.9374;
  localparam int  RESET_CYCLES   = 4;
  localparam int  WINDOWS        = 3;
  localparam int  TIMEOUT_CYCLES = 6000;
  localparam int  CONTROLS       = 10;

  logic         clk = 1'b0;
  logic         rst_n;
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

  always #(PERIOD_NS / 2) clk = !clk;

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
    .scan_in       ('0),
    .scan_out      ()
  );

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  logic [CONTROLS-1:0] controls;
  string               control_names [CONTROLS] = '{
    "fab_req_valid", "fab_rsp_ready", "mc_req_ready[0]", "mc_req_ready[1]", "mc_req_ready[2]",
    "mc_req_ready[3]", "mc_rsp_valid", "mc_rsp_last", "cfg_in_ready", "cfg_out_valid"};

  assign controls = {cfg_out_valid, cfg_in_ready, mc_rsp_last, mc_rsp_valid, mc_req_ready,
                     fab_rsp_ready, fab_req_valid};

  // Every ready and valid output, all controls but mc_rsp_last, is cut by
  // registers from cycle F+2 of a reset, also of the first one after
  // power-up, though it follows their unknown state in F and F+1
  // (Gwalior-RFD Interface Specification, section 6). Here F is cycle 0.
  localparam int                  CUT_FROM = 2;
  localparam logic [CONTROLS-1:0] CUT_MASK = 10'b11_0111_1111;

  int  cycle = 0;
  int  released_cycle = -1;
  int  unknown_cycles [CONTROLS];
  int  first_unknown [CONTROLS];
  int  cut_unknown_cycles [CONTROLS];
  int  cut_first_unknown [CONTROLS];
  bit  unknown_at_start = 0;
  int  beats = 0;
  int  windows_done = 0;
  int  reads = 0;
  int  config_reads = 0;
  bit  traffic_done = 0;

  // Ready and valid outputs from F+2 of the power-up reset, every control
  // from the first cycle with rst_n high on
  always @(posedge clk) begin
    if (cycle == 0 && $isunknown(controls)) unknown_at_start = 1;
    if (cycle >= CUT_FROM && released_cycle < 0) begin
      for (int index = 0; index < CONTROLS; index++) begin
        if (CUT_MASK[index] && $isunknown(controls[index])) begin
          if (cut_unknown_cycles[index] == 0) cut_first_unknown[index] = cycle;
          cut_unknown_cycles[index]++;
        end
      end
    end
    if (released_cycle >= 0) begin
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls[index])) begin
          if (unknown_cycles[index] == 0) first_unknown[index] = cycle - released_cycle + 1;
          unknown_cycles[index]++;
        end
      end
    end
    if (mc_rsp_valid === 1'b1 && mc_rsp_ready) begin
      beats++;
      if (mc_rsp_last === 1'b1) windows_done++;
    end
    if (cfg_out_valid === 1'b1 && cfg_out_ready) config_reads++;
    cycle++;
  end

  // ==========================================================================
  // Fabric answering every read in order after a fixed delay
  // ==========================================================================

  localparam int FABRIC_DELAY = 20;

  logic [8:0] read_tags [$];
  int         read_due [$];

  always @(posedge clk) begin
    if (fab_req_valid === 1'b1 && fab_req_ready) begin
      read_tags.push_back(fab_req_tag);
      read_due.push_back(cycle + FABRIC_DELAY);
      reads++;
    end
    if (fab_rsp_valid && fab_rsp_ready === 1'b1) begin
      void'(read_tags.pop_front());
      void'(read_due.pop_front());
    end
  end

  always @(negedge clk) begin
    if (read_tags.size() > 0 && read_due[0] <= cycle) begin
      fab_rsp_valid = 1'b1;
      fab_rsp_tag   = read_tags[0];
      fab_rsp_data  = {8{read_tags[0][4:0], 27'h2A5_3C1E}};
    end else begin
      fab_rsp_valid = 1'b0;
    end
  end

  // Output port stalls one cycle in four
  always @(negedge clk) begin
    mc_rsp_ready  = (cycle % 4) != 3;
    cfg_out_ready = (cycle % 3) != 1;
  end

  // ==========================================================================
  // Configuration and requests
  // ==========================================================================

  task automatic send_config(input logic [31:0] word);
    @(negedge clk);
    cfg_in_valid = 1'b1;
    cfg_in_data  = word;
    do @(posedge clk); while (cfg_in_ready !== 1'b1);
    @(negedge clk);
    cfg_in_valid = 1'b0;
  endtask

  task automatic write_register(input logic [3:0] slot, input logic [3:0] index, input logic [31:0] value);
    send_config({4'd1, slot, index, 20'd0});
    send_config(value);
  endtask

  // Request for slot 0, luma
  task automatic send_request(input logic [7:0] tag, input int x0, input int y0, input int width, input int height);
    @(negedge clk);
    while (mc_req_ready[tag[7:6]] !== 1'b1) @(negedge clk);
    mc_req_valid = 1'b1;
    mc_req_data  = {9'd0, 8'(height - 1), 8'(width - 1), 13'(y0), 13'(x0), 1'b0, 4'd0, tag};
    @(negedge clk);
    mc_req_valid = 1'b0;
  endtask

  initial begin
    rst_n         = 1'b0;
    fab_req_ready = 1'b1;
    fab_rsp_valid = 1'b0;
    fab_rsp_tag   = '0;
    fab_rsp_data  = '0;
    mc_req_valid  = 1'b0;
    mc_req_data   = '0;
    mc_rsp_ready  = 1'b1;
    cfg_in_valid  = 1'b0;
    cfg_in_data   = '0;
    cfg_out_ready = 1'b1;
    for (int index = 0; index < CONTROLS; index++) begin
      unknown_cycles[index]     = 0;
      first_unknown[index]      = -1;
      cut_unknown_cycles[index] = 0;
      cut_first_unknown[index]  = -1;
    end

    // Reset from power-up, then idle
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    released_cycle = cycle;
    repeat (40) @(negedge clk);

    // Frame table of slot 0, two reads and one malformed word
    write_register(4'd0, 4'd0, 32'h0010_0000);
    write_register(4'd0, 4'd1, 32'h0000_0000);
    write_register(4'd0, 4'd2, 32'h0020_0000);
    write_register(4'd0, 4'd4, 32'h0000_1000);
    write_register(4'd0, 4'd5, 32'd64);
    send_config({4'd2, 4'd0, 4'd5, 20'd0});
    send_config(32'hF000_0000);
    send_config({4'd2, 4'd0, 4'd9, 20'd0});

    // Windows from three cores, issued once the drain window ends
    send_request(8'h01, 0, 0, 64, 2);
    send_request(8'h45, 10, 3, 100, 1);
    send_request(8'h83, 70, 5, 20, 1);

    // A stale response inside the drain window
    @(negedge clk);
    read_tags.push_back(9'd7);
    read_due.push_back(cycle);

    while (windows_done < WINDOWS) @(negedge clk);
    repeat (20) @(negedge clk);
    traffic_done = 1;
  end

  // Watchdog, because an unknown ready can stall the drivers for good
  initial begin
    wait (traffic_done || cycle >= TIMEOUT_CYCLES);
    report();
    $finish;
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  task automatic report();
    int failures = 0;

    $display("reset released in cycle %0d, %0d cycles checked", released_cycle, cycle - released_cycle);
    $display("traffic: %0d config reads, %0d fabric reads, %0d beats, %0d of %0d windows",
             config_reads, reads, beats, windows_done, WINDOWS);
    if (!unknown_at_start) begin
      $error("no control output was unknown before reset, so the run did not start from X");
      failures++;
    end
    if (windows_done < WINDOWS || config_reads < 2) begin
      $error("the traffic did not complete, so the check covered too little");
      failures++;
    end
    for (int index = 0; index < CONTROLS; index++) begin
      if (cut_unknown_cycles[index] != 0) begin
        $error("%s is unknown in %0d cycles from F+2 to L of the power-up reset, first in cycle F+%0d",
               control_names[index], cut_unknown_cycles[index], cut_first_unknown[index]);
        failures++;
      end
      if (unknown_cycles[index] != 0) begin
        $error("%s is unknown in %0d cycles after reset, first in cycle L+%0d",
               control_names[index], unknown_cycles[index], first_unknown[index]);
        failures++;
      end
    end
    if (failures == 0) $display("XPROP PASS");
    else $display("XPROP FAIL: %0d findings", failures);
  endtask

endmodule
