// ============================================================================
// rfd_tb_fabric.sv : memory fabric model, out-of-order responses
// ============================================================================

module rfd_tb_fabric
  import rfd_tb_pkg::*;
(
  input  logic         clk,
  input  logic         fab_req_valid,
  output logic         fab_req_ready,
  input  logic [39:0]  fab_req_addr,
  input  logic [8:0]   fab_req_tag,
  output logic         fab_rsp_valid,
  input  logic         fab_rsp_ready,
  output logic [255:0] fab_rsp_data,
  output logic [8:0]   fab_rsp_tag
);

  fabric_item_t current;
  bit           presenting    = 0;
  logic [255:0] response_data = '0;
  int           recent [$];
  random_c      latency_random;
  random_c      drive_random;

  initial begin
    latency_random = new("fabric.latency");
    drive_random   = new("fabric.drive");
    fab_req_ready = 1'b0;
    fab_rsp_valid = 1'b0;
    fab_rsp_data  = '0;
    fab_rsp_tag   = '0;
  end

  function automatic bit tag_owed(int tag);
    if (presenting && current.tag == tag && current.kind != READ_INJECTED) begin
      return 1;
    end
    foreach (fabric_pending[i]) begin
      if (fabric_pending[i].tag == tag && fabric_pending[i].kind != READ_INJECTED) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Next response: one due in exactly this cycle first, then an urgent one,
  // else any that is due
  function automatic int pick();
    int due [$];
    foreach (fabric_pending[i]) begin
      if (fabric_pending[i].exact && fabric_pending[i].due <= cycle) return i;
    end
    foreach (fabric_pending[i]) begin
      if (fabric_pending[i].kind != READ_INJECTED && !fabric_pending[i].exact
          && cycle >= fabric_pending[i].issue_cycle + FABRIC_LIMIT - 8) begin
        return i;
      end
    end
    foreach (fabric_pending[i]) begin
      if (fabric_pending[i].due <= cycle) begin
        if (fabric_in_order) return i;
        due.push_back(i);
      end
    end
    if (due.size() == 0) return -1;
    return due[drive_random.below(due.size())];
  endfunction

  // ==========================================================================
  // Transfers
  // ==========================================================================

  always @(posedge clk) begin
    int unsigned latency;

    // Reads issued up to F + 1 of a reset, cycle F + 1 included, are owed
    // across it and answered in its drain window
    if (in_reset()) mark_reset();

    if (fab_req_valid && fab_req_ready) begin
      latency = latency_random.range(fabric_latency_min, fabric_latency_max);
      fabric_pending.push_back('{tag: int'(fab_req_tag), address: fab_req_addr,
                                 issue_cycle: cycle,
                                 due: fabric_hold ? 32'hFFFF_FFFF : cycle + latency,
                                 kind: READ_LIVE, exact: 0});
    end

    if (fab_rsp_valid && fab_rsp_ready) begin
      presenting = 0;
      if (current.exact && current.due != cycle) begin
        fail($sformatf("bench fabric: response for tag %0d due in cycle %0d transferred in %0d",
                       current.tag, current.due, cycle));
      end
      if (current.kind == READ_INJECTED) begin
        stale_sent++;
        if (stale_requests > 0) stale_requests--;
      end else begin
        if (cycle - current.issue_cycle > FABRIC_LIMIT) begin
          fail($sformatf("bench fabric answered tag %0d after %0d cycles",
                         current.tag, cycle - current.issue_cycle));
        end
        if (current.kind == READ_PRE_RESET) last_stale_cycle = cycle;
        if (current.kind == READ_LIVE) begin
          recent.push_back(current.tag);
          if (recent.size() > 16) void'(recent.pop_front());
        end
      end
    end
  end

  // ==========================================================================
  // Drive
  // ==========================================================================

  always @(negedge clk) begin
    int           index;
    int           tag;
    bit           request_ready;
    logic [31:0]  filler;
    logic [255:0] data;

    request_ready = drive_random.chance(fabric_ready_pct);
    data          = response_data;

    if (!presenting && stale_requests > 0 && !in_reset() && !in_drain()
        && (stale_flood || drive_random.below(8) == 0)) begin
      if (recent.size() > 0 && drive_random.below(2) == 0) begin
        tag = recent[drive_random.below(recent.size())];
      end else begin
        tag = int'(drive_random.below(TAGS));
      end
      if (!tag_owed(tag)) begin
        current = '{tag: tag, address: '0, issue_cycle: cycle, due: cycle,
                    kind: READ_INJECTED, exact: 0};
        presenting = 1;
        for (int k = 0; k < 8; k++) data[32*k +: 32] = drive_random.word();
      end
    end

    if (!presenting) begin
      index = pick();
      if (index >= 0) begin
        current = fabric_pending[index];
        fabric_pending.delete(index);
        presenting = 1;
        data = segment_data(current.address);
      end
    end

    // An injected response never shares a cycle with a new read
    if (presenting && current.kind == READ_INJECTED) begin
      request_ready = 0;
    end
    if (!presenting) begin
      filler = drive_random.word();
      data   = {8{filler}};
    end

    response_data <= data;
    fab_req_ready <= request_ready;
    fab_rsp_valid <= presenting;
    fab_rsp_tag   <= presenting ? 9'(current.tag) : 9'(drive_random.word());
    fab_rsp_data  <= data;
  end

  // Reads owed across a reset are still answered, inside the drain window
  function automatic void mark_reset();
    foreach (fabric_pending[i]) begin
      if (fabric_pending[i].kind == READ_LIVE) fabric_pending[i].kind = READ_PRE_RESET;
    end
    if (presenting && current.kind == READ_LIVE) current.kind = READ_PRE_RESET;
    recent.delete();
  endfunction

  function automatic int presented_tag();
    return presenting ? current.tag : -1;
  endfunction

endmodule
