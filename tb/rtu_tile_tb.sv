// Self-checking testbench of the lane tile on its own pins
`timescale 1ns/1ps

module rtu_tile_tb;

  localparam int LATENCY = 8;
  localparam int RECORDS = 16384;
  localparam int MATRICES = 1024;
  localparam int POOL_BASE = 0;
  localparam int ARITH_BASE = 4096;
  localparam int CORNERS_BASE = 8192;
  localparam int MAX_EDGES = 16384;

  // DUT ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [1:0]   scan_in = '0;
  logic [1:0]   scan_out;
  logic         lane_valid = 1'b0;
  logic [197:0] lane_word = '0;
  logic [93:0]  matrix_word = '0;
  logic         mat_unfilled = 1'b0;
  logic         out_valid;
  logic         out_hit;
  logic [11:0]  out_distance;
  logic [17:0]  out_tag;

  // lane_word is a pair record's port fields, lowest first: origin, origin_exp, direction,
  // anchor, node_exp, box_lo, box_hi, tag
  rtu_tile dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .lane_valid      (lane_valid),
    .lane_origin     (lane_word[35:0]),
    .lane_origin_exp (lane_word[41:36]),
    .lane_direction  (lane_word[65:42]),
    .lane_anchor     (lane_word[101:66]),
    .lane_node_exp   (lane_word[107:102]),
    .lane_box_lo     (lane_word[143:108]),
    .lane_box_hi     (lane_word[179:144]),
    .lane_tag        (lane_word[197:180]),
    .mat_rotation    (matrix_word[71:0]),
    .mat_exponent    (matrix_word[77:72]),
    .mat_error       (matrix_word[93:78]),
    .mat_unfilled    (mat_unfilled),
    .out_valid       (out_valid),
    .out_hit         (out_hit),
    .out_distance    (out_distance),
    .out_tag         (out_tag)
  );

  // Run control and error reporting

  int unsigned seed = 1;
  real period_ns = 0.909;
  int errors = 0;
  bit finished = 1'b0;
  int clk_edges = 0;

  // rst_n is low from time 0, so edge 1 samples it and the outputs are judged from edge 2 on
  int checks_from = 2;

  int results_checked = 0;
  int hits_checked = 0;
  int forced_checked = 0;
  int empty_checked = 0;
  int empty_after_hit = 0;
  int lost_to_reset = 0;
  bit last_hit = 1'b0;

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

  // Clock, with its period from +period_ns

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

  always @(posedge clk)
    clk_edges = clk_edges + 1;

  // Test data, as tests/cases/gen_cases.py lays it out: [197:0] the lane's port fields,
  // {[221:220], [205:198]} matrix id, [206] hit, [218:207] distance, [255] present

  logic [255:0] records [0:RECORDS-1];
  logic [127:0] matrices [0:MATRICES-1];
  int record_list [$];
  int arith_list [$];

  task automatic load_data();
    for (int index = 0; index < RECORDS; index++)
      records[index] = '0;
    for (int index = 0; index < MATRICES; index++)
      matrices[index] = '0;
    $readmemh("tests/cases/matrices.hex", matrices);
    $readmemh("tests/cases/pairs.hex", records, POOL_BASE);
    $readmemh("tests/cases/arith.hex", records, ARITH_BASE);
    $readmemh("tests/cases/corners.hex", records, CORNERS_BASE);

    for (int index = 0; index < RECORDS; index++) begin
      if (records[index][255] === 1'b1) begin
        if (int'(records[index][197:180]) != index)
          fail($sformatf("record %0d carries tag %0d", index, records[index][197:180]));
        record_list.push_back(index);
        if (index >= ARITH_BASE && index < CORNERS_BASE)
          arith_list.push_back(index);
      end
    end
    if (arith_list.size() == 0 || record_list.size() <= arith_list.size())
      fail($sformatf("%0d records loaded, %0d of them arithmetic cases", record_list.size(), arith_list.size()));
  endtask

  function automatic int record_matrix(input int index);
    return int'({records[index][221:220], records[index][205:198]});
  endfunction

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

  function automatic logic [255:0] random_bits();
    logic [255:0] bits;
    for (int word = 0; word < 8; word++)
      bits[32*word +: 32] = next_random();
    return bits;
  endfunction

  // What went in at each edge: a record index or -1, the unfilled flag, and rst_n

  int sent_record [0:MAX_EDGES-1];
  bit sent_unfilled [0:MAX_EDGES-1];
  bit rst_sampled [0:MAX_EDGES-1];

  // A pair sampled at edge n comes out after edge n + 8, unless rst_n was sampled low at any
  // edge from n - 1 to n + 7
  function automatic bit pair_survives(input int source);
    for (int edge_number = source - 1; edge_number < source + LATENCY; edge_number++) begin
      if (edge_number < 1 || !rst_sampled[edge_number])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Outputs after edge edge_number
  task automatic check_outputs(input int edge_number);
    int source = edge_number - LATENCY;
    int index = -1;
    bit expect_hit;
    logic [11:0] expect_distance;
    logic [17:0] expect_tag;
    string note = "";

    if (edge_number < checks_from)
      return;
    if (source >= 1 && sent_record[source] >= 0) begin
      if (pair_survives(source))
        index = sent_record[source];
      else
        lost_to_reset++;
    end

    if (index < 0) begin
      if (out_valid !== 1'b0)
        fail($sformatf("out_valid %b with no pair sampled %0d edges before", out_valid, LATENCY));
      if (out_hit !== 1'b0 || out_distance !== '0 || out_tag !== '0)
        fail($sformatf("empty slot with hit %b distance %h tag %h", out_hit, out_distance, out_tag));
      empty_checked++;
      empty_after_hit += int'(last_hit);
      last_hit = 1'b0;
      return;
    end

    if (sent_unfilled[source])
      note = " (unfilled)";
    expect_tag = records[index][197:180];
    expect_hit = sent_unfilled[source] ? 1'b1 : records[index][206];
    expect_distance = sent_unfilled[source] ? 12'd0 : records[index][218:207];
    if (out_valid !== 1'b1)
      fail($sformatf("out_valid %b, expected the result of record %0d", out_valid, index));
    else if (out_tag !== expect_tag || out_hit !== expect_hit || out_distance !== expect_distance)
      fail($sformatf("tag %h hit %b distance %0d, expected tag %h hit %b distance %0d%s", out_tag, out_hit,
                     out_distance, expect_tag, expect_hit, expect_distance, note));
    results_checked++;
    hits_checked += int'(expect_hit);
    forced_checked += int'(sent_unfilled[source]);
    last_hit = expect_hit;
  endtask

  // One slot: check the outputs of the last edge, then drive the inputs for the next one.
  // An empty slot drives random values on the lane and matrix pins, which the tile must ignore.
  task automatic slot(input int index, input bit unfilled = 1'b0, input bit reset = 1'b0);
    int upcoming;
    logic [255:0] junk;

    @(negedge clk);
    check_outputs(clk_edges);
    upcoming = clk_edges + 1;
    if (upcoming >= MAX_EDGES) begin
      fail("bench error: out of edge slots");
      return;
    end

    rst_n = !reset;
    lane_valid = index >= 0;
    mat_unfilled = unfilled;
    if (index >= 0) begin
      lane_word = records[index][197:0];
      matrix_word = matrices[record_matrix(index)][93:0];
    end else begin
      junk = random_bits();
      lane_word = junk[197:0];
      matrix_word = random_bits() >> 162;
      mat_unfilled = junk[255];
    end
    sent_record[upcoming] = index;
    sent_unfilled[upcoming] = unfilled;
    rst_sampled[upcoming] = !reset;
  endtask

  // Stimulus

  task automatic run();
    int order [$];
    int pick;
    int swap;

    // reset from the first edge
    for (int cycle = 0; cycle < 3; cycle++)
      slot(-1, 1'b0, 1'b1);

    // every arithmetic case in file order, with gaps and a few unfilled instances
    foreach (arith_list[position]) begin
      if (random_below(10) < 3) begin
        repeat (1 + random_below(2))
          slot(-1);
      end
      slot(arith_list[position], random_below(16) == 0);
    end

    // the pool and corner cases in random order, with gaps, a reset of one cycle and one of four
    // while pairs are in flight
    foreach (record_list[position]) begin
      if (record_list[position] < ARITH_BASE || record_list[position] >= CORNERS_BASE)
        order.push_back(record_list[position]);
    end
    for (int position = order.size() - 1; position > 0; position--) begin
      pick = random_below(position + 1);
      swap = order[pick];
      order[pick] = order[position];
      order[position] = swap;
    end
    foreach (order[position]) begin
      if (position == order.size() / 3) begin
        slot(order[position], 1'b0, 1'b1);
      end else if (position == 2 * order.size() / 3) begin
        repeat (4)
          slot(random_below(2) == 0 ? -1 : order[random_below(order.size())], 1'b0, 1'b1);
      end
      if (random_below(2) == 0) begin
        repeat (1 + random_below(2))
          slot(-1);
      end
      slot(order[position], random_below(20) == 0);
    end

    repeat (LATENCY + 4)
      slot(-1);
  endtask

  // Watchdog

  initial begin
    wait (clk_edges >= MAX_EDGES + 100);
    if (!finished) begin
      $display("BENCH FAIL: watchdog expired");
      $error("watchdog expired");
      $finish;
    end
  end

  initial begin
    for (int edge_number = 0; edge_number < MAX_EDGES; edge_number++) begin
      sent_record[edge_number] = -1;
      sent_unfilled[edge_number] = 1'b0;
      rst_sampled[edge_number] = 1'b0;
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h2545_f491 ^ seed;
    load_data();
    $display("rtu_tile_tb seed %0d clk period %0.3f ns", seed, period_ns);

    run();

    if (results_checked < arith_list.size() || hits_checked == 0 || forced_checked == 0 ||
        empty_after_hit == 0 || lost_to_reset == 0)
      fail($sformatf("bench error: %0d results, %0d hits, %0d unfilled, %0d empty slots after a hit, %0d pairs lost to reset",
                     results_checked, hits_checked, forced_checked, empty_after_hit, lost_to_reset));
    finished = 1'b1;
    if (errors == 0) begin
      $display("%0d results checked (%0d hits, %0d unfilled), %0d empty slots (%0d after a hit), %0d pairs lost to reset, %0d clk cycles",
               results_checked, hits_checked, forced_checked, empty_checked, empty_after_hit, lost_to_reset, clk_edges);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
