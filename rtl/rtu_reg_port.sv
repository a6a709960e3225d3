// Configuration side of the register port.
// A four-phase request is captured and forwarded to the core through a
// synchronizer, and the core's acknowledge comes back through another one.
// The forward flag also serves as the pending flag (both are set and cleared
// together): only an acknowledge seen while it is set completes the request,
// so an acknowledge left over from an earlier request never sets reg_ack.
// reg_ack falls only after reg_req is seen low. The reset pin itself also
// clears the flag and holds the core's copy at 0, so a flag left over from
// power-up never reaches the core, whichever reset is released first.
module rtu_reg_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_pin_rst_n,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [3:0]  reg_addr,
  input  logic [1:0]  reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        core_forward,
  output logic        request_write,
  output logic [3:0]  request_addr,
  output logic [1:0]  request_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  logic forward;
  logic ack_sync;
  logic forward_set;
  logic ack_take;
  logic request_clk;

  rtu_sync u_ack_sync (
    .clk      (cfg_clk),
    .data_in  (core_ack),
    .data_out (ack_sync)
  );

  // handshake
  assign forward_set = cfg_rst_n & reg_req & ~reg_ack & ~forward & ~ack_sync;
  assign ack_take = ack_sync & forward;
  assign core_forward = forward & cfg_pin_rst_n;

  // The pin clears the flag from the first edge that samples it low. When
  // it is released, the synchronized reset is still low and holds
  // forward_set off, so the flag stays 0 whichever way the pin is seen.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n || !cfg_pin_rst_n)
      forward <= 1'b0;
    else if (forward_set)
      forward <= 1'b1;
    else if (ack_take)
      forward <= 1'b0;
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n)
      reg_ack <= 1'b0;
    else if (ack_take)
      reg_ack <= 1'b1;
    else if (!reg_req)
      reg_ack <= 1'b0;
  end

  // The core holds its read data until the next request, so it is stable
  // whenever the synchronized acknowledge is seen.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n)
      reg_rdata <= '0;
    else if (ack_take)
      reg_rdata <= core_rdata;
  end

  // request held for the core
  rtu_clock_gate u_request_gate (
    .clk         (cfg_clk),
    .enable      (forward_set),
    .scan_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= reg_write;
    request_addr <= reg_addr;
    request_wdata <= reg_wdata;
  end

endmodule
