// Matrix cache: one 256x128 single-port SRAM macro.
// In test_mode the output is a registered copy of the last write data, so
// scan capture never sees the array's unknown contents.
module rtu_matrix_ram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [93:0]  rdata
);

  logic [127:0] array_out;
  logic         write;
  logic         copy_clk;
  logic [93:0]  write_copy;

  fakeram_256x128 u_ram (
    .rd_out  (array_out),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

  // test copy
  assign write = ce & we;

  rtu_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (write),
    .scan_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    write_copy <= wdata[93:0];
  end

  // Bits [127:94] are reserved: stored, never read.
  assign rdata = test_mode ? write_copy : array_out[93:0];

endmodule
