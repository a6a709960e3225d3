// Four-state check of rtu_top: no unknown output after reset, from an all-X start
`timescale 1ns/1ps

module four_state_tb;

  localparam int LANES = 16;
  localparam int LATENCY = 12;
  localparam int ACCESS_LIMIT = 100;

  // Both resets are sampled low from edge 1 (k = 1). res_valid is cleared at
  // core edge k+4 and the result data two edges later, and the configuration
  // side clears reg_ack and reg_rdata at its edge k+2.
  localparam int CORE_CLEAR = 5;
  localparam int DATA_CLEAR = 7;
  localparam int CFG_CLEAR = 3;

  localparam logic [7:0] ENTRY = 8'd5;

  logic                  clk = 1'b0;
  logic                  cfg_clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  cfg_rst_n = 1'b0;
  logic                  ray_valid = 1'b0;
  logic [7:0]            ray_instance = '0;
  logic [LANES-1:0]      ray_lane_valid = '0;
  logic [36*LANES-1:0]   ray_origin = '0;
  logic [6*LANES-1:0]    ray_origin_exp = '0;
  logic [24*LANES-1:0]   ray_direction = '0;
  logic [36*LANES-1:0]   ray_anchor = '0;
  logic [6*LANES-1:0]    ray_node_exp = '0;
  logic [36*LANES-1:0]   ray_box_lo = '0;
  logic [36*LANES-1:0]   ray_box_hi = '0;
  logic [18*LANES-1:0]   ray_tag = '0;
  logic                  fill_valid = 1'b0;
  logic [7:0]            fill_index = '0;
  logic [127:0]          fill_data = '0;
  logic [LANES-1:0]      res_valid;
  logic [LANES-1:0]      res_hit;
  logic [12*LANES-1:0]   res_distance;
  logic [18*LANES-1:0]   res_tag;
  logic                  reg_req = 1'b0;
  logic                  reg_write = 1'b0;
  logic [3:0]            reg_addr = '0;
  logic [31:0]           reg_wdata = '0;
  logic                  reg_ack;
  logic [31:0]           reg_rdata;
  logic                  scan_en = 1'b0;
  logic                  test_mode = 1'b0;
  logic [2*LANES+1:0]    scan_in = '0;
  logic [2*LANES+1:0]    scan_out;

  rtu_top #(
    .LANES (LANES)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .ray_valid      (ray_valid),
    .ray_instance   (ray_instance),
    .ray_lane_valid (ray_lane_valid),
    .ray_origin     (ray_origin),
    .ray_origin_exp (ray_origin_exp),
    .ray_direction  (ray_direction),
    .ray_anchor     (ray_anchor),
    .ray_node_exp   (ray_node_exp),
    .ray_box_lo     (ray_box_lo),
    .ray_box_hi     (ray_box_hi),
    .ray_tag        (ray_tag),
    .fill_valid     (fill_valid),
    .fill_index     (fill_index),
    .fill_data      (fill_data),
    .res_valid      (res_valid),
    .res_hit        (res_hit),
    .res_distance   (res_distance),
    .res_tag        (res_tag),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // clocks, 909 ps and 5 ns, with no common phase
  always begin
    #0.455 clk = 1'b1;
    #0.454 clk = 1'b0;
  end

  initial begin
    #1.3;
    forever begin
      #2.5 cfg_clk = 1'b1;
      #2.5 cfg_clk = 1'b0;
    end
  end

  // edge counts from the first edge that samples the resets low
  int core_edge = 0;
  int cfg_edge = 0;

  always @(posedge clk) core_edge <= core_edge + 1;
  always @(posedge cfg_clk) cfg_edge <= cfg_edge + 1;

  // Each reset is held for +reset_edges=N edges of its clock (1 by default).
  int reset_edges = 1;

  // checks, in the middle of every core cycle
  bit core_quiet = 1'b1;
  bit cfg_quiet = 1'b1;
  int failures = 0;
  int core_checks = 0;
  int data_checks = 0;
  int cfg_checks = 0;
  int unknown_at_start = 0;
  int results_seen = 0;

  always @(negedge clk) begin
    if ($isunknown({res_valid, res_hit, res_distance, res_tag, reg_ack, reg_rdata}))
      unknown_at_start += (core_edge < CORE_CLEAR) ? 1 : 0;

    // Until the first group and the first request, the outputs must also be 0.
    if (core_edge >= CORE_CLEAR) begin
      core_checks++;
      if ($isunknown(res_valid) || (core_quiet && res_valid != '0)) begin
        failures++;
        $error("after core edge %0d: res_valid = %b", core_edge, res_valid);
      end
    end

    if (core_edge >= DATA_CLEAR) begin
      data_checks++;
      if ($isunknown({res_hit, res_distance, res_tag})) begin
        failures++;
        $error("after core edge %0d: unknown result data, res_hit = %b", core_edge, res_hit);
      end
      if (core_quiet && {res_hit, res_distance, res_tag} != '0) begin
        failures++;
        $error("after core edge %0d: result data not 0 before the first group", core_edge);
      end
    end

    if (cfg_edge >= CFG_CLEAR) begin
      cfg_checks++;
      if ($isunknown({reg_ack, reg_rdata}) || (cfg_quiet && {reg_ack, reg_rdata} != '0)) begin
        failures++;
        $error("after cfg edge %0d: reg_ack = %b, reg_rdata = %h", cfg_edge, reg_ack, reg_rdata);
      end
    end

    if (!$isunknown(res_valid))
      results_seen += $countones(res_valid);
  end

  // identity rotation (64 at em = 33), error bound of half an LSB
  function automatic logic [127:0] identity_entry();
    logic [127:0] entry;
    entry = '0;
    entry[7:0] = 8'd64;
    entry[39:32] = 8'd64;
    entry[71:64] = 8'd64;
    entry[77:72] = 6'd33;
    entry[93:78] = 16'd128;
    return entry;
  endfunction

  // one pair for every lane, a different ray in each
  task automatic present_group();
    for (int i = 0; i < LANES; i++) begin
      ray_origin[36*i+:36] = {12'sd40, -12'sd25, 12'(i * 7)};
      ray_origin_exp[6*i+:6] = 6'd10;
      ray_direction[24*i+:24] = {8'sd20, 8'sd30, 8'(100 - i)};
      ray_anchor[36*i+:36] = {12'sd100, 12'sd90, 12'sd80};
      ray_node_exp[6*i+:6] = 6'd10;
      ray_box_lo[36*i+:36] = {12'd10, 12'd20, 12'd30};
      ray_box_hi[36*i+:36] = {12'd400, 12'd500, 12'd600};
      ray_tag[18*i+:18] = 18'(i + 18'h2a00);
    end
    ray_instance = ENTRY;
    ray_lane_valid = '1;
    ray_valid = 1'b1;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  logic [31:0] groups_read;
  int request_edge;

  // both resets from the first edge on, each released on its own clock
  initial begin
    void'($value$plusargs("reset_edges=%d", reset_edges));
    fork
      begin
        wait (core_edge >= reset_edges);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        wait (cfg_edge >= reset_edges);
        @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
      end
    join
  end

  initial begin
    // idle until both releases have reached every region
    wait (rst_n && cfg_rst_n && core_edge >= CORE_CLEAR);
    idle(10);
    $display("FOUR-STATE resets held for %0d edges, %0d unknown samples before the reset acted",
             reset_edges, unknown_at_start);

    // one fill, then one group on the filled entry
    fill_valid = 1'b1;
    fill_index = ENTRY;
    fill_data = identity_entry();
    @(negedge clk);
    fill_valid = 1'b0;
    fill_data = '0;
    idle(3);

    core_quiet = 1'b0;
    present_group();
    @(negedge clk);
    ray_valid = 1'b0;
    ray_lane_valid = '0;
    idle(LATENCY + 8);

    // read GROUPS through the register port
    @(negedge cfg_clk);
    reg_addr = 4'd3;
    reg_write = 1'b0;
    reg_req = 1'b1;
    cfg_quiet = 1'b0;
    request_edge = core_edge;
    while (reg_ack !== 1'b1) begin
      @(negedge cfg_clk);
      if (core_edge > request_edge + ACCESS_LIMIT) begin
        failures++;
        $error("no reg_ack by core edge %0d", core_edge);
        break;
      end
    end
    groups_read = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0 && core_edge <= request_edge + 2 * ACCESS_LIMIT)
      @(negedge cfg_clk);
    idle(10);

    // the run must have carried traffic, or the checks above saw nothing
    if (results_seen != LANES) begin
      failures++;
      $error("%0d results seen, %0d expected", results_seen, LANES);
    end
    if (groups_read !== 32'd1) begin
      failures++;
      $error("GROUPS read %h, 1 expected", groups_read);
    end
    if (unknown_at_start == 0) begin
      failures++;
      $error("no output was unknown before the reset acted, so the start was not all-X");
    end

    $display("FOUR-STATE checked res_valid from core edge %0d on (%0d cycles), res_hit, res_distance and res_tag from edge %0d (%0d cycles)",
             CORE_CLEAR, core_checks, DATA_CLEAR, data_checks);
    $display("FOUR-STATE checked reg_ack and reg_rdata from cfg edge %0d on (%0d core cycles)", CFG_CLEAR, cfg_checks);
    $display("FOUR-STATE traffic: %0d results from one group after one fill, GROUPS read as %0d", results_seen, groups_read);
    if (failures == 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL: %0d failures", failures);
    $finish;
  end

endmodule
