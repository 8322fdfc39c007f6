// ============================================================================
// rfd_stage.sv : fabric port, tag tracking and staging buffer
// ============================================================================

module rfd_stage
  import rfd_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         port_block,
  input  logic         drain_active,
  input  logic         scan_en,

  input  logic         read_valid,
  output logic         read_ready,
  input  logic [39:0]  read_addr,
  input  logic [8:0]   read_tag,

  output logic         fab_req_valid,
  input  logic         fab_req_ready,
  output logic [39:0]  fab_req_addr,
  output logic [8:0]   fab_req_tag,
  input  logic         fab_rsp_valid,
  output logic         fab_rsp_ready,
  input  logic [255:0] fab_rsp_data,
  input  logic [8:0]   fab_rsp_tag,

  output logic         segment_valid,
  input  logic         segment_ready,
  output logic [255:0] segment_data,
  output logic         tag_free,
  output logic [15:0]  dropped_count
);

  // ==========================================================================
  // Read requests
  // ==========================================================================

  // fab_req_ready only feeds a register, so a transfer is seen one cycle late.
  // Valid is dropped in that cycle to avoid a second transfer of the same
  // read, which limits reads to one every two cycles.
  logic        request_valid;
  logic        request_shown;
  logic        request_ready;
  logic        request_taken;

  assign request_taken = request_shown && request_ready;
  assign fab_req_valid = request_valid && !request_taken && !port_block;
  assign read_ready    = !request_valid || request_taken;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
      request_shown <= 1'b0;
      request_ready <= 1'b0;
    end else begin
      request_shown <= fab_req_valid;
      request_ready <= fab_req_ready;
      if (read_ready) begin
        request_valid <= read_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid && read_ready) begin
      fab_req_addr <= read_addr;
      fab_req_tag  <= read_tag;
    end
  end

  // ==========================================================================
  // North port register
  // ==========================================================================

  logic         response_valid;
  logic         response_live;
  logic [8:0]   response_tag;
  logic [255:0] response_data;

  assign fab_rsp_ready = !port_block;

  // The drain flag travels with the beat, so the window edge is exact
  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid <= 1'b0;
      response_live  <= 1'b0;
    end else begin
      response_valid <= fab_rsp_valid;
      response_live  <= fab_rsp_ready && !drain_active;
    end
  end

  // The beat register is clocked only in cycles with a beat on the pins
  logic response_clk;

  rfd_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (fab_rsp_valid),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_tag  <= fab_rsp_tag;
    response_data <= fab_rsp_data;
  end

  // ==========================================================================
  // Tag state
  // ==========================================================================

  logic [TAGS-1:0] outstanding;
  logic [TAGS-1:0] staged;
  logic [8:0]      head;
  logic [8:0]      head_next1;
  logic [8:0]      head_next2;
  logic            head_staged;
  logic            next_staged;
  logic            head_outstanding;

  logic            response_present;
  logic            response_known;
  logic            response_accept;
  logic            bypass_valid;
  logic            read_pending;
  logic            read_bank;
  logic            segment_taken;

  assign response_present = response_valid && response_live;
  assign response_known   = outstanding[response_tag];
  assign response_accept  = response_present && response_known;

  // Arrivals for the head tag skip the macros
  assign bypass_valid  = response_present && head_outstanding && (response_tag == head);
  assign segment_valid = read_pending || bypass_valid;
  assign segment_taken = segment_valid && segment_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= '0;
      staged      <= '0;
    end else begin
      if (response_accept) begin
        outstanding[response_tag] <= 1'b0;
        staged[response_tag]      <= 1'b1;
      end
      if (request_taken) begin
        outstanding[fab_req_tag] <= 1'b1;
      end
      if (segment_taken) begin
        staged[head] <= 1'b0;
      end
    end
  end

  // Head flags, updated for this cycle's events
  logic write_head;
  logic write_next1;
  logic write_next2;
  logic issue_head;
  logic issue_next1;

  assign write_head  = response_accept && (response_tag == head);
  assign write_next1 = response_accept && (response_tag == head_next1);
  assign write_next2 = response_accept && (response_tag == head_next2);
  assign issue_head  = request_taken && (fab_req_tag == head);
  assign issue_next1 = request_taken && (fab_req_tag == head_next1);

  always_ff @(posedge clk) begin
    if (reset) begin
      head             <= '0;
      head_next1       <= 9'd1;
      head_next2       <= 9'd2;
      head_staged      <= 1'b0;
      next_staged      <= 1'b0;
      head_outstanding <= 1'b0;
    end else if (segment_taken) begin
      head             <= head_next1;
      head_next1       <= head_next2;
      head_next2       <= head_next2 + 9'd1;
      head_staged      <= next_staged || write_next1;
      next_staged      <= staged[head_next2] || write_next2;
      head_outstanding <= (outstanding[head_next1] && !write_next1) || issue_next1;
    end else begin
      head_staged      <= head_staged || write_head;
      next_staged      <= next_staged || write_next1;
      head_outstanding <= (head_outstanding && !write_head) || issue_head;
    end
  end

  // ==========================================================================
  // Staging banks
  // ==========================================================================

  // A response owns its bank's port for the cycle, dropped or not, and a read
  // of that bank waits. Reads start only while the dispatcher is ready, so a
  // stalled head is not read again every cycle.
  logic       read_issue;
  logic       issue_bank;
  logic [7:0] issue_address;
  logic [1:0] bank_write;
  logic [1:0] bank_busy;
  logic [1:0] bank_enable;
  logic [7:0] bank_address [2];
  logic [255:0] bank_data [2];

  assign issue_bank    = head[0] ^ segment_taken;
  assign issue_address = segment_taken ? head_next1[8:1] : head[8:1];
  assign read_issue    = segment_ready && (segment_taken ? next_staged : head_staged) && !bank_busy[issue_bank];

  for (genvar b = 0; b < 2; b++) begin : g_bank

    assign bank_busy[b]    = response_present && (response_tag[0] == b[0]);
    assign bank_write[b]   = response_accept && (response_tag[0] == b[0]);
    assign bank_enable[b]  = bank_busy[b] ? bank_write[b] : (read_issue && (issue_bank == b[0]));
    assign bank_address[b] = bank_busy[b] ? response_tag[8:1] : issue_address;

    rfd_sram_256x128 u_lo (
      .clk        (clk),
      .enable     (bank_enable[b]),
      .write      (bank_busy[b]),
      .address    (bank_address[b]),
      .write_data (response_data[127:0]),
      .read_data  (bank_data[b][127:0])
    );

    rfd_sram_256x128 u_hi (
      .clk        (clk),
      .enable     (bank_enable[b]),
      .write      (bank_busy[b]),
      .address    (bank_address[b]),
      .write_data (response_data[255:128]),
      .read_data  (bank_data[b][255:128])
    );

  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_bank <= issue_bank;
    end
  end

  assign segment_data = read_pending ? bank_data[read_bank] : response_data;

  // ==========================================================================
  // Status
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_free <= 1'b0;
    end else begin
      tag_free <= segment_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dropped_count <= '0;
    end else if (response_present && !response_known && (dropped_count != 16'hffff)) begin
      dropped_count <= dropped_count + 16'd1;
    end
  end

endmodule
