// Ray transform and box-test unit: lane tiles with their ingress and egress
// strips, the matrix cache with its sequencer, and the register port.
// A group sampled at edge n drives res_ for the next block to sample at edge
// n+12. The matrix goes from the cache through the decompress wiring to every
// tile's matrix pins with no register between.
module rtu_top #(
  parameter int LANES = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  cfg_clk,
  input  logic                  cfg_rst_n,
  input  logic                  ray_valid,
  input  logic [7:0]            ray_instance,
  input  logic [LANES-1:0]      ray_lane_valid,
  input  logic [36*LANES-1:0]   ray_origin,
  input  logic [6*LANES-1:0]    ray_origin_exp,
  input  logic [24*LANES-1:0]   ray_direction,
  input  logic [36*LANES-1:0]   ray_anchor,
  input  logic [6*LANES-1:0]    ray_node_exp,
  input  logic [36*LANES-1:0]   ray_box_lo,
  input  logic [36*LANES-1:0]   ray_box_hi,
  input  logic [18*LANES-1:0]   ray_tag,
  input  logic                  fill_valid,
  input  logic [7:0]            fill_index,
  input  logic [127:0]          fill_data,
  output logic [LANES-1:0]      res_valid,
  output logic [LANES-1:0]      res_hit,
  output logic [12*LANES-1:0]   res_distance,
  output logic [18*LANES-1:0]   res_tag,
  input  logic                  reg_req,
  input  logic                  reg_write,
  input  logic [3:0]            reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [2*LANES+1:0]    scan_in,
  output logic [2*LANES+1:0]    scan_out
);

  // Wide enough for a count of up to 31 lanes.
  localparam int COUNT_WIDTH = 5;

  logic                   core_rst_n;
  logic                   cfg_sync_rst_n;
  logic                   group_valid;
  logic [LANES-1:0]       lane_pending;
  logic                   ram_ce;
  logic                   ram_we;
  logic [7:0]             ram_addr;
  logic [127:0]           ram_wdata;
  logic [93:0]            ram_rdata;
  logic [71:0]            mat_rotation;
  logic [5:0]             mat_exponent;
  logic [15:0]            mat_error;
  logic                   mat_unfilled;
  logic                   event_group;
  logic [COUNT_WIDTH-1:0] event_pairs;
  logic                   event_fill;
  logic                   event_collision;
  logic                   forward;
  logic                   request_write;
  logic [3:0]             request_addr;
  logic [1:0]             request_wdata;
  logic                   core_ack;
  logic [31:0]            core_rdata;

  // resets
  rtu_reset u_reset (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .test_mode      (test_mode),
    .core_rst_n     (core_rst_n),
    .cfg_sync_rst_n (cfg_sync_rst_n)
  );

  // matrix cache
  rtu_sequencer #(
    .LANES       (LANES),
    .COUNT_WIDTH (COUNT_WIDTH)
  ) u_sequencer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .ray_valid       (ray_valid),
    .ray_instance    (ray_instance),
    .fill_valid      (fill_valid),
    .fill_index      (fill_index),
    .fill_data       (fill_data),
    .lane_pending    (lane_pending),
    .group_valid     (group_valid),
    .ram_ce          (ram_ce),
    .ram_we          (ram_we),
    .ram_addr        (ram_addr),
    .ram_wdata       (ram_wdata),
    .unfilled        (mat_unfilled),
    .event_group     (event_group),
    .event_pairs     (event_pairs),
    .event_fill      (event_fill),
    .event_collision (event_collision)
  );

  rtu_matrix_ram u_matrix_ram (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .ce        (ram_ce),
    .we        (ram_we),
    .addr      (ram_addr),
    .wdata     (ram_wdata),
    .rdata     (ram_rdata)
  );

  rtu_decompress u_decompress (
    .entry        (ram_rdata),
    .mat_rotation (mat_rotation),
    .mat_exponent (mat_exponent),
    .mat_error    (mat_error)
  );

  // lanes
  for (genvar i = 0; i < LANES; i++) begin : lane
    logic        lane_valid;
    logic [35:0] lane_origin;
    logic [5:0]  lane_origin_exp;
    logic [23:0] lane_direction;
    logic [35:0] lane_anchor;
    logic [5:0]  lane_node_exp;
    logic [35:0] lane_box_lo;
    logic [35:0] lane_box_hi;
    logic [17:0] lane_tag;
    logic        out_valid;
    logic        out_hit;
    logic [11:0] out_distance;
    logic [17:0] out_tag;

    rtu_lane_ingress u_ingress (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .group_valid     (group_valid),
      .ray_lane_valid  (ray_lane_valid[i]),
      .ray_origin      (ray_origin[36*i+:36]),
      .ray_origin_exp  (ray_origin_exp[6*i+:6]),
      .ray_direction   (ray_direction[24*i+:24]),
      .ray_anchor      (ray_anchor[36*i+:36]),
      .ray_node_exp    (ray_node_exp[6*i+:6]),
      .ray_box_lo      (ray_box_lo[36*i+:36]),
      .ray_box_hi      (ray_box_hi[36*i+:36]),
      .ray_tag         (ray_tag[18*i+:18]),
      .lane_pending    (lane_pending[i]),
      .lane_valid      (lane_valid),
      .lane_origin     (lane_origin),
      .lane_origin_exp (lane_origin_exp),
      .lane_direction  (lane_direction),
      .lane_anchor     (lane_anchor),
      .lane_node_exp   (lane_node_exp),
      .lane_box_lo     (lane_box_lo),
      .lane_box_hi     (lane_box_hi),
      .lane_tag        (lane_tag)
    );

    rtu_tile u_tile (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .scan_in         (scan_in[2*i+:2]),
      .scan_out        (scan_out[2*i+:2]),
      .lane_valid      (lane_valid),
      .lane_origin     (lane_origin),
      .lane_origin_exp (lane_origin_exp),
      .lane_direction  (lane_direction),
      .lane_anchor     (lane_anchor),
      .lane_node_exp   (lane_node_exp),
      .lane_box_lo     (lane_box_lo),
      .lane_box_hi     (lane_box_hi),
      .lane_tag        (lane_tag),
      .mat_rotation    (mat_rotation),
      .mat_exponent    (mat_exponent),
      .mat_error       (mat_error),
      .mat_unfilled    (mat_unfilled),
      .out_valid       (out_valid),
      .out_hit         (out_hit),
      .out_distance    (out_distance),
      .out_tag         (out_tag)
    );

    rtu_lane_egress u_egress (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .out_valid    (out_valid),
      .out_hit      (out_hit),
      .out_distance (out_distance),
      .out_tag      (out_tag),
      .res_valid    (res_valid[i]),
      .res_hit      (res_hit[i]),
      .res_distance (res_distance[12*i+:12]),
      .res_tag      (res_tag[18*i+:18])
    );
  end

  // register port
  rtu_reg_port u_reg_port (
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_sync_rst_n),
    .cfg_pin_rst_n (cfg_rst_n),
    .scan_en       (scan_en),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata[1:0]),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .core_forward  (forward),
    .request_write (request_write),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .core_ack      (core_ack),
    .core_rdata    (core_rdata)
  );

  rtu_reg_file #(
    .LANES       (LANES),
    .COUNT_WIDTH (COUNT_WIDTH)
  ) u_reg_file (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .forward         (forward),
    .request_write   (request_write),
    .request_addr    (request_addr),
    .request_wdata   (request_wdata),
    .core_ack        (core_ack),
    .core_rdata      (core_rdata),
    .event_group     (event_group),
    .event_pairs     (event_pairs),
    .event_fill      (event_fill),
    .event_collision (event_collision),
    .event_unfilled  (mat_unfilled),
    .res_hit         (res_hit)
  );

  // The flow stitches the chains, the central and configuration ones included.
  assign scan_out[2*LANES+1:2*LANES] = 2'b00;

endmodule
