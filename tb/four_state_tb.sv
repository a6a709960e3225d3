// Four-state check of rtu_top, RTL or routed netlist: no unknown output after any reset
`timescale 1ns/1ps

module four_state_tb;

  localparam int LANES = 16;
  localparam int LATENCY = 12;
  localparam int ACCESS_LIMIT = 100;
  localparam int RESETS_MAX = 8;
  localparam int MESSAGES_MAX = 20;
  localparam realtime RUN_LIMIT = 20us;

  // A reset first sampled low at edge k clears res_valid after core edge k+4
  // and the result data two edges later. The configuration side clears
  // reg_ack and reg_rdata at its edge k+2.
  localparam int CORE_CLEAR = 4;
  localparam int DATA_CLEAR = 6;
  localparam int CFG_CLEAR = 2;

  localparam logic [3:0] ADDR_ID = 4'd0;
  localparam logic [3:0] ADDR_CONTROL = 4'd1;
  localparam logic [3:0] ADDR_STATUS = 4'd2;
  localparam logic [3:0] ADDR_GROUPS = 4'd3;
  localparam logic [3:0] ADDR_PAIRS = 4'd4;
  localparam logic [31:0] ID_VALUE = 32'h5254_5500 + LANES;

  localparam logic [7:0] ENTRY_IDENTITY = 8'd5;
  localparam logic [7:0] ENTRY_SWAP = 8'd9;
  localparam logic [7:0] ENTRY_LATE = 8'd20;
  localparam logic [7:0] ENTRY_EMPTY = 8'd77;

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

  // The routed netlist has no parameters, so LANES is left at its default.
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

  int core_edge = 0;
  int cfg_edge = 0;

  always @(posedge clk) core_edge <= core_edge + 1;
  always @(posedge cfg_clk) cfg_edge <= cfg_edge + 1;

  // Each reset is held for +reset_edges=N edges of its clock (1 by default).
  // At power-up rst_n is also held until the configuration reset has taken
  // effect, as the interface requires, unless +powerup=unordered releases
  // each reset on its own clock alone.
  // +inject_x=ray_valid or +inject_x=reg_req drives X on that input for one
  // cycle of its clock, to see the check fail.
  int reset_edges = 1;
  string powerup = "ordered";
  string inject_x = "";
  int core_release_edge = 0;
  int cfg_release_edge = 0;

  // reset record, index 0 unused
  int    resets = 0;
  string reset_name [RESETS_MAX];
  int    reset_core_edge [RESETS_MAX];
  int    reset_cfg_edge [RESETS_MAX];
  int    judged_core [RESETS_MAX];
  int    failures [RESETS_MAX];
  int    failures_total = 0;

  // Core edge and configuration edge that first sampled the latest reset of
  // each domain. The quiet flags say that no traffic or access has been sent
  // since, so the outputs must also be 0.
  int core_reset_edge = 1;
  int cfg_reset_edge = 1;
  bit core_quiet = 1'b1;
  bit cfg_quiet = 1'b1;

  int unknown_at_start = 0;
  int results_seen = 0;
  int results_expected = 0;
  int groups_accepted = 0;
  int pairs_accepted = 0;
  int accesses = 0;

  function automatic void fail(string message);
    failures[resets]++;
    failures_total++;
    if (failures_total <= MESSAGES_MAX)
      $error("after reset %0d, core edge %0d, cfg edge %0d: %s", resets, core_edge, cfg_edge, message);
  endfunction

  function automatic void begin_reset(string name);
    if (resets == RESETS_MAX - 1)
      $fatal(1, "more than %0d resets", RESETS_MAX - 1);
    resets++;
    reset_name[resets] = name;
  endfunction

  // output checks, in the middle of every core cycle
  always @(negedge clk) begin
    if (core_edge < 1 + CORE_CLEAR &&
        $isunknown({res_valid, res_hit, res_distance, res_tag, reg_ack, reg_rdata}))
      unknown_at_start++;

    if (core_edge >= 1 + CORE_CLEAR) begin
      judged_core[resets]++;
      if ($isunknown(res_valid))
        fail($sformatf("res_valid = %b", res_valid));
      else if (core_quiet && core_edge >= core_reset_edge + CORE_CLEAR && res_valid != '0)
        fail($sformatf("res_valid = %b with no group sent since the reset", res_valid));
      else
        results_seen += $countones(res_valid);
    end

    // The data of a lane is 0 while its res_valid is 0, so every lane is
    // judged, not only the valid ones.
    if (core_edge >= 1 + DATA_CLEAR) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if ($isunknown({res_hit[lane], res_distance[12*lane+:12], res_tag[18*lane+:18]}))
          fail($sformatf("lane %0d: res_valid = %b, res_hit = %b, res_distance = %h, res_tag = %h", lane,
                         res_valid[lane], res_hit[lane], res_distance[12*lane+:12], res_tag[18*lane+:18]));
        else if (res_valid[lane] !== 1'b1 &&
                 {res_hit[lane], res_distance[12*lane+:12], res_tag[18*lane+:18]} != '0)
          fail($sformatf("lane %0d: result data not 0 while res_valid = %b", lane, res_valid[lane]));
        else if (!res_hit[lane] && res_distance[12*lane+:12] != '0)
          fail($sformatf("lane %0d: res_distance = %h with res_hit 0", lane, res_distance[12*lane+:12]));
      end
    end

    if (cfg_edge >= 1 + CFG_CLEAR) begin
      if ($isunknown({reg_ack, reg_rdata}))
        fail($sformatf("reg_ack = %b, reg_rdata = %h", reg_ack, reg_rdata));
      else if (cfg_quiet && cfg_edge >= cfg_reset_edge + CFG_CLEAR && {reg_ack, reg_rdata} != '0)
        fail($sformatf("reg_ack = %b, reg_rdata = %h with no request since the reset", reg_ack, reg_rdata));
    end
  end

  // matrix entries: the identity and a swap of x and y, both at em = 33
  function automatic logic [127:0] matrix_entry(bit swap);
    logic [127:0] entry;
    entry = '0;
    if (swap) begin
      entry[15:8] = 8'd64;
      entry[31:24] = 8'd64;
    end else begin
      entry[7:0] = 8'd64;
      entry[39:32] = 8'd64;
    end
    entry[71:64] = 8'd64;
    entry[77:72] = 6'd33;
    entry[93:78] = 16'd128;
    return entry;
  endfunction

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Inputs of the core change at a falling edge of clk. A register access
  // ends on cfg_clk, so traffic after one waits for the next falling edge.
  task automatic align();
    @(negedge clk);
  endtask

  // One group, from a negedge of clk, with a different ray in every lane. It
  // counts as accepted when the core is out of reset and the release is
  // long past, which the callers see to.
  int serial = 0;

  task automatic group(logic [7:0] entry, logic [LANES-1:0] lanes);
    for (int lane = 0; lane < LANES; lane++) begin
      ray_origin[36*lane+:36] = {12'sd40, -12'sd25, 12'(lane * 7 + serial)};
      ray_origin_exp[6*lane+:6] = 6'd10;
      ray_direction[24*lane+:24] = {8'sd20, 8'(30 - serial % 50), 8'(100 - lane)};
      ray_anchor[36*lane+:36] = {12'sd100, 12'sd90, 12'sd80};
      ray_node_exp[6*lane+:6] = 6'd10;
      ray_box_lo[36*lane+:36] = {12'd10, 12'd20, 12'(30 + lane)};
      ray_box_hi[36*lane+:36] = {12'd400, 12'd500, 12'd600};
      ray_tag[18*lane+:18] = 18'(18'h2a00 + 16 * serial + lane);
    end
    serial++;
    ray_instance = entry;
    ray_lane_valid = lanes;
    ray_valid = 1'b1;
    if (rst_n) begin
      groups_accepted++;
      pairs_accepted += $countones(lanes);
      results_expected += $countones(lanes);
    end

    if (inject_x == "ray_valid" && serial == 3) begin
      ray_valid = 1'bx;
      $display("FOUR-STATE injected X on ray_valid before core edge %0d", core_edge + 1);
    end

    @(negedge clk);
    ray_valid = 1'b0;
    ray_lane_valid = '0;
  endtask

  task automatic fill(logic [7:0] index, logic [127:0] data);
    fill_valid = 1'b1;
    fill_index = index;
    fill_data = data;
    @(negedge clk);
    fill_valid = 1'b0;
    fill_data = '0;
  endtask

  // A group and a fill at the same edge: the group is served, the fill dropped.
  task automatic collision(logic [7:0] entry, logic [LANES-1:0] lanes);
    fill_valid = 1'b1;
    fill_index = ENTRY_EMPTY;
    fill_data = matrix_entry(1'b0);
    group(entry, lanes);
    fill_valid = 1'b0;
    fill_data = '0;
  endtask

  task automatic expect_results(string pattern);
    if (results_seen != results_expected)
      fail($sformatf("%s: %0d results seen, %0d expected", pattern, results_seen, results_expected));
    $display("FOUR-STATE pattern %s: %0d results", pattern, results_seen);
    results_seen = 0;
    results_expected = 0;
  endtask

  task automatic raise_request(logic writing, logic [3:0] address, logic [31:0] wdata);
    @(negedge cfg_clk);
    reg_write = writing;
    reg_addr = address;
    reg_wdata = wdata;
    reg_req = 1'b1;
    cfg_quiet = 1'b0;
  endtask

  // One access on the register port, by the handshake of the interface.
  task automatic access(logic writing, logic [3:0] address, logic [31:0] wdata, output logic [31:0] rdata);
    int limit;
    raise_request(writing, address, wdata);
    if (inject_x == "reg_req" && accesses == 0) begin
      reg_req = 1'bx;
      $display("FOUR-STATE injected X on reg_req before cfg edge %0d", cfg_edge + 1);
      @(negedge cfg_clk);
      reg_req = 1'b1;
    end
    limit = core_edge + ACCESS_LIMIT;
    while (reg_ack !== 1'b1 && core_edge < limit)
      @(negedge cfg_clk);
    if (reg_ack !== 1'b1)
      fail($sformatf("no reg_ack for %s of address %0d", writing ? "a write" : "a read", address));
    rdata = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0 && core_edge < limit + ACCESS_LIMIT)
      @(negedge cfg_clk);
    accesses++;
  endtask

  task automatic read_register(logic [3:0] address, logic [31:0] expected, string name);
    logic [31:0] value;
    access(1'b0, address, '0, value);
    if (value !== expected)
      fail($sformatf("%s read %h, %h expected", name, value, expected));
  endtask

  task automatic write_register(logic [3:0] address, logic [31:0] value);
    logic [31:0] ignored;
    access(1'b1, address, value, ignored);
  endtask

  // resets, each held for reset_edges edges of its own clock from a falling edge
  task automatic assert_core_reset();
    rst_n = 1'b0;
    core_reset_edge = core_edge + 1;
    reset_core_edge[resets] = core_reset_edge;
    core_quiet = 1'b1;
    groups_accepted = 0;
    pairs_accepted = 0;
  endtask

  task automatic core_reset();
    assert_core_reset();
    idle(reset_edges);
    rst_n = 1'b1;
  endtask

  task automatic cfg_reset();
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    reg_req = 1'b0;
    cfg_reset_edge = cfg_edge + 1;
    reset_cfg_edge[resets] = cfg_reset_edge;
    cfg_quiet = 1'b1;
    repeat (reset_edges) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
  endtask

  // Traffic after a core reset waits until the release has reached every
  // region, and a request until the configuration reset has ended.
  task automatic settle();
    wait (rst_n && cfg_rst_n);
    idle(CORE_CLEAR + 10);
  endtask

  // Results of pairs sent before a core reset are not counted.
  task automatic forget_results();
    idle(LATENCY + 4);
    results_seen = 0;
    results_expected = 0;
  endtask

  task automatic full_groups(int count);
    align();
    core_quiet = 1'b0;
    repeat (count) group(ENTRY_IDENTITY, '1);
    idle(LATENCY + 4);
    expect_results("full groups");
  endtask

  // sparse lanes, fills between groups, a collision, an unfilled entry and a
  // group without pairs
  task automatic sparse_groups();
    align();
    core_quiet = 1'b0;
    group(ENTRY_SWAP, 16'h0001);
    fill(ENTRY_LATE, matrix_entry(1'b1));
    group(ENTRY_LATE, 16'h5a5a);
    idle(2);
    group(ENTRY_IDENTITY, 16'h8421);
    fill(ENTRY_SWAP, matrix_entry(1'b0));
    group(ENTRY_SWAP, 16'h8000);
    collision(ENTRY_LATE, 16'h0ff0);
    group(ENTRY_EMPTY, 16'hf00f);
    group(ENTRY_IDENTITY, 16'h0000);
    idle(3);
    group(ENTRY_IDENTITY, 16'h0100);
    idle(LATENCY + 4);
    expect_results("sparse lanes and fills");
  endtask

  task automatic registers();
    read_register(ADDR_ID, ID_VALUE, "ID");
    read_register(ADDR_GROUPS, groups_accepted, "GROUPS");
    read_register(ADDR_PAIRS, pairs_accepted, "PAIRS");
    read_register(ADDR_STATUS, 32'h3, "STATUS");
    write_register(ADDR_STATUS, 32'h3);
    read_register(ADDR_STATUS, 32'h0, "STATUS after its clear");
    write_register(ADDR_CONTROL, 32'h1);
    read_register(ADDR_CONTROL, 32'h1, "CONTROL");
    $display("FOUR-STATE pattern register port: %0d accesses so far", accesses);
  endtask

  task automatic fills();
    align();
    fill(ENTRY_IDENTITY, matrix_entry(1'b0));
    fill(ENTRY_SWAP, matrix_entry(1'b1));
    idle(3);
  endtask

  // power-up: both resets from time 0
  initial begin
    void'($value$plusargs("reset_edges=%d", reset_edges));
    void'($value$plusargs("powerup=%s", powerup));
    void'($value$plusargs("inject_x=%s", inject_x));
    if (!(powerup inside {"ordered", "unordered"}))
      $fatal(1, "+powerup=%s: ordered or unordered expected", powerup);
    if (!(inject_x inside {"", "ray_valid", "reg_req"}))
      $fatal(1, "+inject_x=%s: ray_valid or reg_req expected", inject_x);
    begin_reset($sformatf("both resets at power-up, %s", powerup));
    reset_core_edge[1] = 1;
    reset_cfg_edge[1] = 1;
    fork
      begin
        wait (core_edge >= reset_edges);
        @(negedge clk);
        // The core reads the forward flag of the register port as soon as
        // it leaves reset, and only the configuration reset clears that
        // flag. So rst_n is released no earlier than configuration edge k+2,
        // here right at that edge, and the next core edge samples it high.
        if (powerup == "ordered")
          wait (cfg_edge >= reset_cfg_edge[1] + CFG_CLEAR);
        rst_n = 1'b1;
        core_release_edge = core_edge + 1;
      end
      begin
        wait (cfg_edge >= reset_edges);
        @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
        cfg_release_edge = cfg_edge + 1;
      end
    join
    $display("FOUR-STATE power-up %s: cfg_rst_n sampled low from cfg edge 1 and high from cfg edge %0d, rst_n sampled low from core edge 1 and high from core edge %0d",
             powerup, cfg_release_edge, core_release_edge);
  end

  initial begin
    #1;
    wait (rst_n && cfg_rst_n && core_edge >= 1 + DATA_CLEAR);
    idle(10);
    $display("FOUR-STATE pattern idle after power-up: %0d unknown samples before the resets acted",
             unknown_at_start);

    fills();
    full_groups(8);
    sparse_groups();
    registers();

    // core reset alone, with pairs in flight and a read on its way to the core
    fork
      begin
        logic [31:0] ignored;
        access(1'b0, ADDR_GROUPS, '0, ignored);
      end
      begin
        align();
        core_quiet = 1'b0;
        repeat (10) group(ENTRY_IDENTITY, '1);
        begin_reset("core reset in traffic and in a read");
        assert_core_reset();
        repeat (reset_edges) group(ENTRY_IDENTITY, '1);
        rst_n = 1'b1;
      end
    join
    settle();
    forget_results();
    fills();
    full_groups(2);
    read_register(ADDR_GROUPS, groups_accepted, "GROUPS after the core reset");

    // configuration reset alone, in a read and with core traffic going on
    fork
      begin
        raise_request(1'b0, ADDR_PAIRS, '0);
        @(negedge cfg_clk);
        begin_reset("configuration reset in a read");
        cfg_reset();
      end
      sparse_groups();
    join
    settle();
    read_register(ADDR_PAIRS, pairs_accepted, "PAIRS after the configuration reset");

    // both resets together, in traffic and in a write
    fork
      raise_request(1'b1, ADDR_CONTROL, 32'h1);
      begin
        align();
        core_quiet = 1'b0;
        repeat (6) group(ENTRY_SWAP, 16'h3c3c);
      end
    join
    begin_reset("both resets in traffic and in a write");
    align();
    fork
      core_reset();
      cfg_reset();
    join
    settle();
    forget_results();
    fills();
    full_groups(4);
    sparse_groups();
    registers();
    idle(10);

    // verdict
    if (unknown_at_start == 0)
      fail("no output was unknown before the first reset acted, so the start was not all-X");
    for (int index = 1; index <= resets; index++) begin
      string edges;
      string held;
      edges = "";
      held = index == 1 ? $sformatf("released from core edge %0d and cfg edge %0d", core_release_edge, cfg_release_edge)
                        : $sformatf("held %0d edges", reset_edges);
      if (reset_core_edge[index] > 0)
        edges = $sformatf(" from core edge %0d", reset_core_edge[index]);
      if (reset_cfg_edge[index] > 0)
        edges = $sformatf("%s%s cfg edge %0d", edges, edges == "" ? " from" : " and", reset_cfg_edge[index]);
      $display("FOUR-STATE reset %0d, %s,%s, %s: %0d core cycles judged up to the next reset, %0d failures",
               index, reset_name[index], edges, held, judged_core[index], failures[index]);
    end
    if (failures_total == 0)
      $display("FOUR-STATE PASS: %0d resets judged, %0d accesses", resets, accesses);
    else
      $display("FOUR-STATE FAIL: %0d resets judged, %0d failures", resets, failures_total);
    $finish;
  end

  initial begin
    #RUN_LIMIT;
    $error("no end after %0t", RUN_LIMIT);
    $display("FOUR-STATE FAIL: no end after %0t", RUN_LIMIT);
    $finish;
  end

endmodule
