// Self-checking top-level testbench of the ray transform and box-test unit
`timescale 1ns/1ps

module rtu_top_tb;

  localparam int LANES = 16;
  localparam int LATENCY = 12;
  localparam int RING = 64;
  localparam int RECORDS = 16384;
  localparam int MATRICES = 1024;
  localparam int SEQUENCE_LINES = 512;
  localparam int MAX_EDGES = 32768;
  localparam int POOL_BASE = 0;
  localparam int ARITH_BASE = 4096;
  localparam int TWINS_BASE = 6144;
  localparam int CORNERS_BASE = 8192;
  localparam int POOL_MATRICES = 16;
  localparam int UNFILLED = -1;
  localparam logic [31:0] ID_VALUE = 32'h5254_5500 + LANES;

  // A variable bound keeps the simulator from unrolling every lane loop at each call
  int lane_count = LANES;

  // DUT ports
  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  cfg_clk = 1'b0;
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

  rtu_top dut (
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

  // Run control and error reporting

  string test_name = "";
  int unsigned seed = 1;
  real period_ns = 0.909;
  int errors = 0;
  bit finished = 1'b0;
  int clk_edges = 0;
  int driven_edge = 0;
  int checks_from = -1;
  int first_accepted_edge = -1;
  int reset_acts_edge = -1;
  int release_acts_edge = -1;
  realtime release_acts_time = 0;
  bit core_in_reset = 1'b1;
  int results_checked = 0;
  int latency_min = 1000;
  int latency_max = -1;
  int latency_count = 0;
  int first_result_edge = -1;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 20)
      $display("ERROR at %0.3f ns, clk edge %0d: %s", $realtime, clk_edges, message);
    if (errors == 200) begin
      $display("BENCH FAIL: too many errors");
      $error("too many errors");
      $finish;
    end
  endtask

  task automatic finish_run();
    if (latency_count == 0)
      fail("no result came out");
    else if (latency_min != LATENCY || latency_max != LATENCY)
      fail($sformatf("latency from %0d to %0d cycles, specified %0d", latency_min, latency_max, LATENCY));
    $display("FIGURE latency_cycles %0d", latency_max);
    finished = 1'b1;
    if (errors == 0) begin
      $display("%s: %0d results checked, %0d clk cycles", test_name, results_checked, clk_edges);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("%0d errors", errors);
    end
    $finish;
  endtask

  // Clocks. clk takes its period from +period_ns, cfg_clk runs at 5 ns from an unrelated phase.

  real clk_high_ns;
  real clk_low_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    clk_high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    forever begin
      #(clk_low_ns);
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  initial begin
    #1.37;
    forever begin
      cfg_clk = 1'b1;
      #2.5;
      cfg_clk = 1'b0;
      #2.5;
    end
  end

  // Test data

  logic [255:0] records [0:RECORDS-1];
  logic [127:0] matrices [0:MATRICES-1];
  logic [511:0] sequence_lines [0:SEQUENCE_LINES-1];
  int pool_first [0:MATRICES-1];
  int pool_count [0:MATRICES-1];
  int pool_cursor [0:MATRICES-1];
  int arith_count = 0;
  int directed_count = 0;
  int corner_count = 0;

  // Pair records as tests/cases/gen_cases.py lays them out: [197:0] the lane's port fields with
  // the tag on top, {[221:220], [205:198]} matrix id, [206] hit, [218:207] distance, [219] directed,
  // [255] present
  function automatic int record_matrix(input int index);
    return int'({records[index][221:220], records[index][205:198]});
  endfunction

  function automatic bit record_hit(input int index);
    return records[index][206];
  endfunction

  function automatic logic [11:0] record_distance(input int index);
    return records[index][218:207];
  endfunction

  task automatic load_data();
    for (int index = 0; index < RECORDS; index++)
      records[index] = '0;
    for (int index = 0; index < SEQUENCE_LINES; index++)
      sequence_lines[index] = '0;
    for (int index = 0; index < MATRICES; index++) begin
      matrices[index] = '0;
      pool_first[index] = 0;
      pool_count[index] = 0;
      pool_cursor[index] = 0;
    end
    $readmemh("tests/cases/matrices.hex", matrices);
    $readmemh("tests/cases/pairs.hex", records, POOL_BASE);
    $readmemh("tests/cases/arith.hex", records, ARITH_BASE);
    $readmemh("tests/cases/twins.hex", records, TWINS_BASE);
    $readmemh("tests/cases/corners.hex", records, CORNERS_BASE);
    $readmemh("tests/cases/sequence.hex", sequence_lines);

    for (int index = 0; index < RECORDS; index++) begin
      if (records[index][255] === 1'b1 && int'(records[index][197:180]) != index)
        fail($sformatf("record %0d carries tag %0d", index, records[index][197:180]));
    end
    for (int index = POOL_BASE; index < ARITH_BASE && records[index][255] === 1'b1; index++) begin
      if (pool_count[record_matrix(index)] == 0)
        pool_first[record_matrix(index)] = index;
      pool_count[record_matrix(index)]++;
    end
    for (int index = ARITH_BASE; index < TWINS_BASE && records[index][255] === 1'b1; index++) begin
      arith_count++;
      directed_count += int'(records[index][219]);
    end
    for (int index = CORNERS_BASE; index < RECORDS && records[index][255] === 1'b1; index++)
      corner_count++;
    for (int id = 0; id < POOL_MATRICES; id++) begin
      if (pool_count[id] < LANES)
        fail($sformatf("pair pool of matrix %0d has %0d pairs", id, pool_count[id]));
    end
    if (arith_count == 0 || directed_count < 8 || corner_count == 0)
      fail($sformatf("%0d arithmetic cases loaded, %0d of them directed, and %0d corner cases", arith_count,
                     directed_count, corner_count));
  endtask

  // Random numbers, the same sequence in every simulator

  int unsigned random_state = 1;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % limit);
  endfunction

  // Core-side stimulus, set after a rising clk edge and applied at the next falling edge

  bit next_rst_n = 1'b0;
  bit next_group = 1'b0;
  logic [7:0] next_instance = '0;
  logic [LANES-1:0] next_mask = '0;
  int next_record [0:LANES-1];
  bit next_fill = 1'b0;
  int sequence_line = -1;
  logic [7:0] next_fill_index = '0;
  int next_fill_matrix = 0;

  // Bench view of the core

  int entry_matrix [0:255];
  int copy_matrix = UNFILLED;
  bit count_enable = 1'b1;
  bit status_collision = 1'b0;
  bit status_unfilled = 1'b0;
  int unsigned count_groups = 0;
  int unsigned count_pairs = 0;
  int unsigned count_hits = 0;
  int unsigned count_fills = 0;
  int unsigned count_collisions = 0;
  int unsigned count_unfilled = 0;

  // Every counted event since time zero, whatever the count enable, by the edge that sampled it.
  // Index i is the counter at register address 3 + i.
  localparam int COUNTERS = 6;
  localparam int EVENT_GROUPS = 0;
  localparam int EVENT_PAIRS = 1;
  localparam int EVENT_HITS = 2;
  localparam int EVENT_FILLS = 3;
  localparam int EVENT_COLLISIONS = 4;
  localparam int EVENT_UNFILLED = 5;
  int counter_lag [0:COUNTERS-1] = '{2, 3, 14, 2, 2, 2};
  string counter_name [0:COUNTERS-1] = '{"GROUPS", "PAIRS", "HITS", "FILLS", "COLLISIONS", "UNFILLED"};
  int unsigned event_total [0:COUNTERS-1] = '{0, 0, 0, 0, 0, 0};
  int unsigned events_by_edge [0:MAX_EDGES-1][0:COUNTERS-1];

  // Idle cycles carry a pair on every lane, taken from the corner records
  bit idle_pairs = 1'b0;

  // Expected results by the edge that samples them, and what went in by edge

  bit expect_valid [0:RING-1][0:LANES-1];
  bit expect_hit [0:RING-1][0:LANES-1];
  logic [11:0] expect_distance [0:RING-1][0:LANES-1];
  logic [17:0] expect_tag [0:RING-1][0:LANES-1];
  bit sent_valid [0:RING-1][0:LANES-1];
  logic [17:0] sent_tag [0:RING-1][0:LANES-1];
  bit rst_sampled [0:RING-1];

  int last_fill_edge = -100;
  int unsigned accepted_groups_by_edge [0:MAX_EDGES-1];
  shortint results_by_edge [0:MAX_EDGES-1];
  bit fill_by_edge [0:MAX_EDGES-1];
  realtime edge_time [0:MAX_EDGES-1];

  always @(posedge clk) begin
    clk_edges = clk_edges + 1;
    if (clk_edges < MAX_EDGES)
      edge_time[clk_edges] = $realtime;
  end

  // rst_n sampled at edge k acts at edge k + 4, or k + 2 in test_mode with its synchronizer bypassed
  int core_reset_delay = 4;

  function automatic bit reset_acts_at(input int edge_number);
    if (edge_number <= 4)
      return 1'b1;
    return !rst_sampled[(edge_number - core_reset_delay) % RING];
  endfunction

  function automatic int popcount(input logic [LANES-1:0] mask);
    int total = 0;
    for (int lane = 0; lane < lane_count; lane++)
      total += int'(mask[lane]);
    return total;
  endfunction

  // Results as sampled by the next block at edge upcoming
  task automatic check_results(input int upcoming);
    int slot = upcoming % RING;
    int found;
    int outputs = 0;

    for (int lane = 0; lane < lane_count; lane++) begin
      if (checks_from >= 0 && upcoming >= checks_from) begin
        if (res_valid[lane] !== expect_valid[slot][lane]) begin
          fail($sformatf("lane %0d res_valid %b, expected %b (tag %h)", lane, res_valid[lane],
                         expect_valid[slot][lane], expect_tag[slot][lane]));
        end else if (expect_valid[slot][lane]) begin
          if (res_tag[18*lane +: 18] !== expect_tag[slot][lane] || res_hit[lane] !== expect_hit[slot][lane] ||
              res_distance[12*lane +: 12] !== expect_distance[slot][lane])
            fail($sformatf("lane %0d tag %h hit %b distance %0d, expected tag %h hit %b distance %0d", lane,
                           res_tag[18*lane +: 18], res_hit[lane], res_distance[12*lane +: 12],
                           expect_tag[slot][lane], expect_hit[slot][lane], expect_distance[slot][lane]));
          results_checked++;
        end else if (res_hit[lane] !== 1'b0 || res_distance[12*lane +: 12] !== '0 || res_tag[18*lane +: 18] !== '0) begin
          fail($sformatf("lane %0d not valid but hit %b distance %h tag %h", lane, res_hit[lane],
                         res_distance[12*lane +: 12], res_tag[18*lane +: 18]));
        end
      end

      // latency: the pair with this tag on this lane LATENCY edges earlier, else the nearest one
      if (res_valid[lane] === 1'b1 && checks_from >= 0 && upcoming >= checks_from) begin
        found = -1;
        if (sent_valid[(upcoming - LATENCY) % RING][lane] &&
            sent_tag[(upcoming - LATENCY) % RING][lane] === res_tag[18*lane +: 18])
          found = LATENCY;
        for (int back = 1; back < RING - 1 && back < upcoming && found < 0; back++) begin
          if (sent_valid[(upcoming - back) % RING][lane] && sent_tag[(upcoming - back) % RING][lane] === res_tag[18*lane +: 18])
            found = back;
        end
        if (found < 0) begin
          fail($sformatf("lane %0d result with tag %h that no recent pair carried", lane, res_tag[18*lane +: 18]));
        end else begin
          latency_count++;
          if (found < latency_min)
            latency_min = found;
          if (found > latency_max)
            latency_max = found;
        end
        outputs++;
      end
      expect_valid[slot][lane] = 1'b0;
    end
    if (outputs > 0 && first_result_edge < 0)
      first_result_edge = upcoming;
    if (upcoming < MAX_EDGES)
      results_by_edge[upcoming] = shortint'(outputs);
  endtask

  task automatic clear_core_state();
    for (int slot = 0; slot < RING; slot++) begin
      for (int lane = 0; lane < lane_count; lane++)
        expect_valid[slot][lane] = 1'b0;
    end
    for (int entry = 0; entry < 256; entry++)
      entry_matrix[entry] = UNFILLED;
    count_enable = 1'b1;
    status_collision = 1'b0;
    status_unfilled = 1'b0;
    count_groups = 0;
    count_pairs = 0;
    count_hits = 0;
    count_fills = 0;
    count_collisions = 0;
    count_unfilled = 0;
  endtask

  // The matrix a group on an entry meets: the entry's own, or in test_mode the copy of the last
  // accepted fill for every valid entry
  function automatic int entry_source(input int entry_index);
    if (test_mode !== 1'b1 || entry_matrix[entry_index] == UNFILLED)
      return entry_matrix[entry_index];
    return copy_matrix;
  endfunction

  task automatic accept_group(input int upcoming);
    int slot = (upcoming + LATENCY) % RING;
    int matrix_id = entry_source(next_instance);
    bit unfilled = (matrix_id == UNFILLED);
    int index;
    logic [13:0] model_result;

    if (test_mode === 1'b1 && entry_matrix[next_instance] != UNFILLED && copy_matrix == UNFILLED)
      fail("bench error: a group on a valid entry in test_mode before any fill");

    for (int lane = 0; lane < lane_count; lane++) begin
      index = next_record[lane];
      expect_valid[slot][lane] = next_mask[lane];
      expect_tag[slot][lane] = records[index][197:180];
      if (unfilled) begin
        expect_hit[slot][lane] = 1'b1;
        expect_distance[slot][lane] = '0;
      end else begin
        if (next_mask[lane] && record_matrix(index) != matrix_id)
          fail($sformatf("bench sent record %0d of matrix %0d to entry %0d holding matrix %0d", index,
                         record_matrix(index), next_instance, matrix_id));
        expect_hit[slot][lane] = record_hit(index);
        expect_distance[slot][lane] = record_distance(index);
      end

      // a line of the model's own sequence must agree with what the bench worked out
      if (sequence_line >= 0) begin
        model_result = sequence_lines[sequence_line][250 + 14*lane +: 14];
        if (model_result[0] !== next_mask[lane] ||
            (next_mask[lane] && {model_result[13:1]} !== {expect_distance[slot][lane], expect_hit[slot][lane]}))
          fail($sformatf("sequence line %0d lane %0d: model gives %h, bench expects valid %b hit %b distance %0d",
                         sequence_line, lane, model_result, next_mask[lane], expect_hit[slot][lane],
                         expect_distance[slot][lane]));
      end
      if (next_mask[lane] && expect_hit[slot][lane]) begin
        event_total[EVENT_HITS]++;
        if (count_enable)
          count_hits++;
      end
    end
    event_total[EVENT_GROUPS]++;
    event_total[EVENT_PAIRS] += popcount(next_mask);
    if (unfilled)
      event_total[EVENT_UNFILLED]++;
    if (count_enable) begin
      count_groups++;
      count_pairs += popcount(next_mask);
      if (unfilled)
        count_unfilled++;
    end
    if (unfilled)
      status_unfilled = 1'b1;
  endtask

  task automatic drive_lane(input int lane, input logic [255:0] word);
    ray_origin[36*lane +: 36] = word[35:0];
    ray_origin_exp[6*lane +: 6] = word[41:36];
    ray_direction[24*lane +: 24] = word[65:42];
    ray_anchor[36*lane +: 36] = word[101:66];
    ray_node_exp[6*lane +: 6] = word[107:102];
    ray_box_lo[36*lane +: 36] = word[143:108];
    ray_box_hi[36*lane +: 36] = word[179:144];
    ray_tag[18*lane +: 18] = word[197:180];
  endtask

  task automatic drive_lanes();
    for (int lane = 0; lane < lane_count; lane++)
      drive_lane(lane, records[next_record[lane]]);
  endtask

  task automatic drive_idle_lanes(input int upcoming);
    for (int lane = 0; lane < lane_count; lane++)
      drive_lane(lane, records[CORNERS_BASE + (upcoming * LANES + lane) % corner_count]);
  endtask

  // One core cycle: check what edge upcoming samples, then drive what it must sample
  always @(negedge clk) begin
    int upcoming;
    int slot;
    bit acts;

    upcoming = clk_edges + 1;
    slot = upcoming % RING;
    check_results(upcoming);

    rst_n = next_rst_n;
    rst_sampled[slot] = next_rst_n;

    acts = reset_acts_at(upcoming);
    if (acts && upcoming > 4) begin
      if (!core_in_reset)
        reset_acts_edge = upcoming;
      if (checks_from < 0)
        checks_from = upcoming + 1;
      clear_core_state();
      core_in_reset = 1'b1;
    end else if (!acts && core_in_reset) begin
      core_in_reset = 1'b0;
      release_acts_edge = upcoming;
      release_acts_time = $realtime + clk_low_ns;
      first_accepted_edge = -1;
    end

    for (int lane = 0; lane < lane_count; lane++)
      sent_valid[slot][lane] = 1'b0;
    // idle cycles carry junk in the qualified fields, which must be ignored
    ray_valid = next_group;
    ray_instance = next_group ? next_instance : 8'(upcoming * 37);
    ray_lane_valid = next_group ? next_mask : idle_pairs ? '1 : LANES'(upcoming * 40503);
    if (next_group)
      drive_lanes();
    else if (idle_pairs)
      drive_idle_lanes(upcoming);
    if (next_group && !acts) begin
      accept_group(upcoming);
      for (int lane = 0; lane < lane_count; lane++) begin
        sent_valid[slot][lane] = next_mask[lane];
        sent_tag[slot][lane] = records[next_record[lane]][197:180];
      end
      if (first_accepted_edge < 0)
        first_accepted_edge = upcoming;
    end

    fill_valid = next_fill;
    fill_index = next_fill ? next_fill_index : 8'(upcoming * 11);
    fill_data = matrices[next_fill ? next_fill_matrix : upcoming % POOL_MATRICES];
    if (next_fill && !acts) begin
      if (next_group) begin
        event_total[EVENT_COLLISIONS]++;
        if (count_enable)
          count_collisions++;
        status_collision = 1'b1;
      end else begin
        entry_matrix[next_fill_index] = next_fill_matrix;
        copy_matrix = next_fill_matrix;
        event_total[EVENT_FILLS]++;
        if (count_enable)
          count_fills++;
        last_fill_edge = upcoming;
      end
    end

    if (upcoming < MAX_EDGES) begin
      accepted_groups_by_edge[upcoming] = count_groups;
      for (int counter = 0; counter < COUNTERS; counter++)
        events_by_edge[upcoming][counter] = event_total[counter];
      fill_by_edge[upcoming] = next_fill;
    end
    next_group = 1'b0;
    next_fill = 1'b0;
    driven_edge = upcoming;
  end

  // Stimulus helpers, called just after a rising clk edge

  task automatic tick(input int cycles = 1);
    repeat (cycles) @(posedge clk);
  endtask

  // Returns once the falling edge has applied the pending group and fill
  task automatic apply();
    do
      @(posedge clk);
    while (next_group || next_fill);
  endtask

  // Next pairs of a matrix's pool, in turn
  task automatic pool_lanes(input int matrix_id);
    for (int lane = 0; lane < lane_count; lane++) begin
      next_record[lane] = pool_first[matrix_id] + pool_cursor[matrix_id];
      pool_cursor[matrix_id] = (pool_cursor[matrix_id] + 1) % pool_count[matrix_id];
    end
  endtask

  // Pairs for the matrix the entry holds now
  task automatic lanes_for(input int entry_index);
    pool_lanes(entry_source(entry_index) == UNFILLED ? next_random() % POOL_MATRICES : entry_source(entry_index));
  endtask

  task automatic group(input int entry_index, input logic [LANES-1:0] mask);
    next_group = 1'b1;
    next_instance = 8'(entry_index);
    next_mask = mask;
    apply();
  endtask

  task automatic pool_group(input int entry_index, input logic [LANES-1:0] mask = '1);
    lanes_for(entry_index);
    group(entry_index, mask);
  endtask

  task automatic fill(input int entry, input int matrix_id);
    next_fill = 1'b1;
    next_fill_index = 8'(entry);
    next_fill_matrix = matrix_id;
    apply();
  endtask

  // A group and a fill sampled at the same edge
  task automatic group_with_fill(input int entry_index, input logic [LANES-1:0] mask, input int entry,
                                 input int matrix_id);
    next_fill = 1'b1;
    next_fill_index = 8'(entry);
    next_fill_matrix = matrix_id;
    group(entry_index, mask);
  endtask

  task automatic drain();
    tick(LATENCY + 6);
  endtask

  // Configuration side

  int cfg_edges = 0;
  bit cfg_sampled [0:RING-1];
  bit cfg_checks = 1'b0;
  realtime cfg_access_end = -1;
  realtime last_ack_time = 0;
  realtime last_request_time = 0;
  logic last_ack_seen = 1'b0;

  logic req_sampled = 1'b0;
  realtime ack_rise_time = 0;

  always @(posedge reg_ack)
    ack_rise_time = $realtime;

  always @(posedge cfg_clk) begin
    cfg_edges = cfg_edges + 1;
    cfg_sampled[cfg_edges % RING] = cfg_rst_n;
    req_sampled = reg_req;
  end

  // cfg_rst_n sampled at cfg edge k acts at edge k + 2, or at edge k itself in test_mode
  int cfg_reset_delay = 2;

  function automatic bit cfg_reset_acts_at(input int edge_number);
    if (edge_number <= 2)
      return 1'b1;
    return !cfg_sampled[(edge_number - cfg_reset_delay) % RING];
  endfunction

  // reg_ack rises only for a request, both outputs are zero while the port is in reset, and
  // reg_rdata changes only in the cycle where reg_ack rises
  logic [31:0] last_rdata_seen = '0;

  always @(negedge cfg_clk) begin
    bit in_reset;

    in_reset = cfg_reset_acts_at(cfg_edges) && cfg_edges > 2;
    if (in_reset) begin
      cfg_checks = 1'b1;
      if (reg_ack !== 1'b0 || reg_rdata !== 32'h0)
        fail($sformatf("configuration side in reset but reg_ack %b reg_rdata %h", reg_ack, reg_rdata));
    end
    if (cfg_checks) begin
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1)
        fail("reg_ack unknown");
      if (reg_ack === 1'b1 && last_ack_seen === 1'b0 && req_sampled !== 1'b1)
        fail("reg_ack rose without a request");
      if (!in_reset && !(reg_ack === 1'b1 && last_ack_seen === 1'b0) && reg_rdata !== last_rdata_seen)
        fail($sformatf("reg_rdata changed from %h to %h without a rising reg_ack", last_rdata_seen, reg_rdata));
    end
    last_ack_seen = reg_ack;
    last_rdata_seen = reg_rdata;
  end

  task automatic cfg_tick(input int cycles = 1);
    repeat (cycles) @(negedge cfg_clk);
  endtask

  // Register requester. One process runs every access, so that the handshake is not copied into
  // each caller. An access requested where the previous one ended starts in that same cycle.
  bit access_pending = 1'b0;
  bit access_write;
  logic [3:0] access_address;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  int access_hold = 0;

  initial begin
    int waited;
    forever begin
      wait (access_pending);
      if ($realtime != cfg_access_end)
        @(negedge cfg_clk);
      reg_req = 1'b1;
      reg_write = access_write;
      reg_addr = access_address;
      reg_wdata = access_wdata;
      last_request_time = $realtime;
      waited = 0;
      do begin
        @(negedge cfg_clk);
        waited++;
        if (waited > 400) begin
          fail($sformatf("no reg_ack for the %s of address %0d", access_write ? "write" : "read", access_address));
          break;
        end
      end while (reg_ack !== 1'b1);
      last_ack_time = $realtime;
      access_rdata = reg_rdata;
      if (access_write && reg_rdata !== 32'h0)
        fail($sformatf("reg_rdata %h after a write", reg_rdata));
      repeat (access_hold) begin
        @(negedge cfg_clk);
        if (reg_ack !== 1'b1 || reg_rdata !== access_rdata)
          fail("reg_ack or reg_rdata changed while reg_req was held");
      end
      reg_req = 1'b0;
      waited = 0;
      do begin
        @(negedge cfg_clk);
        waited++;
        if (reg_ack === 1'b1 && reg_rdata !== access_rdata)
          fail("reg_rdata changed while reg_ack was high");
        if (waited > 400) begin
          fail("reg_ack stays high after reg_req fell");
          break;
        end
      end while (reg_ack !== 1'b0);
      cfg_access_end = $realtime;
      access_pending = 1'b0;
    end
  end

  task automatic reg_access(input bit write, input logic [3:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, input int hold = 0);
    access_write = write;
    access_address = address;
    access_wdata = wdata;
    access_hold = hold;
    access_pending = 1'b1;
    wait (!access_pending);
    rdata = access_rdata;
  endtask

  task automatic reg_write_word(input logic [3:0] address, input logic [31:0] wdata);
    logic [31:0] ignored;
    reg_access(1'b1, address, wdata, ignored);
    if (address == 4'd1) begin
      count_enable = wdata[0];
      if (wdata[1])
        clear_counters();
    end else if (address == 4'd2) begin
      if (wdata[0])
        status_collision = 1'b0;
      if (wdata[1])
        status_unfilled = 1'b0;
    end
  endtask

  task automatic reg_expect(input logic [3:0] address, input logic [31:0] expected, input string what = "");
    logic [31:0] value;
    reg_access(1'b0, address, 32'h0, value);
    if (value !== expected)
      fail($sformatf("register %0d %s read %h, expected %h", address, what, value, expected));
  endtask

  task automatic clear_counters();
    count_groups = 0;
    count_pairs = 0;
    count_hits = 0;
    count_fills = 0;
    count_collisions = 0;
    count_unfilled = 0;
  endtask

  // Every register against the bench's counts, once the traffic has drained
  function automatic logic [31:0] expected_register(input int address);
    case (address)
      0: return ID_VALUE;
      1: return {31'h0, count_enable};
      2: return {30'h0, status_unfilled, status_collision};
      3: return count_groups;
      4: return count_pairs;
      5: return count_hits;
      6: return count_fills;
      7: return count_collisions;
      8: return count_unfilled;
      default: return 32'h0;
    endcase
  endfunction

  task automatic check_registers(input string when);
    logic [31:0] value;
    for (int address = 0; address < 16; address++) begin
      reg_access(1'b0, 4'(address), 32'h0, value);
      if (value !== expected_register(address))
        fail($sformatf("register %0d %s read %h, expected %h", address, when, value, expected_register(address)));
    end
  endtask

  // Reset of both domains, then both released

  task automatic start();
    next_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    tick(12);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    tick(2);
    next_rst_n = 1'b1;
    tick(8);
    cfg_tick(3);
    tick();
  endtask

  // Workload: full groups every cycle but one fill cycle in every 64

  localparam int FILL_PERIOD = 64;
  localparam int WORKLOAD_PERIODS = 40;

  task automatic run_workload();
    int start_edge;
    int window_start;
    int window_cycles;
    int pairs_out = 0;
    int fill_cycles = 0;
    int entry_index;
    real pairs_per_cycle;
    real fill_fraction;

    start();
    for (int entry = 0; entry < 16; entry++)
      fill(entry, entry);
    tick();

    for (int period = 0; period < WORKLOAD_PERIODS; period++) begin
      fill(period % 16, (period * 7 + 3) % POOL_MATRICES);
      for (int cycle = 1; cycle < FILL_PERIOD; cycle++) begin
        entry_index = (cycle / 4 + period * 5) % 16;
        pool_group(entry_index);
      end
    end
    start_edge = first_result_edge;
    drain();

    // The window opens at the first result and covers whole fill periods, all inside the steady
    // traffic: results sampled at edges [first result, +64*(periods-2)), and the input cycles
    // LATENCY edges earlier for the fill count.
    window_start = start_edge;
    window_cycles = FILL_PERIOD * (WORKLOAD_PERIODS - 2);
    for (int edge_number = window_start; edge_number < window_start + window_cycles; edge_number++) begin
      pairs_out += results_by_edge[edge_number];
      fill_cycles += int'(fill_by_edge[edge_number - LATENCY]);
    end
    pairs_per_cycle = real'(pairs_out) / real'(window_cycles);
    fill_fraction = real'(fill_cycles) / real'(window_cycles);
    $display("workload window: result edges %0d to %0d, %0d pairs, %0d fill cycles", window_start,
             window_start + window_cycles - 1, pairs_out, fill_cycles);
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE pairs_per_cycle %0.4f", pairs_per_cycle);
    $display("FIGURE fill_fraction %0.6f", fill_fraction);
    $display("FIGURE cycles %0d", clk_edges);
    if (pairs_per_cycle / (LANES * (1.0 - fill_fraction)) < 0.999)
      fail("pairs per cycle below the lanes left by the fills");
    if (fill_fraction < 0.01)
      fail("fill fraction below one in a hundred");
    check_registers("after the workload");
  endtask

  // DR-1: the instance changes with every group

  task automatic twin_lanes(input int set_index, input int member);
    for (int lane = 0; lane < lane_count; lane++)
      next_record[lane] = TWINS_BASE + (set_index * 4 + member) * LANES + lane;
  endtask

  task automatic run_instance_switch();
    int member;
    int previous;

    start();
    for (int id = 0; id < POOL_MATRICES; id++)
      fill(32 + id, id);
    tick();

    // the same rays under four matrices in turn, then at random, back to back
    for (int set_index = 0; set_index < 4; set_index++) begin
      for (int step = 0; step < 32; step++) begin
        twin_lanes(set_index, step % 4);
        group(32 + set_index * 4 + step % 4, '1);
      end
      previous = -1;
      for (int step = 0; step < 32; step++) begin
        do
          member = random_below(4);
        while (member == previous);
        previous = member;
        twin_lanes(set_index, member);
        group(32 + set_index * 4 + member, '1);
      end
    end

    // every set and matrix mixed, then two instances alternating
    for (int step = 0; step < 128; step++) begin
      member = random_below(16);
      twin_lanes(member / 4, member % 4);
      group(32 + member, '1);
    end
    for (int step = 0; step < 64; step++)
      pool_group(32 + (step % 2) * 9);
    drain();
    check_registers("after the instance changes");

    idle_pairs_around_groups();
  endtask

  // Every lane valid with ray_valid at 0, just before, between and just after groups of partial
  // masks, on a fill edge and around a group with no pair. None of it may return or count.
  task automatic idle_pairs_around_groups();
    fill(50, 1);
    fill(51, 2);
    idle_pairs = 1'b1;
    tick(3);
    pool_group(50, 16'h00f0);
    tick();
    pool_group(51, 16'h0f00);
    pool_group(50, 16'h000f);
    tick(2);
    pool_group(51, 16'hf000);
    pool_group(50, 16'h0000);
    tick();
    pool_group(52, 16'h8421);
    fill(52, 3);
    pool_group(52, 16'h1248);
    tick();
    pool_group(50, 16'hffff);
    tick();
    pool_group(51, 16'h0001);
    tick(4);
    idle_pairs = 1'b0;
    drain();
    check_registers("after pairs in idle cycles");
  endtask

  // The reference model's own cycle sequence, played from a freshly reset core
  task automatic run_model_sequence();
    logic [511:0] line;
    int count = 0;

    while (sequence_lines[count][511] === 1'b1 && sequence_lines[count][510] !== 1'b1) begin
      line = sequence_lines[count];
      for (int lane = 0; lane < lane_count; lane++)
        next_record[lane] = int'(line[42 + 13*lane +: 13]);
      next_group = line[0];
      next_instance = line[8:1];
      next_mask = line[24:9];
      next_fill = line[25];
      next_fill_index = line[33:26];
      next_fill_matrix = int'(line[41:34]);
      sequence_line = count;
      if (next_group || next_fill)
        apply();
      else
        tick();
      count++;
    end
    sequence_line = -1;
    if (count == 0)
      fail("no model sequence loaded");
    drain();
    for (int address = 0; address < 9; address++) begin
      if (expected_register(address) !== sequence_lines[count][32*address +: 32])
        fail($sformatf("after the model sequence the bench expects register %0d = %h, the model %h", address,
                       expected_register(address), sequence_lines[count][32*address +: 32]));
    end
    check_registers("after the model sequence");
  endtask

  // Fill and group on the same edge, and a group right after a fill

  task automatic run_fill_hazards();
    start();
    run_model_sequence();
    fill(5, 0);
    fill(6, 0);
    tick(2);

    // fill to another entry at the group's edge: the group is served and the fill dropped
    twin_lanes(0, 0);
    group_with_fill(5, '1, 6, 1);
    twin_lanes(0, 0);
    group(6, '1);
    tick(3);

    // group one edge after a fill to the same entry reads the new matrix
    twin_lanes(0, 0);
    group(5, '1);
    fill(5, 1);
    twin_lanes(0, 1);
    group(5, '1);
    twin_lanes(0, 1);
    group(5, '1);
    tick(2);

    // fill to the group's own entry at the same edge: the old matrix serves, the fill is dropped
    twin_lanes(0, 1);
    group_with_fill(5, '1, 5, 2);
    twin_lanes(0, 1);
    group(5, '1);
    tick(2);

    // two fills in a row, then the group reads the second
    fill(5, 2);
    fill(5, 3);
    twin_lanes(0, 3);
    group(5, 16'h5a5a);
    tick(2);

    // the same hazards on an entry never filled
    pool_group(7);
    group_with_fill(7, 16'h00ff, 7, 0);
    pool_group(7);
    fill(7, 0);
    twin_lanes(0, 0);
    group(7, '1);
    drain();
    check_registers("after the fill hazards");

    // STATUS clears bit by bit
    reg_write_word(4'd2, 32'h0);
    reg_expect(4'd2, 32'h3, "after writing 0");
    reg_write_word(4'd2, 32'h1);
    reg_expect(4'd2, 32'h2, "after clearing bit 0");
    twin_lanes(0, 3);
    group_with_fill(5, 16'h0001, 200, 4);
    drain();
    reg_expect(4'd2, 32'h3, "after one more collision");
    reg_write_word(4'd2, 32'h2);
    reg_expect(4'd2, 32'h1, "after clearing bit 1");
    reg_write_word(4'd2, 32'hffff_ffff);
    check_registers("after clearing STATUS");
  endtask

  // DR-6: groups on entries that were never filled

  task automatic run_unfilled();
    start();
    pool_group(77);
    pool_group(77, 16'h8001);
    pool_group(78, 16'h0ff0);
    drain();
    check_registers("after unfilled groups");

    fill(77, 3);
    pool_group(77);
    pool_group(78);
    pool_group(77, 16'h0f0f);
    drain();
    check_registers("after filling one entry");

    // a core reset clears every valid flag again
    next_rst_n = 1'b0;
    tick(3);
    next_rst_n = 1'b1;
    tick(10);
    pool_group(77);
    fill(77, 4);
    pool_group(77);
    drain();
    check_registers("after the core reset");

    fill_then_groups();
  endtask

  // Whether the group just sent has a pair whose result an unfilled entry would not give
  function automatic bit differs_from_unfilled();
    int slot = (driven_edge + LATENCY) % RING;
    for (int lane = 0; lane < lane_count; lane++) begin
      if (expect_valid[slot][lane] && (!expect_hit[slot][lane] || expect_distance[slot][lane] != '0))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic filled_group(input int entry_index, input logic [LANES-1:0] mask = '1);
    pool_group(entry_index, mask);
    if (entry_matrix[entry_index] == UNFILLED || !differs_from_unfilled())
      fail($sformatf("bench error: the group on entry %0d cannot tell a filled entry from an unfilled one",
                     entry_index));
  endtask

  // A fill at edge n and groups on its entry at n + 1 and n + 2, on entries never filled since the
  // last core reset: the groups read the new matrix, and neither STATUS bit 1 nor UNFILLED moves
  task automatic fill_then_groups();
    int assert_edge;

    reg_write_word(4'd2, 32'h3);
    reg_write_word(4'd1, 32'h3);
    fill(90, 4);
    filled_group(90);
    filled_group(90, 16'h7777);
    drain();
    check_registers("after a fill and two groups on its entry");

    // a group the edge before the fill still meets the entry unfilled
    pool_group(91);
    fill(91, 5);
    filled_group(91, 16'hf0f0);
    filled_group(91);
    drain();
    check_registers("after groups on both sides of a fill");

    // fills to two entries back to back, each read at once, and a neighbour still unfilled
    reg_write_word(4'd2, 32'h3);
    fill(92, 6);
    fill(93, 7);
    filled_group(93);
    filled_group(92);
    pool_group(94);
    drain();
    check_registers("after back-to-back fills");

    // a fill at edge k + 3 of a reset asserted at edge k is written, but its flag is cleared
    fill(95, 8);
    tick(2);
    next_rst_n = 1'b0;
    tick();
    assert_edge = driven_edge;
    tick(2);
    fill(96, 6);
    if (last_fill_edge != assert_edge + 3)
      fail($sformatf("bench error: fill at edge %0d for a reset at edge %0d", last_fill_edge, assert_edge));
    tick(4);
    next_rst_n = 1'b1;
    while (core_in_reset || !next_rst_n)
      tick();
    if (reset_acts_edge != assert_edge + 4 || entry_matrix[96] != UNFILLED)
      fail($sformatf("bench error: reset at edge %0d acted at %0d", assert_edge, reset_acts_edge));
    pool_group(96);
    pool_group(95);
    pool_group(90, 16'h00ff);
    fill(96, 10);
    filled_group(96);
    filled_group(96, 16'h0ff0);
    drain();
    check_registers("after a fill just before a core reset");
  endtask

  // Directed and corner arithmetic. Each lane has its own copy of the datapath, so every case
  // goes through every lane, one rotation of the run's lanes per pass.

  task automatic run_records(input int first_record, input int count);
    int index;
    int matrix_id;
    int lane;
    int run_first;
    int run_end;

    index = first_record;
    while (index < first_record + count) begin
      matrix_id = record_matrix(index);
      run_first = index;
      while (index < first_record + count && record_matrix(index) == matrix_id) begin
        if (records[index][219] && !record_hit(index))
          fail($sformatf("directed record %0d does not hit in the model", index));
        index++;
      end
      run_end = index;
      fill(matrix_id % 256, matrix_id);
      for (int rotation = 0; rotation < LANES; rotation++) begin
        for (int first = run_first; first < run_end; first += LANES) begin
          next_mask = '0;
          for (int slot = 0; slot < lane_count; slot++) begin
            lane = (slot + rotation) % LANES;
            next_record[lane] = first + slot < run_end ? first + slot : run_first;
            next_mask[lane] = first + slot < run_end;
          end
          group(matrix_id % 256, next_mask);
        end
      end
    end
  endtask

  task automatic run_arith();
    start();
    run_records(ARITH_BASE, arith_count);
    run_records(CORNERS_BASE, corner_count);
    drain();
    check_registers("after the arithmetic cases");
  endtask

  // DR-5: the core reset alone, in mid-traffic. With fill_first, the first accepted cycle after
  // the release carries a fill instead of a group.

  task automatic pulse_core_reset_in_traffic(input int low_cycles, input bit fill_first);
    int assert_edge;
    int release_edge;
    int first_group;

    for (int entry = 0; entry < 8; entry++)
      fill(entry, entry);
    for (int cycle = 0; cycle < 40; cycle++)
      pool_group(cycle % 8);

    // rst_n sampled low at edge k: every lane's res_valid is 0 after edge k + 4
    next_rst_n = 1'b0;
    pool_group(1);
    assert_edge = driven_edge;
    fork
      begin
        // a write issued in reset waits, so the reset cannot undo it
        wait (core_in_reset);
        reg_write_word(4'd1, 32'h0);
        if (!(release_acts_edge > assert_edge) || last_ack_time <= release_acts_time)
          fail("register write acknowledged before the core left reset");
        reg_expect(4'd1, 32'h0, "written during the core reset");
      end
      begin
        for (int cycle = 1; cycle < low_cycles; cycle++) begin
          if (cycle == 8)
            fill(3, 9);
          else
            pool_group(cycle % 8);
        end
        next_rst_n = 1'b1;
        pool_group(0);
        release_edge = driven_edge;

        // rst_n sampled high at edge k: groups and fills from edge k + 4 on are accepted
        while (driven_edge < release_edge + 3 - int'(fill_first))
          pool_group(driven_edge % 8);
        if (fill_first) begin
          fill(6, 10);
          fill(3, 12);
          pool_group(3);
          pool_group(6);
          first_group = release_edge + 5;
        end else begin
          pool_group(3);
          fill(3, 12);
          first_group = release_edge + 4;
        end
        if (first_accepted_edge != first_group || reset_acts_edge != assert_edge + 4 ||
            entry_matrix[3] != 12 || entry_matrix[6] != UNFILLED)
          fail($sformatf("bench error: reset at edges %0d and %0d, acted at %0d, first group at %0d", assert_edge,
                         release_edge, reset_acts_edge, first_accepted_edge));
        for (int cycle = 0; cycle < 40; cycle++)
          pool_group(cycle % 7);
      end
    join
    drain();
    if (results_by_edge[assert_edge + 4] != LANES || results_by_edge[assert_edge + 5] != 0 ||
        results_by_edge[first_group + LATENCY - 1] != 0 || results_by_edge[first_group + LATENCY] != LANES)
      fail("bench error: the reset edges did not meet full traffic");

    // counters restart from a clear, then count known traffic
    reg_write_word(4'd1, 32'h3);
    for (int cycle = 0; cycle < 20; cycle++)
      pool_group(cycle % 5, 16'h7ff7);
    drain();
    check_registers("after a core reset");
  endtask

  // rst_n released at edge k with pairs on several lanes at every edge from k + 1: those up to
  // k + 3 are ignored and those from k + 4 accepted, and the counters count from k + 4 alone.
  // With fill_early the edge k + 3 carries a fill to the entry that k + 4 reads.
  task automatic release_lanes(input logic [LANES-1:0] mask_early, input logic [LANES-1:0] mask_late,
                               input bit fill_early);
    int release_edge;

    for (int entry = 0; entry < 4; entry++)
      fill(entry, entry);
    for (int cycle = 0; cycle < 16; cycle++)
      pool_group(cycle % 4);
    next_rst_n = 1'b0;
    pool_group(1);
    for (int cycle = 0; cycle < 6; cycle++)
      pool_group(cycle % 4, cycle % 2 ? mask_late : mask_early);
    next_rst_n = 1'b1;
    pool_group(2, mask_late);
    release_edge = driven_edge;
    pool_group(3, mask_early);
    pool_group(1, mask_late);
    if (fill_early)
      fill(0, 5);
    else
      pool_group(0, mask_early);
    pool_group(0, mask_late);
    fill(1, 6);
    filled_group(1, mask_early);
    pool_group(2, mask_late);
    filled_group(1);
    if (first_accepted_edge != release_edge + 4 || release_acts_edge != release_edge + 4)
      fail($sformatf("bench error: release at edge %0d acted at %0d, first group at %0d", release_edge,
                     release_acts_edge, first_accepted_edge));
    drain();
    check_registers($sformatf("after a release with lanes %h at edge k + 3 and %h at k + 4",
                              fill_early ? 16'h0 : mask_early, mask_late));
  endtask

  task automatic run_core_reset();
    start();
    pulse_core_reset_in_traffic(20, 1'b0);
    pulse_core_reset_in_traffic(1, 1'b1);
    pulse_core_reset_in_traffic(12, 1'b1);
    release_lanes('1, '1, 1'b0);
    release_lanes(16'hc3c3, 16'h3c3c, 1'b0);
    release_lanes(16'h5a5a, 16'ha5a5, 1'b1);
  endtask

  // The configuration reset alone, in mid-access and in mid-traffic

  bit traffic_on = 1'b0;
  bit collision_wanted = 1'b0;

  task automatic background_traffic();
    int entry_index;
    while (traffic_on) begin
      entry_index = random_below(8);
      if (collision_wanted) begin
        lanes_for(entry_index);
        group_with_fill(entry_index, '1, 8 + random_below(8), 0);
        collision_wanted = 1'b0;
      end else if (random_below(32) == 0) begin
        fill(entry_index, random_below(POOL_MATRICES));
      end else if (random_below(8) == 0) begin
        tick();
      end else begin
        lanes_for(entry_index);
        group(entry_index, random_below(4) == 0 ? LANES'(next_random()) : '1);
      end
    end
  endtask

  // Called at a falling cfg_clk edge. cfg_rst_n sampled high at cfg edge k lets the port accept
  // from edge k + 2, and the next access is raised to meet exactly that edge.
  task automatic cfg_reset_pulse(input int low_cycles);
    cfg_rst_n = 1'b0;
    cfg_tick(1);
    reg_req = 1'b0;
    cfg_tick(low_cycles);
    cfg_rst_n = 1'b1;
    cfg_tick(2);
    cfg_access_end = $realtime;
  endtask

  task automatic run_cfg_reset();
    start();
    for (int entry = 0; entry < 8; entry++)
      fill(entry, entry);
    traffic_on = 1'b1;
    fork
      background_traffic();
      begin
        reg_expect(4'd0, ID_VALUE, "before the reset");

        // read raised in the cycle that asserts the reset: it crosses, but is dropped
        @(negedge cfg_clk);
        reg_req = 1'b1;
        reg_write = 1'b0;
        reg_addr = 4'd0;
        cfg_reset_pulse(3);
        reg_expect(4'd1, 32'h1, "first access after the reset");

        // write with the reset one cycle after the request
        reg_write_word(4'd1, 32'h1);
        @(negedge cfg_clk);
        reg_req = 1'b1;
        reg_write = 1'b1;
        reg_addr = 4'd2;
        reg_wdata = 32'h3;
        cfg_tick(1);
        cfg_reset_pulse(1);
        reg_expect(4'd9, 32'h0, "first access after the second reset");
        reg_expect(4'd0, ID_VALUE, "second access after the second reset");

        // reset while reg_ack is high, then a write in the first accepting cycle. The write clears
        // a collision flag, because a CONTROL write would move the counters under running traffic.
        collision_wanted = 1'b1;
        wait (!collision_wanted);
        reg_expect(4'd2, 32'h1, "after a collision");
        @(negedge cfg_clk);
        reg_req = 1'b1;
        reg_write = 1'b0;
        reg_addr = 4'd0;
        while (reg_ack !== 1'b1)
          @(negedge cfg_clk);
        cfg_reset_pulse(2);
        reg_write_word(4'd2, 32'h1);
        reg_expect(4'd2, 32'h0, "write after the third reset");
        reg_expect(4'd0, ID_VALUE, "ID after the resets");
        traffic_on = 1'b0;
      end
    join
    drain();
    check_registers("after the configuration resets");
  endtask

  // Register file: reset values, access types, CONTROL and counters after known traffic

  task automatic known_traffic();
    fill(20, 2);
    fill(21, 5);
    tick();
    pool_group(20);
    pool_group(21, 16'h0f0f);
    pool_group(22, 16'h0003);
    lanes_for(20);
    group_with_fill(20, 16'h8000, 23, 1);
    fill(22, 7);
    for (int cycle = 0; cycle < 12; cycle++)
      pool_group(20 + cycle % 3, 16'(16'hffff >> cycle));
    pool_group(24, 16'h0100);
    drain();
  endtask

  task automatic run_registers();
    start();
    for (int address = 0; address < 16; address++) begin
      case (address)
        0: reg_expect(4'(address), ID_VALUE, "at reset");
        1: reg_expect(4'(address), 32'h1, "at reset");
        default: reg_expect(4'(address), 32'h0, "at reset");
      endcase
    end

    // read-only and unmapped words ignore writes
    reg_write_word(4'd0, 32'hffff_ffff);
    for (int address = 3; address < 16; address++)
      reg_write_word(4'(address), 32'ha5a5_a5a5 ^ address);
    for (int address = 0; address < 16; address++) begin
      if (address == 0)
        reg_expect(4'(address), ID_VALUE, "after writes");
      else if (address != 1)
        reg_expect(4'(address), 32'h0, "after writes");
    end

    // CONTROL
    reg_write_word(4'd1, 32'h0);
    reg_expect(4'd1, 32'h0);
    reg_write_word(4'd1, 32'h1);
    reg_expect(4'd1, 32'h1);
    reg_write_word(4'd1, 32'h3);
    reg_expect(4'd1, 32'h1, "clear reads 0");

    // counters after known traffic, with counting on, off and on again
    known_traffic();
    check_registers("after the first traffic");
    reg_write_word(4'd2, 32'h3);
    reg_write_word(4'd1, 32'h0);
    known_traffic();
    check_registers("with counting off");
    reg_write_word(4'd1, 32'h1);
    known_traffic();
    check_registers("with counting on again");

    // clear with counting kept on, then clear and stop
    reg_write_word(4'd1, 32'h3);
    check_registers("after a clear");
    known_traffic();
    reg_write_word(4'd1, 32'h2);
    check_registers("after a clear that stops counting");
    known_traffic();
    check_registers("stopped");

    // RW1C on an empty STATUS
    reg_write_word(4'd2, 32'h3);
    reg_expect(4'd2, 32'h0);
    reg_write_word(4'd2, 32'h3);
    check_registers("at the end");

    counter_lags();
  endtask

  // Counter lags. The interface gives no core edge for an access, so the lag seen by a read can
  // only be bounded: the access acts after the last clk edge before reg_req rose and by the last
  // one before reg_ack rose. A stop or clear written under traffic acts on every counter at one
  // edge, though, so the lags of the counters against each other are exact: one stop edge must
  // explain all six counters at their own lags.

  logic [31:0] lag_read [0:COUNTERS-1];
  int lag_base_edge;
  int lag_end_edge;
  bit lag_clear;
  bit lag_told [0:COUNTERS-1][0:1];

  // Last clk edge before time t, or also one at t with at_t
  function automatic int edge_before(input realtime t, input bit at_t);
    int edge_number = clk_edges;
    while (edge_number > 0 && (edge_time[edge_number] > t || (!at_t && edge_time[edge_number] == t)))
      edge_number--;
    return edge_number;
  endfunction

  // A counter after a stop or clear that acted at stop_edge, with its lag taken shift edges longer
  function automatic int unsigned lag_expected(input int counter, input int stop_edge, input int shift);
    int at = stop_edge - counter_lag[counter] - shift;
    if (at < lag_base_edge)
      at = lag_base_edge;
    if (at > lag_end_edge)
      at = lag_end_edge;
    if (lag_clear)
      return events_by_edge[lag_end_edge][counter] - events_by_edge[at][counter];
    return events_by_edge[at][counter] - events_by_edge[lag_base_edge][counter];
  endfunction

  function automatic bit lag_read_fits(input int stop_edge);
    for (int counter = 0; counter < COUNTERS; counter++) begin
      if (lag_read[counter] !== lag_expected(counter, stop_edge, 0))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Whether the counters at stop_edge, with one counter's lag moved, look like another stop edge
  function automatic bit lag_mistaken(input int stop_edge, input int moved, input int shift);
    bit same;
    for (int other_edge = lag_base_edge; other_edge <= lag_end_edge; other_edge++) begin
      same = 1'b1;
      for (int counter = 0; counter < COUNTERS; counter++) begin
        if (lag_expected(counter, stop_edge, counter == moved ? shift : 0) != lag_expected(counter, other_edge, 0))
          same = 1'b0;
      end
      if (same)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // A group on an entry never filled with a colliding fill on every edge, which moves every
  // counter but FILLS at every edge. With fills, a fill to an entry that no group reads on every
  // edge from the first one after reg_req is seen high, so that FILLS moves at the write's edge
  // while HITS still moves with the groups before it.
  task automatic lag_traffic(input bit with_fills);
    bit filling = 1'b0;
    logic [LANES-1:0] mask;

    while (traffic_on) begin
      if (with_fills && reg_req === 1'b1)
        filling = 1'b1;
      do
        mask = LANES'(next_random());
      while (mask == '0);
      pool_lanes(random_below(POOL_MATRICES));
      if (filling)
        fill(170 + random_below(8), random_below(POOL_MATRICES));
      else
        group_with_fill(150 + random_below(8), mask, 160 + random_below(8), random_below(POOL_MATRICES));
    end
  endtask

  task automatic lag_start();
    drain();
    reg_write_word(4'd1, 32'h3);
    lag_base_edge = driven_edge;
  endtask

  // Reads under traffic, each within the counts at its lag from the edges around its handshake
  task automatic lag_read_bounds();
    int request_edge;
    int ack_edge;
    int unsigned low;
    int unsigned high;
    logic [31:0] value;

    lag_start();
    traffic_on = 1'b1;
    fork
      lag_traffic(1'b0);
      begin
        tick(20);
        for (int counter = 0; counter < COUNTERS; counter++) begin
          reg_access(1'b0, 4'(3 + counter), 32'h0, value);
          request_edge = edge_before(last_request_time, 1'b0);
          ack_edge = edge_before(ack_rise_time, 1'b1);
          low = events_by_edge[request_edge - counter_lag[counter]][counter] - events_by_edge[lag_base_edge][counter];
          high = events_by_edge[ack_edge - counter_lag[counter]][counter] - events_by_edge[lag_base_edge][counter];
          if (value < low || value > high)
            fail($sformatf("%s read %0d under traffic, outside %0d to %0d (request after edge %0d, ack by edge %0d)",
                           counter_name[counter], value, low, high, request_edge, ack_edge));
        end
        traffic_on = 1'b0;
      end
    join
    drain();
    for (int counter = 0; counter < COUNTERS; counter++)
      lag_read[counter] = events_by_edge[driven_edge][counter] - events_by_edge[lag_base_edge][counter];
    lag_model_counters(1'b1);
  endtask

  task automatic lag_model_counters(input bit enable);
    count_enable = enable;
    count_groups = lag_read[EVENT_GROUPS];
    count_pairs = lag_read[EVENT_PAIRS];
    count_hits = lag_read[EVENT_HITS];
    count_fills = lag_read[EVENT_FILLS];
    count_collisions = lag_read[EVENT_COLLISIONS];
    count_unfilled = lag_read[EVENT_UNFILLED];
  endtask

  // CONTROL written with a stop (0) or a clear (3) under traffic
  task automatic lag_trial(input bit clear, input bit with_fills);
    string what;
    int request_edge;
    int ack_edge;
    int fits = 0;
    int stop_edge = -1;
    bit in_handshake = 1'b0;
    bit told;
    logic [31:0] value;

    what = clear ? "clear" : "stop";
    if (with_fills)
      what = {what, ", with fills"};
    else
      what = {what, ", dense"};
    lag_start();
    lag_clear = clear;
    traffic_on = 1'b1;
    fork
      lag_traffic(with_fills);
      begin
        tick(24);
        @(negedge cfg_clk);
        cfg_access_end = $realtime;
        reg_access(1'b1, 4'd1, clear ? 32'h3 : 32'h0, value);
        request_edge = edge_before(last_request_time, 1'b0);
        ack_edge = edge_before(ack_rise_time, 1'b1);
        tick(4);
        traffic_on = 1'b0;
      end
    join
    drain();
    lag_end_edge = driven_edge;
    for (int counter = 0; counter < COUNTERS; counter++)
      reg_access(1'b0, 4'(3 + counter), 32'h0, lag_read[counter]);

    for (int edge_number = lag_base_edge; edge_number <= lag_end_edge; edge_number++) begin
      if (lag_read_fits(edge_number)) begin
        fits++;
        stop_edge = edge_number;
        if (edge_number >= request_edge && edge_number <= ack_edge)
          in_handshake = 1'b1;
      end
    end
    if (fits == 0) begin
      fail($sformatf("lag trial %s: no edge explains the counters at their lags", what));
      for (int counter = 0; counter < COUNTERS; counter++)
        $display("  %s read %0d, %0d at edge %0d", counter_name[counter], lag_read[counter],
                 lag_expected(counter, ack_edge, 0), ack_edge);
    end else if (!in_handshake) begin
      fail($sformatf("lag trial %s: the write acted at edge %0d, outside edges %0d to %0d of its handshake", what,
                     stop_edge, request_edge, ack_edge));
    end else if (!with_fills && fits != 1) begin
      fail($sformatf("bench error: %0d edges explain the dense lag trial", fits));
    end else begin
      $display("lag trial %s: the write acted at edge %0d, %0d edges after reg_req rose and %0d before reg_ack rose",
               what, stop_edge, stop_edge - request_edge, ack_edge - stop_edge);
    end

    // a counter whose lag were one edge off would have fitted no edge
    for (int counter = 0; counter < COUNTERS; counter++) begin
      for (int side = 0; side < 2; side++) begin
        told = fits > 0;
        for (int edge_number = lag_base_edge; edge_number <= lag_end_edge && told; edge_number++) begin
          if (lag_read_fits(edge_number) && lag_mistaken(edge_number, counter, side ? 1 : -1))
            told = 1'b0;
        end
        if (told)
          lag_told[counter][side] = 1'b1;
      end
    end
    lag_model_counters(clear);
  endtask

  task automatic counter_lags();
    for (int counter = 0; counter < COUNTERS; counter++) begin
      lag_told[counter][0] = 1'b0;
      lag_told[counter][1] = 1'b0;
    end
    lag_read_bounds();
    lag_trial(1'b0, 1'b0);
    lag_trial(1'b1, 1'b0);
    lag_trial(1'b0, 1'b1);
    lag_trial(1'b1, 1'b1);
    for (int counter = 0; counter < COUNTERS; counter++) begin
      for (int side = 0; side < 2; side++) begin
        if (!lag_told[counter][side])
          fail($sformatf("bench error: no lag trial told %s at lag %0d from lag %0d", counter_name[counter],
                         counter_lag[counter], counter_lag[counter] + (side ? 1 : -1)));
      end
    end
    drain();
    check_registers("after the counter lag trials");
  endtask

  // DR-4: a core reset at each phase of an access, then back-to-back accesses

  task automatic reset_pulse_after(input int cycles, input int low_cycles);
    fork
      begin
        repeat (cycles) @(posedge clk);
        next_rst_n = 1'b0;
        repeat (low_cycles) @(posedge clk);
        next_rst_n = 1'b1;
      end
    join_none
  endtask

  // Both phases of DR-4 and the read-after check, for one placement of the reset pulse
  task automatic reset_phase_case(input int phase, input int offset, input bit write);
    logic [31:0] value;
    string where = $sformatf("%s phase %0d offset %0d", write ? "write" : "read", phase, offset);
    realtime request_time;
    realtime ack_time;

    reg_write_word(4'd1, 32'h1);
    case (phase)
      1: begin
        next_rst_n = 1'b0;
        tick(6);
        fork
          begin
            tick(24);
            next_rst_n = 1'b1;
          end
        join_none
        reg_access(write, write ? 4'd1 : 4'd0, 32'h1, value);
      end
      2: begin
        @(negedge cfg_clk);
        cfg_access_end = $realtime;
        reset_pulse_after(offset, 24);
        reg_access(write, write ? 4'd1 : 4'd0, 32'h1, value);
      end
      3: begin
        fork
          begin
            wait (reg_ack === 1'b1);
            next_rst_n = 1'b0;
            tick(24);
            next_rst_n = 1'b1;
          end
        join_none
        reg_access(write, write ? 4'd1 : 4'd0, 32'h1, value, 2);
      end
      default: begin
        fork
          begin
            wait (reg_ack === 1'b1);
            wait (reg_req === 1'b0);
            next_rst_n = 1'b0;
            tick(24);
            next_rst_n = 1'b1;
          end
        join_none
        reg_access(write, write ? 4'd1 : 4'd0, 32'h1, value);
      end
    endcase
    request_time = last_request_time;
    ack_time = last_ack_time;
    if (!write && value !== ID_VALUE)
      fail($sformatf("%s: read of ID returned %h", where, value));

    // back-to-back accesses: each must see its own data
    if (write) begin
      reg_access(1'b1, 4'd1, 32'h0, value);
      reg_access(1'b0, 4'd1, 32'h0, value);
      if (value !== 32'h0)
        fail($sformatf("%s: write after the reset lost, CONTROL reads %h", where, value));
    end else begin
      reg_access(1'b0, 4'd1, 32'h0, value);
      if (value !== 32'h1)
        fail($sformatf("%s: CONTROL reads %h after the reset", where, value));
      reg_access(1'b0, 4'd0, 32'h0, value);
      if (value !== ID_VALUE)
        fail($sformatf("%s: ID reads %h", where, value));
      reg_access(1'b0, 4'd9, 32'h0, value);
      if (value !== 32'h0)
        fail($sformatf("%s: unmapped word reads %h", where, value));
    end
    while (!next_rst_n || core_in_reset)
      tick();
    tick(4);
    $display("%s: reset acts %0.1f ns and reg_ack rises %0.1f ns after reg_req", where,
             edge_time[reset_acts_edge] - request_time, ack_time - request_time);
  endtask

  // A write's reg_ack rises only once the write has acted. Counts lag their port edge by at most
  // four cycles, and the core sees a request at least two cycles after it rose.
  task automatic write_acts_before_ack();
    int requested_edge;
    int acked_edge;
    int stop_edge;
    logic [31:0] value;

    // counting stops
    reg_write_word(4'd1, 32'h1);
    traffic_on = 1'b1;
    fork
      background_traffic();
      begin
        tick(30);
        @(negedge cfg_clk);
        requested_edge = clk_edges;
        cfg_access_end = $realtime;
        reg_access(1'b1, 4'd1, 32'h0, value);
        acked_edge = clk_edges;
        tick(40);
        traffic_on = 1'b0;
      end
    join
    drain();
    reg_access(1'b0, 4'd3, 32'h0, value);
    if (value > accepted_groups_by_edge[acked_edge] || value < accepted_groups_by_edge[requested_edge - 4])
      fail($sformatf("GROUPS %0d after stopping, outside %0d to %0d", value,
                     accepted_groups_by_edge[requested_edge - 4], accepted_groups_by_edge[acked_edge]));

    // counters clear
    reg_access(1'b1, 4'd1, 32'h1, value);
    traffic_on = 1'b1;
    fork
      background_traffic();
      begin
        tick(30);
        @(negedge cfg_clk);
        requested_edge = clk_edges;
        cfg_access_end = $realtime;
        reg_access(1'b1, 4'd1, 32'h3, value);
        acked_edge = clk_edges;
        tick(40);
        traffic_on = 1'b0;
      end
    join
    stop_edge = driven_edge;
    drain();
    reg_access(1'b0, 4'd3, 32'h0, value);
    if (value > accepted_groups_by_edge[stop_edge] - accepted_groups_by_edge[requested_edge - 4] ||
        value < accepted_groups_by_edge[stop_edge] - accepted_groups_by_edge[acked_edge])
      fail($sformatf("GROUPS %0d after clearing, outside %0d to %0d", value,
                     accepted_groups_by_edge[stop_edge] - accepted_groups_by_edge[acked_edge],
                     accepted_groups_by_edge[stop_edge] - accepted_groups_by_edge[requested_edge - 4]));
  endtask

  task automatic run_reg_reset();
    start();
    for (int write = 0; write < 2; write++) begin
      reset_phase_case(1, 0, write[0]);
      for (int offset = 0; offset <= 18; offset++)
        reset_phase_case(2, offset, write[0]);
      reset_phase_case(3, 0, write[0]);
      reset_phase_case(4, 0, write[0]);
    end
    for (int entry = 0; entry < 8; entry++)
      fill(entry, entry);
    write_acts_before_ack();
  endtask

  // Random mix of groups, fills, collisions and idle cycles

  task automatic run_random();
    int entry_index;
    int choice;
    int member;
    logic [31:0] value;
    logic [LANES-1:0] mask;

    random_state = 32'h9e37_79b9 ^ (seed * 32'h85eb_ca6b);
    if (random_state == 0)
      random_state = 1;
    start();
    idle_pairs = 1'b1;
    traffic_on = 1'b1;
    fork
      begin
        for (int cycle = 0; cycle < 3000; cycle++) begin
          entry_index = 100 + random_below(24);
          choice = random_below(100);
          case (random_below(4))
            0: mask = '1;
            1: mask = LANES'(next_random());
            2: mask = LANES'(1) << random_below(LANES);
            default: mask = LANES'(next_random()) | LANES'(next_random());
          endcase
          if (random_below(50) == 0)
            mask = '0;
          if (choice < 55) begin
            pool_lanes_random(entry_index);
            group(entry_index, mask);
          end else if (choice < 67) begin
            fill(100 + random_below(24), random_below(POOL_MATRICES));
          end else if (choice < 70) begin
            pool_lanes_random(entry_index);
            next_fill = 1'b1;
            next_fill_index = 8'(100 + random_below(24));
            next_fill_matrix = random_below(POOL_MATRICES);
            group(entry_index, mask);
          end else if (choice < 73) begin
            member = random_below(16);
            fill(entry_index, member);
            twin_lanes(member / 4, member % 4);
            group(entry_index, mask);
          end else begin
            tick(1 + random_below(3));
          end
        end
        traffic_on = 1'b0;
      end
      begin
        // ID and a bounded GROUPS read while the traffic runs
        int reads = 0;
        while (traffic_on) begin
          int requested_edge;
          requested_edge = clk_edges;
          reads++;
          reg_access(1'b0, 4'd3, 32'h0, value);
          if (value > accepted_groups_by_edge[clk_edges] ||
              (requested_edge > 8 && value < accepted_groups_by_edge[requested_edge - 5]))
            fail($sformatf("GROUPS %0d during traffic, outside %0d to %0d", value,
                           accepted_groups_by_edge[requested_edge - 5], accepted_groups_by_edge[clk_edges]));
          reg_expect(4'd0, ID_VALUE, "during traffic");
          cfg_tick(reads % 7);
        end
      end
    join
    drain();
    check_registers("after the random traffic");
  endtask

  task automatic pool_lanes_random(input int entry_index);
    int matrix_id = entry_source(entry_index) == UNFILLED ? random_below(POOL_MATRICES) : entry_source(entry_index);
    for (int lane = 0; lane < lane_count; lane++)
      next_record[lane] = pool_first[matrix_id] + random_below(pool_count[matrix_id]);
  endtask

  // test_mode with scan_en at 0. Assumed where the interface says nothing: test_mode is switched
  // while both resets are released and the core is idle, the copy serves groups only after a fill
  // in test_mode, and cfg_rst_n sampled high at a cfg edge lets that edge sample a request.

  task automatic enter_test_mode();
    drain();
    @(negedge clk);
    test_mode = 1'b1;
    core_reset_delay = 2;
    cfg_reset_delay = 0;
    copy_matrix = UNFILLED;
    tick(4);
  endtask

  // A valid entry other than the one last filled, else the last one
  function automatic int some_valid_entry(input int avoid);
    for (int attempt = 0; attempt < 16; attempt++) begin
      int entry_index = 40 + random_below(32);
      if (entry_matrix[entry_index] != UNFILLED && entry_index != avoid)
        return entry_index;
    end
    return avoid;
  endfunction

  task automatic test_mode_copy();
    int member;
    int entry_index;
    int last_entry;

    // entries filled before the switch, after it, and never filled
    fill(40, 3);
    tick(2);
    pool_group(40);
    pool_group(0);
    pool_group(1);
    pool_group(99);
    tick(2);

    // a group right after a fill, and a fill dropped for a collision
    fill(41, 5);
    pool_group(0);
    pool_group(41);
    lanes_for(40);
    group_with_fill(40, '1, 42, 6);
    pool_group(40);
    pool_group(42, 16'h0ff0);

    // the same rays under four matrices in turn, on any valid entry
    for (int set_index = 0; set_index < 4; set_index++) begin
      for (int step = 0; step < 24; step++) begin
        member = random_below(4);
        last_entry = 40 + random_below(32);
        fill(last_entry, set_index * 4 + member);
        if (random_below(3) == 0)
          tick(1 + random_below(3));
        twin_lanes(set_index, member);
        group(some_valid_entry(last_entry), '1);
        if (random_below(2) == 0) begin
          twin_lanes(set_index, member);
          group(some_valid_entry(last_entry), LANES'(next_random()));
        end
      end
    end

    // random groups, fills and collisions
    for (int cycle = 0; cycle < 600; cycle++) begin
      entry_index = 40 + random_below(40);
      case (random_below(8))
        0: fill(entry_index, random_below(POOL_MATRICES));
        1: begin
          pool_lanes_random(entry_index);
          next_fill = 1'b1;
          next_fill_index = 8'(40 + random_below(40));
          next_fill_matrix = random_below(POOL_MATRICES);
          group(entry_index, '1);
        end
        2: tick(1 + random_below(2));
        default: begin
          pool_lanes_random(entry_index);
          group(entry_index, random_below(4) == 0 ? LANES'(next_random()) : '1);
        end
      endcase
    end
    drain();
    check_registers("after test_mode traffic");
  endtask

  // rst_n sampled at edge k acts at edge k + 2 with groups on every edge around both changes
  task automatic test_mode_core_reset(input int low_cycles);
    int assert_edge;
    int release_edge;

    fill(40, 8);
    tick(2);
    for (int cycle = 0; cycle < 20; cycle++)
      pool_group(40);
    next_rst_n = 1'b0;
    pool_group(40);
    assert_edge = driven_edge;
    for (int cycle = 1; cycle < low_cycles; cycle++)
      pool_group(40);
    next_rst_n = 1'b1;
    pool_group(40);
    release_edge = driven_edge;
    for (int cycle = 0; cycle < 6; cycle++)
      pool_group(40);
    fill(40, 9);
    for (int cycle = 0; cycle < 20; cycle++)
      pool_group(40 + cycle % 2);
    drain();
    if (reset_acts_edge != assert_edge + 2 || release_acts_edge != release_edge + 2 ||
        first_accepted_edge != release_edge + 2)
      fail($sformatf("bench error: reset at edges %0d and %0d, acted at %0d and %0d, first group at %0d",
                     assert_edge, release_edge, reset_acts_edge, release_acts_edge, first_accepted_edge));
    if (results_by_edge[assert_edge + 2] != LANES || results_by_edge[assert_edge + 3] != 0 ||
        results_by_edge[release_edge + 1 + LATENCY] != 0 || results_by_edge[release_edge + 2 + LATENCY] != LANES)
      fail("bench error: the reset edges did not meet full traffic");
    check_registers("after a test_mode core reset");
  endtask

  // cfg_rst_n acts at the first cfg edge where it is low; the next request goes out at the edge
  // where it is high again
  task automatic test_mode_cfg_pulse(input int low_cycles);
    cfg_rst_n = 1'b0;
    cfg_tick(1);
    reg_req = 1'b0;
    cfg_tick(low_cycles - 1);
    cfg_rst_n = 1'b1;
    cfg_access_end = $realtime;
  endtask

  task automatic test_mode_cfg_reset();
    reg_expect(4'd0, ID_VALUE, "in test_mode");

    // reset in the cycle after a read is raised, then a read at the release edge
    @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = 4'd0;
    cfg_tick(1);
    test_mode_cfg_pulse(1);
    reg_expect(4'd1, 32'h1, "first access after a one-cycle configuration reset");

    // reset while reg_ack is high, then a write at the release edge
    @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = 4'd0;
    while (reg_ack !== 1'b1)
      @(negedge cfg_clk);
    test_mode_cfg_pulse(3);
    reg_write_word(4'd2, 32'h3);
    reg_expect(4'd2, 32'h0, "after the write");
    reg_expect(4'd0, ID_VALUE, "after the configuration resets");
  endtask

  task automatic run_test_mode();
    start();
    fill(0, 1);
    fill(1, 2);
    tick();
    pool_group(0);
    pool_group(1);
    enter_test_mode();
    test_mode_copy();
    test_mode_cfg_reset();
    test_mode_core_reset(6);
    test_mode_core_reset(1);
    test_mode_copy();
  endtask

  // Watchdog

  initial begin
    #20us;
    if (!finished) begin
      $display("BENCH FAIL: watchdog expired in %s", test_name);
      $error("watchdog expired");
      $finish;
    end
  end

  // Test selection

  initial begin
    for (int lane = 0; lane < lane_count; lane++)
      next_record[lane] = 0;
    for (int slot = 0; slot < RING; slot++) begin
      rst_sampled[slot] = 1'b0;
      cfg_sampled[slot] = 1'b0;
      for (int lane = 0; lane < lane_count; lane++) begin
        expect_valid[slot][lane] = 1'b0;
        sent_valid[slot][lane] = 1'b0;
      end
    end
    for (int edge_number = 0; edge_number < MAX_EDGES; edge_number++) begin
      accepted_groups_by_edge[edge_number] = 0;
      for (int counter = 0; counter < COUNTERS; counter++)
        events_by_edge[edge_number][counter] = 0;
      results_by_edge[edge_number] = 0;
      fill_by_edge[edge_number] = 1'b0;
    end
    clear_core_state();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h2545_f491 ^ seed;
    load_data();
    $display("test %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": run_workload();
      "instance_switch": run_instance_switch();
      "fill_hazards": run_fill_hazards();
      "unfilled": run_unfilled();
      "arith": run_arith();
      "reg_reset": run_reg_reset();
      "core_reset": run_core_reset();
      "cfg_reset": run_cfg_reset();
      "registers": run_registers();
      "random": run_random();
      "test_mode": run_test_mode();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    finish_run();
  end

endmodule
