// ============================================================================
// rfd_tb_arbiter.sv : motion-compensation arbiter model for four cores
// ============================================================================

module rfd_tb_arbiter
  import rfd_tb_pkg::*;
(
  input  logic        clk,
  output logic        mc_req_valid,
  output logic [63:0] mc_req_data,
  input  logic [3:0]  mc_req_ready
);

  bit      offered_refused = 0;
  random_c random;

  initial begin
    random = new("arbiter");
    mc_req_valid = 1'b0;
    mc_req_data  = '0;
  end

  // A request tied to configuration words goes in the cycle after the last
  // of them transfers, or waits for it.
  function automatic bit armed(mc_item_t item);
    if (item.after_config == 0) return 1;
    return config_words == item.after_config && config_last_cycle + 1 == cycle;
  endfunction

  // A core is offered only when its ready bit is high in this cycle, so a
  // refused request never waits on the port.
  always @(negedge clk) begin
    int eligible [$];
    int core;
    bit refused;

    // Refused requests past their last cycle are given up
    while (refused_queue.size() > 0 && refused_queue[0].last < cycle) begin
      void'(refused_queue.pop_front());
    end
    refused = refused_phase && refused_queue.size() > 0
           && refused_queue[0].first <= cycle
           && mc_req_ready[refused_queue[0].request[7:6]] === 1'b0;
    offered_refused <= refused;

    eligible.delete();
    for (int c = 0; c < 4; c++) begin
      if (core_queue[c].size() > 0 && mc_req_ready[c] === 1'b1
          && core_queue[c][0].not_before <= cycle && armed(core_queue[c][0])) begin
        eligible.push_back(c);
      end
    end

    if (refused) begin
      mc_req_valid <= 1'b1;
      mc_req_data  <= refused_queue[0].request;
    end else if (eligible.size() > 0) begin
      core = eligible[random.below(eligible.size())];
      mc_req_valid <= 1'b1;
      mc_req_data  <= core_queue[core][0].request;
    end else begin
      mc_req_valid <= 1'b0;
      mc_req_data[63:32] <= random.word();
      mc_req_data[31:0]  <= random.word();
    end
  end

  always @(posedge clk) begin
    int core;
    if (mc_req_valid && offered_refused) begin
      refused_offered++;
      void'(refused_queue.pop_front());
    end else if (mc_req_valid) begin
      core = int'(mc_req_data[7:6]);
      if (mc_req_ready[core] === 1'b1) begin
        void'(core_queue[core].pop_front());
      end
    end
  end

endmodule
