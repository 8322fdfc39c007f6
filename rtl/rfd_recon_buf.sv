// ============================================================================
// rfd_recon_buf.sv : two reconstruction banks with lane write arbitration
// ============================================================================

module rfd_recon_buf
  import rfd_pkg::*;
(
  input  logic                           clk,
  input  logic [LANES-1:0]               write_request,
  input  logic [LANES-1:0]               write_bank,
  input  logic [LANES-1:0][7:0]          write_addr,
  input  logic [LANES-1:0][WORD_W-1:0]   write_data,
  output logic [LANES-1:0]               write_grant,
  input  logic                           read_valid,
  input  logic                           read_bank,
  input  logic [7:0]                     read_addr,
  output logic [WORD_W-1:0]              read_data
);

  logic [1:0][LANES-1:0]  grant;
  logic [1:0]             write_busy;
  logic [1:0][WORD_W-1:0] bank_read_data;
  logic                   read_bank_q;

  for (genvar b = 0; b < 2; b++) begin : g_bank

    // ========================================================================
    // Write arbitration
    // ========================================================================

    // Writes win over the return's read, and the lowest lane wins among
    // writes. A lane finishes a word at most every 13 cycles, so no lane
    // waits long enough to lose its word.
    logic [LANES-1:0]  request;
    logic [7:0]        address;
    logic [WORD_W-1:0] data;

    assign request = write_request & ~(write_bank ^ {LANES{1'(b)}});

    always_comb begin
      grant[b] = '0;
      for (int l = 0; l < LANES; l++) begin
        if (request[l] && (grant[b] == '0)) begin
          grant[b][l] = 1'b1;
        end
      end
    end

    always_comb begin
      address = '0;
      data    = '0;
      for (int l = 0; l < LANES; l++) begin
        address = address | (write_addr[l] & {8{grant[b][l]}});
        data    = data | (write_data[l] & {WORD_W{grant[b][l]}});
      end
    end

    assign write_busy[b] = |request;

    // ========================================================================
    // Bank memory
    // ========================================================================

    logic read_here;

    assign read_here = read_valid && (read_bank == 1'(b));

    rfd_sram_256x128 u_bank (
      .clk        (clk),
      .enable     (write_busy[b] || read_here),
      .write      (write_busy[b]),
      .address    (write_busy[b] ? address : read_addr),
      .write_data (data),
      .read_data  (bank_read_data[b])
    );

  end

  assign write_grant = grant[0] | grant[1];

  // Read data is valid in the cycle after the read only
  always_ff @(posedge clk) begin
    read_bank_q <= read_bank;
  end

  assign read_data = read_bank_q ? bank_read_data[1] : bank_read_data[0];

endmodule
