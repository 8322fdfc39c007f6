// ============================================================================
// rfd_decode_miter.sv : original and mutated partition, proof top
// ============================================================================

module rfd_decode_miter
  import rfd_pkg::*;
#(
  parameter int          DEAL_GAP   = PARTITIONS,
  parameter bit          FREE_DATA  = 1'b1,
  parameter logic [23:0] WORD_ORDER = 24'o76543210
) (
  input logic         free_valid,
  input logic [255:0] free_data,
  input logic         free_credit
);

  logic clk;
  logic first = 1'b1;

  rfd_formal_clock u_clock (
    .clk (clk)
  );

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         ready;
  logic         rst_n;
  logic         dsp_valid;
  logic [255:0] dsp_data;
  logic         ret_credit;
  logic         scan_en;
  logic [2:0]   scan_in;

  logic         gold_dsp_credit;
  logic         gold_ret_valid;
  logic [127:0] gold_ret_data;
  logic [2:0]   gold_scan_out;
  logic         mutant_dsp_credit;
  logic         mutant_ret_valid;
  logic [127:0] mutant_ret_data;
  logic [2:0]   mutant_scan_out;

  rfd_decode_env #(
    .DEAL_GAP  (DEAL_GAP),
    .FREE_DATA (FREE_DATA)
  ) u_env (
    .clk             (clk),
    .free_valid      (free_valid),
    .free_data       (free_data),
    .free_credit     (free_credit),
    .partition_reset (u_gold.reset),
    .dsp_credit      (gold_dsp_credit),
    .ret_valid       (gold_ret_valid),
    .ready           (ready),
    .rst_n           (rst_n),
    .dsp_valid       (dsp_valid),
    .dsp_data        (dsp_data),
    .ret_credit      (ret_credit),
    .scan_en         (scan_en),
    .scan_in         (scan_in)
  );

  rfd_decode u_gold (
    .clk        (clk),
    .rst_n      (rst_n),
    .dsp_valid  (dsp_valid),
    .dsp_data   (dsp_data),
    .dsp_credit (gold_dsp_credit),
    .ret_valid  (gold_ret_valid),
    .ret_data   (gold_ret_data),
    .ret_credit (ret_credit),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (gold_scan_out)
  );

  rfd_decode_mutant u_mutant (
    .clk        (clk),
    .rst_n      (rst_n),
    .dsp_valid  (dsp_valid),
    .dsp_data   (dsp_data),
    .dsp_credit (mutant_dsp_credit),
    .ret_valid  (mutant_ret_valid),
    .ret_data   (mutant_ret_data),
    .ret_credit (ret_credit),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (mutant_scan_out)
  );

  // ==========================================================================
  // Memories
  // ==========================================================================

  // The macros hold no state here. Their read data is free and the same in
  // both copies, which is sound while both copies drive the same pins.
  logic [2:0] macro_same;

  always_comb begin
    assume (u_gold.u_queue.u_queue_ram.u_macro.rd_out
            == u_mutant.u_queue.u_queue_ram.u_macro.rd_out);
    assume (u_gold.u_recon.g_bank[0].u_bank.u_macro.rd_out
            == u_mutant.u_recon.g_bank[0].u_bank.u_macro.rd_out);
    assume (u_gold.u_recon.g_bank[1].u_bank.u_macro.rd_out
            == u_mutant.u_recon.g_bank[1].u_bank.u_macro.rd_out);
  end

  assign macro_same[0] = pins_same(
    u_gold.u_queue.u_queue_ram.u_macro.ce_in, u_mutant.u_queue.u_queue_ram.u_macro.ce_in,
    u_gold.u_queue.u_queue_ram.u_macro.we_in, u_mutant.u_queue.u_queue_ram.u_macro.we_in,
    u_gold.u_queue.u_queue_ram.u_macro.addr_in == u_mutant.u_queue.u_queue_ram.u_macro.addr_in,
    u_gold.u_queue.u_queue_ram.u_macro.wd_in == u_mutant.u_queue.u_queue_ram.u_macro.wd_in);

  for (genvar b = 0; b < 2; b++) begin : g_bank_pins
    assign macro_same[1 + b] = pins_same(
      u_gold.u_recon.g_bank[b].u_bank.u_macro.ce_in, u_mutant.u_recon.g_bank[b].u_bank.u_macro.ce_in,
      u_gold.u_recon.g_bank[b].u_bank.u_macro.we_in, u_mutant.u_recon.g_bank[b].u_bank.u_macro.we_in,
      u_gold.u_recon.g_bank[b].u_bank.u_macro.addr_in == u_mutant.u_recon.g_bank[b].u_bank.u_macro.addr_in,
      u_gold.u_recon.g_bank[b].u_bank.u_macro.wd_in == u_mutant.u_recon.g_bank[b].u_bank.u_macro.wd_in);
  end

  // Address and data count only when the macro is enabled for them
  function automatic logic pins_same(logic gold_enable, logic mutant_enable,
                                     logic gold_write, logic mutant_write,
                                     logic address_same, logic data_same);
    return (gold_enable == mutant_enable)
        && (!gold_enable || ((gold_write == mutant_write) && address_same))
        && (!(gold_enable && gold_write) || data_same);
  endfunction

  // ==========================================================================
  // State relation
  // ==========================================================================

  // Both copies start in the same arbitrary state with reset asserted. From
  // the first reset on, the relation below holds in every step, and it is
  // asserted so that induction can take it as given for the steps before.
  // A lane's slot select, term, pack register and held word may differ
  // while they cannot reach a port.
  logic             common;
  logic             same;
  logic             related;
  logic [LANES-1:0] lane_same;
  logic [LANES-1:0] lane_related;
  logic             queue_same;
  logic             recon_same;
  logic             return_same;
  logic             return_related;
  logic [LANES-1:0] head_lane;

  assign head_lane = u_gold.u_return.head_lane;

  assign common = queue_same && recon_same
    && (u_gold.reset == u_mutant.reset)
    && (u_gold.in_valid == u_mutant.in_valid)
    && (u_gold.in_data == u_mutant.in_data)
    && (u_gold.u_in_gate.u_icg.enable_latched == u_mutant.u_in_gate.u_icg.enable_latched);

  assign same = common && return_same && (&lane_same);

  assign related = common && return_related && (&lane_related)
    && (head_lane != '0) && ((head_lane & (head_lane - 1'b1)) == '0);

  always_comb begin
    if (first) begin
      assume (same && u_gold.reset);
    end
  end

  // Segment queue
  assign queue_same = (u_gold.u_queue.write_ptr == u_mutant.u_queue.write_ptr)
    && (u_gold.u_queue.read_ptr == u_mutant.u_queue.read_ptr)
    && (u_gold.u_queue.count == u_mutant.u_queue.count)
    && (u_gold.u_queue.read_q == u_mutant.u_queue.read_q)
    && (u_gold.u_queue.read_lane_q == u_mutant.u_queue.read_lane_q)
    && (u_gold.u_queue.read_bank_q == u_mutant.u_queue.read_bank_q)
    && (u_gold.u_queue.read_base_q == u_mutant.u_queue.read_base_q)
    && (u_gold.u_queue.next_lane == u_mutant.u_queue.next_lane)
    && (u_gold.u_queue.next_bank == u_mutant.u_queue.next_bank)
    && (u_gold.u_queue.alloc_base[0] == u_mutant.u_queue.alloc_base[0])
    && (u_gold.u_queue.alloc_base[1] == u_mutant.u_queue.alloc_base[1])
    && (u_gold.u_queue.dsp_credit == u_mutant.u_queue.dsp_credit);

  // Reconstruction banks
  assign recon_same = (u_gold.u_recon.read_bank_q == u_mutant.u_recon.read_bank_q);

  // Return stream, with the word count mapped when its order is mutated
  logic [LANES-1:0] pending_same;

  for (genvar l = 0; l < LANES; l++) begin : g_pending
    assign pending_same[l] = (u_gold.u_return.pending[l] == u_mutant.u_return.pending[l]);
  end

  logic return_rest_same;

  assign return_rest_same = (&pending_same)
    && (u_gold.u_return.head_lane == u_mutant.u_return.head_lane)
    && (u_gold.u_return.head_bank == u_mutant.u_return.head_bank)
    && (u_gold.u_return.read_ptr[0] == u_mutant.u_return.read_ptr[0])
    && (u_gold.u_return.read_ptr[1] == u_mutant.u_return.read_ptr[1])
    && (u_gold.u_return.pending_any == u_mutant.u_return.pending_any)
    && (u_gold.u_return.outstanding == u_mutant.u_return.outstanding)
    && (u_gold.u_return.credit == u_mutant.u_return.credit)
    && (u_gold.u_return.read_q == u_mutant.u_return.read_q)
    && (u_gold.u_return.ret_valid == u_mutant.u_return.ret_valid)
    && (u_gold.u_return.ret_data == u_mutant.u_return.ret_data)
    && (u_gold.u_return.u_ret_gate.u_icg.enable_latched == u_mutant.u_return.u_ret_gate.u_icg.enable_latched);

  assign return_same = return_rest_same
    && (u_gold.u_return.head_word == u_mutant.u_return.head_word);

  assign return_related = return_rest_same
    && (u_gold.u_return.head_word <= 3'd4)
    && (u_mutant.u_return.head_word == WORD_ORDER[3 * u_gold.u_return.head_word +: 3]);

  // Lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane_relation
    logic                 busy;
    logic [5:0]           index;
    logic [137:12]        pack_fresh;
    logic                 slots_same;
    logic                 gates_same;
    logic                 control_same;

    assign busy  = u_gold.g_lane[l].u_lane.busy;
    assign index = u_gold.g_lane[l].u_lane.index;

    // Bits shifted in since the segment started
    always_comb begin
      for (int b = 12; b <= 137; b++) begin
        pack_fresh[b] = (137 - b) < (10 * int'(index));
      end
    end

    assign slots_same =
         (u_gold.g_lane[l].u_lane.g_slot[0].data == u_mutant.g_lane[l].u_lane.g_slot[0].data)
      && (u_gold.g_lane[l].u_lane.g_slot[0].bank == u_mutant.g_lane[l].u_lane.g_slot[0].bank)
      && (u_gold.g_lane[l].u_lane.g_slot[0].base == u_mutant.g_lane[l].u_lane.g_slot[0].base)
      && (u_gold.g_lane[l].u_lane.g_slot[1].data == u_mutant.g_lane[l].u_lane.g_slot[1].data)
      && (u_gold.g_lane[l].u_lane.g_slot[1].bank == u_mutant.g_lane[l].u_lane.g_slot[1].bank)
      && (u_gold.g_lane[l].u_lane.g_slot[1].base == u_mutant.g_lane[l].u_lane.g_slot[1].base);

    assign gates_same =
         (u_gold.g_lane[l].u_lane.g_slot[0].u_slot_gate.u_icg.enable_latched
          == u_mutant.g_lane[l].u_lane.g_slot[0].u_slot_gate.u_icg.enable_latched)
      && (u_gold.g_lane[l].u_lane.g_slot[1].u_slot_gate.u_icg.enable_latched
          == u_mutant.g_lane[l].u_lane.g_slot[1].u_slot_gate.u_icg.enable_latched)
      && (u_gold.g_lane[l].u_lane.u_pack_gate.u_icg.enable_latched
          == u_mutant.g_lane[l].u_lane.u_pack_gate.u_icg.enable_latched)
      && (u_gold.g_lane[l].u_lane.u_word_gate.u_icg.enable_latched
          == u_mutant.g_lane[l].u_lane.u_word_gate.u_icg.enable_latched);

    assign control_same = slots_same && gates_same
      && (busy == u_mutant.g_lane[l].u_lane.busy)
      && (index == u_mutant.g_lane[l].u_lane.index)
      && (u_gold.g_lane[l].u_lane.loaded == u_mutant.g_lane[l].u_lane.loaded)
      && (u_gold.g_lane[l].u_lane.sample == u_mutant.g_lane[l].u_lane.sample)
      && (u_gold.g_lane[l].u_lane.word_valid == u_mutant.g_lane[l].u_lane.word_valid);

    assign lane_same[l] = control_same
      && (u_gold.g_lane[l].u_lane.current == u_mutant.g_lane[l].u_lane.current)
      && (u_gold.g_lane[l].u_lane.term == u_mutant.g_lane[l].u_lane.term)
      && (u_gold.g_lane[l].u_lane.pack == u_mutant.g_lane[l].u_lane.pack)
      && (u_gold.g_lane[l].u_lane.word_data == u_mutant.g_lane[l].u_lane.word_data)
      && (u_gold.g_lane[l].u_lane.word_bank == u_mutant.g_lane[l].u_lane.word_bank)
      && (u_gold.g_lane[l].u_lane.word_addr == u_mutant.g_lane[l].u_lane.word_addr);

    // An idle lane has cleared its slots and index, so its next load sets
    // the slot select afresh.
    assign lane_related[l] = control_same
      && (busy || ((index == '0) && (u_gold.g_lane[l].u_lane.loaded == '0)))
      && (!busy || (u_gold.g_lane[l].u_lane.current == u_mutant.g_lane[l].u_lane.current))
      && (!busy || (index == '0)
          || (u_gold.g_lane[l].u_lane.term == u_mutant.g_lane[l].u_lane.term))
      && (((u_gold.g_lane[l].u_lane.pack ^ u_mutant.g_lane[l].u_lane.pack) & pack_fresh) == '0)
      && (!u_gold.g_lane[l].u_lane.word_valid
          || ((u_gold.g_lane[l].u_lane.word_data == u_mutant.g_lane[l].u_lane.word_data)
              && (u_gold.g_lane[l].u_lane.word_bank == u_mutant.g_lane[l].u_lane.word_bank)
              && (u_gold.g_lane[l].u_lane.word_addr == u_mutant.g_lane[l].u_lane.word_addr)));
  end

  // ==========================================================================
  // Property
  // ==========================================================================

  // One property, so that a prover sees the whole relation at once. The
  // outputs count in every cycle, valid or not.
  logic outputs_same;

  assign outputs_same = (gold_dsp_credit == mutant_dsp_credit)
    && (gold_ret_valid == mutant_ret_valid)
    && (gold_ret_data == mutant_ret_data)
    && (gold_scan_out == mutant_scan_out);

  always_comb begin
    assert (outputs_same && (&macro_same) && (related || (same && u_gold.reset)));
  end

endmodule
