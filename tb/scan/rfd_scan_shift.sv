// ============================================================================
// rfd_scan_shift.sv : scan pattern source and chain measurement
// ============================================================================

module rfd_scan_shift #(
  parameter int PORTS    = 20,
  parameter int DEPTH    = 2048,
  parameter int COMPARED = 256
) (
  input  logic             clk,
  output logic [PORTS-1:0] scan_in,
  input  logic [PORTS-1:0] scan_out,
  output logic             done
);

  // Expected shift and inversion by port, -1 where a port is unused
  int   shift [PORTS];
  bit   invert [PORTS];
  bit   link_invert [PORTS];
  bit   is_link [PORTS];
  int   cycles;
  int   failures;

  logic [PORTS-1:0] sent [DEPTH];
  logic [PORTS-1:0] seen [DEPTH];
  logic [31:0]      pattern [PORTS];

  // Expectations
  initial begin
    string text;
    int    first;
    int    second;

    cycles = 0;
    for (int port = 0; port < PORTS; port++) begin
      shift[port]   = -1;
      pattern[port] = 32'h9E37_79B9 ^ (32'(port + 1) * 32'h0101_0101);
      if ($value$plusargs($sformatf("chain%0d=%%s", port), text)) begin
        void'($sscanf(text, "%d,%d", first, second));
        shift[port]  = first;
        invert[port] = second[0];
      end else if ($value$plusargs($sformatf("link%0d=%%s", port), text)) begin
        void'($sscanf(text, "%d,%d", first, second));
        shift[port]       = 1;
        is_link[port]     = 1'b1;
        link_invert[port] = first[0];
        invert[port]      = first[0] ^ second[0];
      end
      if (shift[port] + COMPARED + 64 > cycles) cycles = shift[port] + COMPARED + 64;
    end
    if (cycles > DEPTH) begin
      $fatal(1, "chains of %0d flops need more than %0d cycles of record", cycles - COMPARED - 64, DEPTH);
    end
  end

  // New bit on every port at each falling edge
  initial begin
    done     = 1'b0;
    scan_in  = '0;
    failures = 0;
    #1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      for (int port = 0; port < PORTS; port++) begin
        pattern[port] ^= pattern[port] << 13;
        pattern[port] ^= pattern[port] >> 17;
        pattern[port] ^= pattern[port] << 5;
        sent[cycle][port] = pattern[port][0];
      end
      scan_in = sent[cycle];
    end
    measure();
    done = 1'b1;
  end

  // Every shift and inversion at which scan_out follows its own scan_in.
  // With a random pattern exactly one is found on a sound chain.
  task automatic measure();
    for (int port = 0; port < PORTS; port++) begin
      int found;
      int hits;
      bit found_invert;

      if (shift[port] < 0) continue;
      hits = 0;
      found   = 0;
      for (int delay = 1; delay + COMPARED <= cycles; delay++) begin
        bit   agree;
        logic flip;

        flip  = seen[delay][port] ^ sent[0][port];
        agree = !$isunknown(flip);
        for (int cycle = delay; agree && cycle < cycles; cycle++) begin
          if (seen[cycle][port] !== (sent[cycle - delay][port] ^ flip)) agree = 0;
        end
        if (agree) begin
          hits++;
          found        = delay;
          found_invert = flip;
        end
      end

      if (hits == 0) begin
        $error("scan_out[%0d] follows scan_in[%0d] at no shift of 1 to %0d cycles",
               port, port, cycles - COMPARED);
        failures++;
      end else if (hits > 1) begin
        $error("scan_out[%0d] follows scan_in[%0d] at %0d shifts", port, port, hits);
        failures++;
      end else if (shift[port] == 0) begin
        $error("scan_out[%0d] shifts by %0d, but the netlist holds no chain there", port, found);
        failures++;
      end else if (found != shift[port] || found_invert != invert[port]) begin
        $error("scan_out[%0d] shifts by %0d%s, the chain's %0d flops imply %0d%s", port, found,
               found_invert ? " inverted" : "", shift[port], shift[port], invert[port] ? " inverted" : "");
        failures++;
      end else if (is_link[port]) begin
        $display("partition port %0d: through u_decode%0d chain %0d and back, %sinverted",
                 port, port / 3, port % 3, found_invert ? "" : "not ");
      end else begin
        $display("chain %0d: %0d flops, scan_out %sinverted", port, found, found_invert ? "" : "not ");
      end
    end
  endtask

endmodule
