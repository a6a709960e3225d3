// West-strip input ranks of one lane.
// Rank 1 captures the pair at edge 1 and rank 2 holds it at edge 2 while the
// matrix cache is read, so the pair reaches the tile's align logic together
// with the matrix. Rank 1 sees only the lane's own valid pin and marks the
// pair pending, and rank 2 qualifies it with the group valid that the
// sequencer registers beside the ray_valid pin. Each data rank sits behind
// its own clock gate.
module rtu_lane_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        group_valid,
  input  logic        ray_lane_valid,
  input  logic [35:0] ray_origin,
  input  logic [5:0]  ray_origin_exp,
  input  logic [23:0] ray_direction,
  input  logic [35:0] ray_anchor,
  input  logic [5:0]  ray_node_exp,
  input  logic [35:0] ray_box_lo,
  input  logic [35:0] ray_box_hi,
  input  logic [17:0] ray_tag,
  output logic        lane_pending,
  output logic        lane_valid,
  output logic [35:0] lane_origin,
  output logic [5:0]  lane_origin_exp,
  output logic [23:0] lane_direction,
  output logic [35:0] lane_anchor,
  output logic [5:0]  lane_node_exp,
  output logic [35:0] lane_box_lo,
  output logic [35:0] lane_box_hi,
  output logic [17:0] lane_tag
);

  logic        rst_local_n;
  logic        pair_accept;
  logic        rank1_clk;
  logic        rank2_clk;
  logic [35:0] rank1_origin;
  logic [5:0]  rank1_origin_exp;
  logic [23:0] rank1_direction;
  logic [35:0] rank1_anchor;
  logic [5:0]  rank1_node_exp;
  logic [35:0] rank1_box_lo;
  logic [35:0] rank1_box_hi;
  logic [17:0] rank1_tag;

  // region reset
  always_ff @(posedge clk) begin
    rst_local_n <= rst_n;
  end

  // rank 1
  always_ff @(posedge clk) begin
    if (!rst_local_n)
      lane_pending <= 1'b0;
    else
      lane_pending <= ray_lane_valid;
  end

  // Rank 1 also loads when ray_lane_valid comes without ray_valid. That data
  // is never used, because group_valid from the same edge is then 0 and rank
  // 2 stays closed.
  rtu_clock_gate u_rank1_gate (
    .clk         (clk),
    .enable      (ray_lane_valid),
    .scan_enable (scan_en),
    .gated_clk   (rank1_clk)
  );

  always_ff @(posedge rank1_clk) begin
    rank1_origin <= ray_origin;
    rank1_origin_exp <= ray_origin_exp;
    rank1_direction <= ray_direction;
    rank1_anchor <= ray_anchor;
    rank1_node_exp <= ray_node_exp;
    rank1_box_lo <= ray_box_lo;
    rank1_box_hi <= ray_box_hi;
    rank1_tag <= ray_tag;
  end

  // rank 2
  assign pair_accept = lane_pending & group_valid;

  always_ff @(posedge clk) begin
    if (!rst_local_n)
      lane_valid <= 1'b0;
    else
      lane_valid <= pair_accept;
  end

  rtu_clock_gate u_rank2_gate (
    .clk         (clk),
    .enable      (pair_accept),
    .scan_enable (scan_en),
    .gated_clk   (rank2_clk)
  );

  always_ff @(posedge rank2_clk) begin
    lane_origin <= rank1_origin;
    lane_origin_exp <= rank1_origin_exp;
    lane_direction <= rank1_direction;
    lane_anchor <= rank1_anchor;
    lane_node_exp <= rank1_node_exp;
    lane_box_lo <= rank1_box_lo;
    lane_box_hi <= rank1_box_hi;
    lane_tag <= rank1_tag;
  end

endmodule
