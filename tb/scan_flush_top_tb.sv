// Scan flush of the placed top, with the tiles' own netlist or a model of their chains
`timescale 1ns/1ps

module scan_flush_top_tb;

  localparam int CHAINS = 34;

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
  rtu_top dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

endmodule
