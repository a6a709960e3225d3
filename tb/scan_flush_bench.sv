// Scan flush of a stitched netlist: clocks, scan inputs and the check of every scan output
`timescale 1ns/1ps

module scan_flush_bench #(
  parameter int CHAINS = 2
) (
  output logic              clk,
  output logic              cfg_clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam real HALF_PERIOD = 5.0;
  localparam int MARKER_BITS = 8;
  localparam logic [0:MARKER_BITS-1] MARKER = 8'b1110_1000;
  localparam int MARGIN = 32;

  // Chain lengths in flops come from the plusargs length<c>; +cfg_chain=<c>
  // names the one chain clocked by cfg_clk.
  int length [CHAINS];
  int cfg_chain = -1;
  int first_known [CHAINS];
  int matched [CHAINS];
  int mismatches [CHAINS];
  int failures = 0;

  // marker, then 0011 repeated
  function automatic logic stream(int t);
    if (t < MARKER_BITS)
      return MARKER[t];
    return ((t - MARKER_BITS) % 4) >= 2;
  endfunction

  // Every flop inverts, so after edge j a chain of length L shows bit j-L of
  // the stream, inverted when L is odd, and unknown data before edge L.
  function automatic void check(int chain, int edge_count);
    logic expected;
    bit good;
    if (edge_count < length[chain]) begin
      expected = 1'bx;
      good = $isunknown(scan_out[chain]);
    end else begin
      expected = stream(edge_count - length[chain]) ^ length[chain][0];
      good = scan_out[chain] === expected;
    end
    if (first_known[chain] < 0 && !$isunknown(scan_out[chain]))
      first_known[chain] = edge_count;
    if (!good) begin
      mismatches[chain]++;
      if (mismatches[chain] <= 3)
        $error("chain %0d: %b after edge %0d, %b expected", chain, scan_out[chain], edge_count, expected);
    end else if (edge_count >= length[chain]) begin
      matched[chain]++;
    end
  endfunction

  // Shift one domain alone while the other chains must hold still.
  task automatic shift(bit on_cfg, int edges);
    logic [CHAINS-1:0] held_out;
    for (int j = 1; j <= edges; j++) begin
      for (int c = 0; c < CHAINS; c++)
        scan_in[c] = ((c == cfg_chain) == on_cfg) ? stream(j - 1) : 1'b0;
      held_out = scan_out;
      #HALF_PERIOD;
      if (on_cfg)
        cfg_clk = 1'b1;
      else
        clk = 1'b1;
      #HALF_PERIOD;
      clk = 1'b0;
      cfg_clk = 1'b0;
      for (int c = 0; c < CHAINS; c++) begin
        if ((c == cfg_chain) == on_cfg) begin
          check(c, j);
        end else if (scan_out[c] !== held_out[c]) begin
          failures++;
          $error("chain %0d moved on a %s edge", c, on_cfg ? "cfg_clk" : "clk");
        end
      end
    end
  endtask

  int longest [2];
  int window [CHAINS];

  initial begin
    clk = 1'b0;
    cfg_clk = 1'b0;
    scan_in = '0;
    void'($value$plusargs("cfg_chain=%d", cfg_chain));
    longest = '{0, 0};
    for (int c = 0; c < CHAINS; c++) begin
      first_known[c] = -1;
      matched[c] = 0;
      mismatches[c] = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) || length[c] < 1) begin
        failures++;
        $error("no length for chain %0d", c);
        length[c] = 1;
      end
      if (length[c] > longest[c == cfg_chain])
        longest[c == cfg_chain] = length[c];
    end

    #1;
    shift(1'b0, longest[0] + MARGIN);
    if (cfg_chain >= 0)
      shift(1'b1, longest[1] + MARGIN);

    for (int c = 0; c < CHAINS; c++) begin
      window[c] = (c == cfg_chain ? longest[1] : longest[0]) + MARGIN - length[c] + 1;
      $display("SCAN chain %0d: %0d flops on %s, first known after edge %0d, %0d of %0d samples matched, %0d mismatches",
               c, length[c], c == cfg_chain ? "cfg_clk" : "clk", first_known[c], matched[c], window[c],
               mismatches[c]);
      failures += mismatches[c];
      if (matched[c] != window[c]) begin
        failures++;
        $error("chain %0d: %0d of %0d samples matched", c, matched[c], window[c]);
      end
    end
    if (failures == 0)
      $display("SCAN PASS: %0d chains", CHAINS);
    else
      $display("SCAN FAIL: %0d failures", failures);
    $finish;
  end

endmodule
