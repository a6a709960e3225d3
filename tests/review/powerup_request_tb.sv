// Power-up with a register request already raised and a one-edge configuration reset (design review, CR-12)
`timescale 1ns/1ps

module powerup_request_tb;

  localparam int LANES = 16;
  localparam logic [31:0] ID_VALUE = 32'h5254_5500 + LANES;

  localparam logic [3:0] ADDR_ID = 4'd0;
  localparam logic [3:0] ADDR_CONTROL = 4'd1;
  localparam logic [3:0] ADDR_STATUS = 4'd2;
  localparam logic [3:0] ADDR_GROUPS = 4'd3;
  localparam logic [3:0] ADDR_UNFILLED = 4'd8;

  // The first configuration edge samples cfg_rst_n low and the second high.
  // The synchronized reset acts at edge k+2 and a request sampled at k+3 is
  // served. A core reset first sampled low at edge n acts at edge n+4.
  localparam int CFG_RESET_EDGE = 1;
  localparam int CFG_CLEAR = 2;
  localparam int CORE_CLEAR = 4;

  localparam int ACK_LIMIT = 100;
  localparam int QUIET_EDGES = 40;
  localparam realtime RUN_LIMIT = 10us;

  logic                  clk = 1'b0;
  logic                  cfg_clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  cfg_rst_n = 1'b0;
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
  logic [2*LANES+1:0]    scan_out;

  rtu_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .ray_valid      (1'b0),
    .ray_instance   (8'd0),
    .ray_lane_valid ({LANES{1'b0}}),
    .ray_origin     ({36*LANES{1'b0}}),
    .ray_origin_exp ({6*LANES{1'b0}}),
    .ray_direction  ({24*LANES{1'b0}}),
    .ray_anchor     ({36*LANES{1'b0}}),
    .ray_node_exp   ({6*LANES{1'b0}}),
    .ray_box_lo     ({36*LANES{1'b0}}),
    .ray_box_hi     ({36*LANES{1'b0}}),
    .ray_tag        ({18*LANES{1'b0}}),
    .fill_valid     (1'b0),
    .fill_index     (8'd0),
    .fill_data      (128'd0),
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
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ({2*LANES+2{1'b0}}),
    .scan_out       (scan_out)
  );

  // plusargs
  // +start=BITS sets seven flops at time 0 over the simulator's own start,
  // in the order of flops() below: the configuration reset synchronizer, the
  // forward flag, the acknowledge synchronizer and the flag's synchronizer
  // in the core, each synchronizer first stage first.
  string request = "write";
  int    core_reset_edges = 1;
  int    cfg_first_edge = 3800;
  string start = "";

  // clocks, 909 ps and 5 ns, both running from time 0
  always begin
    #0.455 clk = 1'b1;
    #0.454 clk = 1'b0;
  end

  initial begin
    void'($value$plusargs("cfg_first_edge=%d", cfg_first_edge));
    if (cfg_first_edge < 1 || cfg_first_edge > 5000)
      $fatal(1, "+cfg_first_edge=%0d: 1 to 5000 expected", cfg_first_edge);
    #(cfg_first_edge * 1ps);
    forever begin
      cfg_clk = 1'b1;
      #2.5 cfg_clk = 1'b0;
      #2.5;
    end
  end

  // Edge numbers are counted before the design's registers update.
  int core_edge = 0;
  int cfg_edge = 0;

  always @(posedge clk) core_edge = core_edge + 1;
  always @(posedge cfg_clk) cfg_edge = cfg_edge + 1;

  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $error("core edge %0d, cfg edge %0d: %s", core_edge, cfg_edge, message);
  endfunction

  // requested fields
  logic        request_write;
  logic [3:0]  request_addr;
  logic [31:0] request_wdata;
  logic [31:0] request_rdata;
  logic [31:0] control_after;

  // power-up values
  logic [6:0] start_seen;
  logic [6:0] start_value;

  function automatic logic [6:0] flops();
    return {dut.u_reset.u_cfg_sync.first_stage, dut.u_reset.u_cfg_sync.data_out,
            dut.u_reg_port.forward,
            dut.u_reg_port.u_ack_sync.first_stage, dut.u_reg_port.u_ack_sync.data_out,
            dut.u_reg_file.u_forward_sync.first_stage, dut.u_reg_file.u_forward_sync.data_out};
  endfunction

  task automatic set_start();
    if (start.len() != 7)
      $fatal(1, "+start=%s: seven characters of 0 and 1 expected", start);
    for (int index = 0; index < 7; index++) begin
      if (!(start[index] inside {"0", "1"}))
        $fatal(1, "+start=%s: seven characters of 0 and 1 expected", start);
      start_value[6 - index] = start[index] == "1";
    end

    // A force and release leaves the value in place until the next clock edge.
    force dut.u_reset.u_cfg_sync.first_stage = start_value[6];
    force dut.u_reset.u_cfg_sync.data_out = start_value[5];
    force dut.u_reg_port.forward = start_value[4];
    force dut.u_reg_port.u_ack_sync.first_stage = start_value[3];
    force dut.u_reg_port.u_ack_sync.data_out = start_value[2];
    force dut.u_reg_file.u_forward_sync.first_stage = start_value[1];
    force dut.u_reg_file.u_forward_sync.data_out = start_value[0];
    release dut.u_reset.u_cfg_sync.first_stage;
    release dut.u_reset.u_cfg_sync.data_out;
    release dut.u_reg_port.forward;
    release dut.u_reg_port.u_ack_sync.first_stage;
    release dut.u_reg_port.u_ack_sync.data_out;
    release dut.u_reg_file.u_forward_sync.first_stage;
    release dut.u_reg_file.u_forward_sync.data_out;
  endtask

  // forward flag
  // A flag set at edge k+1 or earlier comes from the request as seen before
  // the configuration reset took effect. The first one set later is the
  // request after the reset.
  int      forward_sets = 0;
  int      late_forward_edge = 0;

  always @(posedge dut.u_reg_port.forward) begin
    if (cfg_edge > 0) begin
      forward_sets++;
      if (cfg_edge > CFG_RESET_EDGE + CFG_CLEAR && late_forward_edge == 0)
        late_forward_edge = cfg_edge;
    end
  end

  // accesses performed by the core
  // Accesses at core edges before the core reset has acted belong to the
  // power-up state that the reset clears, and are only listed.
  string   phase = "power-up";
  int      unjudged_accesses = 0;
  int      early_accesses = 0;
  int      late_accesses = 0;
  int      phase_accesses = 0;
  realtime late_access_time = 0;

  always @(posedge clk) begin
    if (dut.u_reg_file.access === 1'b1) begin
      string fields;
      fields = $sformatf("%s of address %0d, data %b", dut.request_write ? "write" : "read",
                         dut.request_addr, dut.request_wdata);
      if (core_edge <= 1 + CORE_CLEAR) begin
        unjudged_accesses++;
        $display("POWERUP-REQUEST access before the core reset acted, core edge %0d: %s", core_edge, fields);
      end else begin
        $display("POWERUP-REQUEST access at core edge %0d (%s): %s", core_edge, phase, fields);
        if (dut.request_write !== request_write || dut.request_addr !== request_addr ||
            (request_write && dut.request_wdata !== request_wdata[1:0]))
          fail($sformatf("access not requested: %s", fields));
        if (phase == "power-up") begin
          if (late_forward_edge == 0) begin
            early_accesses++;
          end else begin
            if (late_accesses == 0)
              late_access_time = $realtime;
            late_accesses++;
          end
        end
        phase_accesses++;
      end
    end
  end

  // reg_ack and reg_rdata from the end of the configuration reset on
  logic        request_seen;
  logic        ack_before;
  logic [31:0] rdata_before;
  int          ack_rises = 0;
  int          ack_edge = 0;
  realtime     ack_time = 0;

  always @(posedge cfg_clk) request_seen = reg_req;

  always @(posedge reg_ack) begin
    if (cfg_edge > CFG_RESET_EDGE + CFG_CLEAR) begin
      ack_rises++;
      ack_edge = cfg_edge;
      ack_time = $realtime;
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_edge == CFG_RESET_EDGE + CFG_CLEAR && {reg_ack, reg_rdata} !== '0)
      fail($sformatf("reg_ack = %b, reg_rdata = %h after the configuration reset acted", reg_ack, reg_rdata));
    if (cfg_edge > CFG_RESET_EDGE + CFG_CLEAR) begin
      if ($isunknown({reg_ack, reg_rdata}))
        fail($sformatf("reg_ack = %b, reg_rdata = %h", reg_ack, reg_rdata));
      if (reg_rdata !== rdata_before && !(reg_ack && !ack_before))
        fail($sformatf("reg_rdata changed from %h to %h with no rise of reg_ack", rdata_before, reg_rdata));
      if (!reg_ack && ack_before && request_seen)
        fail("reg_ack fell while reg_req was sampled high");
    end
    ack_before = reg_ack;
    rdata_before = reg_rdata;
  end

  // One access by the interface's handshake, from a falling edge of cfg_clk.
  task automatic handshake(output logic [31:0] rdata);
    int limit;
    reg_write = request_write;
    reg_addr = request_addr;
    reg_wdata = request_wdata;
    reg_req = 1'b1;
    limit = cfg_edge + ACK_LIMIT;
    while (reg_ack !== 1'b1 && cfg_edge < limit)
      @(negedge cfg_clk);
    if (reg_ack !== 1'b1)
      fail($sformatf("no reg_ack within %0d configuration edges", ACK_LIMIT));
    rdata = reg_rdata;
    reg_req = 1'b0;
    limit = cfg_edge + ACK_LIMIT;
    while (reg_ack !== 1'b0 && cfg_edge < limit)
      @(negedge cfg_clk);
    if (reg_ack !== 1'b0)
      fail("reg_ack stayed high after reg_req fell");
  endtask

  task automatic quiet(int edges);
    repeat (edges) @(negedge cfg_clk);
  endtask

  // Registers are read back by normal accesses, each performed once.
  task automatic read_back(logic [3:0] address, logic [31:0] expected, string name);
    logic [31:0] value;
    phase = $sformatf("read of %s", name);
    phase_accesses = 0;
    request_write = 1'b0;
    request_addr = address;
    request_wdata = '0;
    handshake(value);
    quiet(QUIET_EDGES);
    if (phase_accesses != 1)
      fail($sformatf("read of %s performed %0d times", name, phase_accesses));
    if (value !== expected)
      fail($sformatf("%s read %h, %h expected", name, value, expected));
  endtask

  // power-up
  initial begin
    void'($value$plusargs("request=%s", request));
    void'($value$plusargs("core_reset_edges=%d", core_reset_edges));
    void'($value$plusargs("start=%s", start));
    if (core_reset_edges < 1)
      $fatal(1, "+core_reset_edges=%0d: 1 or more expected", core_reset_edges);

    // A write of CONTROL that stops and clears the counters, or a read of
    // CONTROL. The write data differ from every power-up value of the
    // request registers.
    case (request)
      "write": begin
        request_write = 1'b1;
        request_addr = ADDR_CONTROL;
        request_wdata = 32'h0000_0002;
        request_rdata = '0;
        control_after = '0;
      end
      "read": begin
        request_write = 1'b0;
        request_addr = ADDR_CONTROL;
        request_wdata = 32'hffff_fffe;
        request_rdata = 32'h1;
        control_after = 32'h1;
      end
      default: $fatal(1, "+request=%s: write or read expected", request);
    endcase
    reg_write = request_write;
    reg_addr = request_addr;
    reg_wdata = request_wdata;
    reg_req = 1'b1;

    if (start != "")
      set_start();
    #0.001;
    start_seen = flops();
    $display("POWERUP-REQUEST start: %s request, cfg reset synchronizer %b%b, forward %b, acknowledge synchronizer %b%b, forward synchronizer %b%b, reg_ack %b, core_ack %b, core reset chain %b%b%b%b",
             request, start_seen[6], start_seen[5], start_seen[4], start_seen[3], start_seen[2], start_seen[1], start_seen[0],
             dut.u_reg_port.reg_ack, dut.u_reg_file.core_ack, dut.u_reset.u_core_sync.first_stage,
             dut.u_reset.u_core_sync.data_out, dut.u_reset.core_rst_n, dut.u_reg_file.rst_local_n);
    if ($isunknown({start_seen, dut.u_reg_port.reg_ack, dut.u_reg_port.request_addr, dut.u_reg_file.core_ack,
                    dut.u_reg_file.count_enable, dut.u_reset.core_rst_n, dut.u_reg_file.rst_local_n}))
      fail("the design did not start in two states");
    if (start != "" && $sformatf("%b", start_seen) != start)
      fail($sformatf("power-up flops %b, %s expected", start_seen, start));
  end

  // resets, each released at a falling edge of its own clock
  initial begin
    void'($value$plusargs("core_reset_edges=%d", core_reset_edges));
    wait (core_edge == core_reset_edges);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    wait (cfg_edge == CFG_RESET_EDGE);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
  end

  // the requester, which takes reg_ack as an answer once the configuration reset has ended
  initial begin
    logic [31:0] value;
    string outcome;

    wait (cfg_edge == CFG_RESET_EDGE + CFG_CLEAR);
    @(negedge cfg_clk);
    handshake(value);
    if (ack_rises != 1)
      fail($sformatf("reg_ack rose %0d times for one request", ack_rises));
    if (value !== request_rdata)
      fail($sformatf("reg_rdata %h at the acknowledge, %h expected", value, request_rdata));
    if (late_forward_edge == 0)
      fail("the request was never forwarded after the configuration reset");
    else if (late_accesses == 0 || late_access_time > ack_time)
      fail("reg_ack rose before the core performed the request after the configuration reset");
    quiet(QUIET_EDGES);

    if (early_accesses > 1)
      fail($sformatf("%0d accesses before the configuration reset ended, at most 1 allowed", early_accesses));
    if (late_accesses != 1)
      fail($sformatf("%0d accesses after the configuration reset ended, exactly 1 expected", late_accesses));
    outcome = early_accesses == 0 ? "performed once, after the configuration reset"
                                  : "performed before the configuration reset and again after it";
    $display("POWERUP-REQUEST %s request %s: forward flag set %0d times, first after the reset at cfg edge %0d, reg_ack rose at cfg edge %0d, %.3f ns after the access; %0d accesses before the core reset acted",
             request, outcome, forward_sets, late_forward_edge, ack_edge, ack_time - late_access_time, unjudged_accesses);

    // The port's own round trip takes three edges at least, so an earlier
    // reg_ack was set by the acknowledge of the access made before the reset.
    if (late_forward_edge > 0 && ack_edge < late_forward_edge + 3)
      $display("POWERUP-REQUEST note: early acknowledge, reg_ack rose %0d edges after the flag was set at cfg edge %0d",
               ack_edge - late_forward_edge, late_forward_edge);

    // registers at the end
    read_back(ADDR_ID, ID_VALUE, "ID");
    read_back(ADDR_CONTROL, control_after, "CONTROL");
    read_back(ADDR_STATUS, '0, "STATUS");
    for (logic [3:0] address = ADDR_GROUPS; address <= ADDR_UNFILLED; address++)
      read_back(address, '0, $sformatf("counter %0d", address));

    if (failures == 0)
      $display("POWERUP-REQUEST PASS: %s request %s", request, outcome);
    else
      $display("POWERUP-REQUEST FAIL: %s request, %0d failures", request, failures);
    $finish;
  end

  initial begin
    #RUN_LIMIT;
    $error("no end after %0t", RUN_LIMIT);
    $display("POWERUP-REQUEST FAIL: no end after %0t", RUN_LIMIT);
    $finish;
  end

endmodule
