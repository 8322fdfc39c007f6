// ============================================================================
// rfd_cfg_dec.sv : configuration packet decoder and frame table
// ============================================================================

module rfd_cfg_dec
  import rfd_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               port_block,
  input  logic               cfg_in_valid,
  output logic               cfg_in_ready,
  input  logic [31:0]        cfg_in_data,
  output logic               cfg_out_valid,
  input  logic               cfg_out_ready,
  output logic [31:0]        cfg_out_data,
  output frame_t [SLOTS-1:0] frame_table,
  output logic               cfg_pending,
  input  logic [15:0]        dropped_count
);

  localparam int RESPONSE_QUEUE = 4;

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  logic        accept_ready;
  logic        word_valid;
  logic [31:0] word;

  assign cfg_in_ready = accept_ready && !port_block;

  // word_valid needs no reset, since cfg_in_ready is low throughout reset
  always_ff @(posedge clk) begin
    word_valid <= cfg_in_valid && cfg_in_ready;
    word       <= cfg_in_data;
  end

  // ==========================================================================
  // Packet decode
  // ==========================================================================

  logic [3:0] opcode;
  logic [3:0] slot;
  logic [3:0] register;
  logic       expect_data;
  logic [3:0] write_slot;
  logic [3:0] write_register;
  logic       write_allowed;
  logic       data_word;
  logic       write_header;
  logic       read_header;
  logic       writable;
  logic       readable;
  logic       malformed;

  assign opcode   = word[31:28];
  assign slot     = word[27:24];
  assign register = word[23:20];

  assign writable = (register <= CFG_REG_WATERMARK);
  assign readable = writable
                 || (register == CFG_REG_DROPPED)
                 || (register == CFG_REG_MALFORMED);

  assign data_word    = word_valid && expect_data;
  assign write_header = word_valid && !expect_data && (opcode == CFG_OP_WRITE);
  assign read_header  = word_valid && !expect_data && (opcode == CFG_OP_READ);
  assign malformed    = word_valid && !expect_data
                     && !(write_header && writable)
                     && !(read_header && readable);

  always_ff @(posedge clk) begin
    if (reset) begin
      expect_data <= 1'b0;
    end else if (word_valid) begin
      expect_data <= write_header;
    end
  end

  always_ff @(posedge clk) begin
    if (write_header) begin
      write_slot     <= slot;
      write_register <= register;
      write_allowed  <= writable;
    end
  end

  // ==========================================================================
  // Write stage toward the frame table
  // ==========================================================================

  logic        update_valid;
  logic [3:0]  update_slot;
  logic [3:0]  update_register;
  logic [31:0] update_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= data_word && write_allowed;
    end
  end

  always_ff @(posedge clk) begin
    if (data_word) begin
      update_slot     <= write_slot;
      update_register <= write_register;
      update_data     <= word;
    end
  end

  // The table changes only at the end of a cycle with cfg_pending high, so a
  // reader that sees it low may sample the table in the next cycle as well.
  assign cfg_pending = (data_word && write_allowed) || update_valid;

  // ==========================================================================
  // Frame table
  // ==========================================================================

  // The table takes its reset from a local register, which shortens the
  // reset tree of its 1,680 bits. The first write after a reset reaches the
  // table two cycles after this copy falls.
  logic table_reset;

  always_ff @(posedge clk) begin
    table_reset <= reset;
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic selected;

    assign selected = update_valid && (update_slot == 4'(s));

    always_ff @(posedge clk) begin
      if (table_reset) begin
        frame_table[s] <= '0;
      end else if (selected) begin
        case (update_register)
          CFG_REG_LUMA_LO:   frame_table[s].luma_base[31:5]    <= update_data[31:5];
          CFG_REG_LUMA_HI:   frame_table[s].luma_base[39:32]   <= update_data[7:0];
          CFG_REG_CHROMA_LO: frame_table[s].chroma_base[31:5]  <= update_data[31:5];
          CFG_REG_CHROMA_HI: frame_table[s].chroma_base[39:32] <= update_data[7:0];
          CFG_REG_PITCH:     frame_table[s].pitch              <= update_data[23:5];
          CFG_REG_WATERMARK: frame_table[s].watermark          <= update_data[15:0];
          default: ;
        endcase
      end
    end
  end

  // ==========================================================================
  // MALFORMED counter
  // ==========================================================================

  logic [15:0] malformed_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      malformed_count <= '0;
    end else if (malformed && (malformed_count != 16'hffff)) begin
      malformed_count <= malformed_count + 16'd1;
    end
  end

  // ==========================================================================
  // Read stage
  // ==========================================================================

  // Slot and register are held one-hot, so the read-back mux is a plain
  // AND-OR tree with no decode in front of it.
  logic              lookup_valid;
  logic [SLOTS-1:0]  lookup_slot;
  logic [7:0]        lookup_field;
  logic [7:0]        field;
  frame_t            lookup_entry;
  logic [31:0]       lookup_data;

  always_comb begin
    field = '0;
    case (register)
      CFG_REG_LUMA_LO:   field[0] = 1'b1;
      CFG_REG_LUMA_HI:   field[1] = 1'b1;
      CFG_REG_CHROMA_LO: field[2] = 1'b1;
      CFG_REG_CHROMA_HI: field[3] = 1'b1;
      CFG_REG_PITCH:     field[4] = 1'b1;
      CFG_REG_WATERMARK: field[5] = 1'b1;
      CFG_REG_DROPPED:   field[6] = 1'b1;
      CFG_REG_MALFORMED: field[7] = 1'b1;
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= read_header;
    end
  end

  always_ff @(posedge clk) begin
    if (read_header) begin
      lookup_slot  <= SLOTS'(1) << slot;
      lookup_field <= field;
    end
  end

  always_comb begin
    lookup_entry = '0;
    for (int s = 0; s < SLOTS; s++) begin
      lookup_entry = lookup_entry | (frame_table[s] & {$bits(frame_t){lookup_slot[s]}});
    end
  end

  always_comb begin
    lookup_data = '0;
    lookup_data = lookup_data | ({32{lookup_field[0]}} & {lookup_entry.luma_base[31:5], 5'd0});
    lookup_data = lookup_data | ({32{lookup_field[1]}} & {24'd0, lookup_entry.luma_base[39:32]});
    lookup_data = lookup_data | ({32{lookup_field[2]}} & {lookup_entry.chroma_base[31:5], 5'd0});
    lookup_data = lookup_data | ({32{lookup_field[3]}} & {24'd0, lookup_entry.chroma_base[39:32]});
    lookup_data = lookup_data | ({32{lookup_field[4]}} & {8'd0, lookup_entry.pitch, 5'd0});
    lookup_data = lookup_data | ({32{lookup_field[5]}} & {16'd0, lookup_entry.watermark});
    lookup_data = lookup_data | ({32{lookup_field[6]}} & {16'd0, dropped_count});
    lookup_data = lookup_data | ({32{lookup_field[7]}} & {16'd0, malformed_count});
  end

  // ==========================================================================
  // Response queue at the pins
  // ==========================================================================

  // Responses wait in a small circular queue behind the output register.
  // cfg_out_ready then only enables the output register and moves the read
  // pointer, which keeps the path from the pin short.
  logic [31:0] response [RESPONSE_QUEUE];
  logic [1:0]  response_write;
  logic [1:0]  response_read;
  logic [2:0]  response_count;
  logic        out_valid;
  logic        out_load;
  logic [2:0]  reads_in_flight;

  assign cfg_out_valid = out_valid && !port_block;
  assign out_load      = (!out_valid || cfg_out_ready) && (response_count != '0);

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      response[response_write] <= lookup_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      response_write <= '0;
      response_read  <= '0;
      response_count <= '0;
      out_valid      <= 1'b0;
    end else begin
      if (lookup_valid) begin
        response_write <= response_write + 2'd1;
      end
      if (out_load) begin
        response_read <= response_read + 2'd1;
      end
      if (lookup_valid && !out_load) begin
        response_count <= response_count + 3'd1;
      end else if (!lookup_valid && out_load) begin
        response_count <= response_count - 3'd1;
      end
      if (out_load) begin
        out_valid <= 1'b1;
      end else if (cfg_out_valid && cfg_out_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      cfg_out_data <= response[response_read];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!lookup_valid || out_load || (response_count < 3'(RESPONSE_QUEUE)))
        else $error("response queue overflow");
    end
  end

  // Words taken in this cycle and the next are both counted as reads. With
  // two stages ahead of the queue, ready then falls only while a response
  // waits on cfg_out.
  assign reads_in_flight = 3'(read_header) + 3'(lookup_valid) + response_count + 3'(out_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      accept_ready <= 1'b1;
    end else begin
      accept_ready <= reads_in_flight <= 3'(RESPONSE_QUEUE - 1);
    end
  end

endmodule
