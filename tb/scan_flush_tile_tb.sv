// Scan flush of the placed lane tile
`timescale 1ns/1ps

module scan_flush_tile_tb;

  localparam int CHAINS = 2;

  logic              clk;
  logic              cfg_clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  scan_flush_bench #(
    .CHAINS (CHAINS)
  ) bench (
    .clk      (clk),
    .cfg_clk  (cfg_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // The functional inputs are left open: scan_en selects every flop's scan
  // input, so their unknown values never reach a chain.
  rtu_tile dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
