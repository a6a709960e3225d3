// Reset synchronizers and the first core reset distribution register.
// Each reset is asserted and released through a two-flop synchronizer of its
// own clock. The core reset then passes this distribution register and one
// more register in every region (tiles, lane strips, sequencer, register
// file), so rst_n sampled at edge k acts at edge k+4 everywhere. In test_mode
// the tester drives both resets straight from the ports.
module rtu_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic cfg_clk,
  input  logic cfg_rst_n,
  input  logic test_mode,
  output logic core_rst_n,
  output logic cfg_sync_rst_n
);

  logic core_sync_n;
  logic core_select_n;
  logic cfg_port_sync_n;

  // core domain
  rtu_sync u_core_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (core_sync_n)
  );

  rtu_test_mux u_core_select (
    .test_mode    (test_mode),
    .test_value   (rst_n),
    .normal_value (core_sync_n),
    .selected     (core_select_n)
  );

  always_ff @(posedge clk) begin
    core_rst_n <= core_select_n;
  end

  // configuration domain
  rtu_sync u_cfg_sync (
    .clk      (cfg_clk),
    .data_in  (cfg_rst_n),
    .data_out (cfg_port_sync_n)
  );

  rtu_test_mux u_cfg_select (
    .test_mode    (test_mode),
    .test_value   (cfg_rst_n),
    .normal_value (cfg_port_sync_n),
    .selected     (cfg_sync_rst_n)
  );

endmodule
