// ============================================================================
// rfd_tb_config.sv : configuration port driver
// ============================================================================

module rfd_tb_config
  import rfd_tb_pkg::*;
(
  input  logic        clk,
  output logic        cfg_in_valid,
  input  logic        cfg_in_ready,
  output logic [31:0] cfg_in_data,
  input  logic        cfg_out_valid,
  output logic        cfg_out_ready
);

  bit          accepted   = 0;
  bit          word_valid = 0;
  logic [31:0] word_data  = '0;
  random_c     random;

  initial begin
    random = new("config");
    cfg_in_valid  = 1'b0;
    cfg_in_data   = '0;
    cfg_out_ready = 1'b0;
  end

  always @(negedge clk) begin
    if (accepted) begin
      void'(config_queue.pop_front());
      word_valid = 0;
      accepted   = 0;
    end

    // A presented word stays until it transfers
    if (!word_valid) begin
      if (config_queue.size() > 0 && config_queue[0].not_before <= cycle
          && !random.chance(config_gap_pct)) begin
        word_valid = 1;
        word_data  = config_queue[0].word;
      end else begin
        word_data  = random.word();
      end
    end

    cfg_in_valid  <= word_valid;
    cfg_in_data   <= word_data;
    cfg_out_ready <= random.chance(config_ready_pct);
  end

  always @(posedge clk) begin
    if (cfg_in_valid && cfg_in_ready) accepted = 1;
  end

  // Used in reset only, where no word can transfer
  function automatic void flush();
    config_queue.delete();
    word_valid = 0;
    accepted   = 0;
  endfunction

endmodule
