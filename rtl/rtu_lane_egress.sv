// East-strip result register of one lane
module rtu_lane_egress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        out_valid,
  input  logic        out_hit,
  input  logic [11:0] out_distance,
  input  logic [17:0] out_tag,
  output logic        res_valid,
  output logic        res_hit,
  output logic [11:0] res_distance,
  output logic [17:0] res_tag
);

  logic rst_local_n;
  logic result_valid;

  // region reset
  always_ff @(posedge clk) begin
    rst_local_n <= rst_n;
  end

  // result register
  assign result_valid = rst_local_n & out_valid;

  always_ff @(posedge clk) begin
    if (!rst_local_n)
      res_valid <= 1'b0;
    else
      res_valid <= out_valid;
  end

  // The data is ungated and zeroed with its valid. At the edge where reset
  // acts, the tile can still present a valid result, and res_valid is forced
  // low then, so the data must be dropped with it.
  always_ff @(posedge clk) begin
    res_hit <= result_valid & out_hit;
    res_distance <= result_valid ? out_distance : '0;
    res_tag <= result_valid ? out_tag : '0;
  end

endmodule
