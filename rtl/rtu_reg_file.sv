// Core side of the register port, the registers and the event counters.
// A request forwarded from the configuration side is performed once when its
// synchronized flag is seen: a write updates CONTROL or STATUS, a read loads
// the holding register that the configuration side captures. The
// acknowledge follows the synchronized flag and stays low while the core is
// in reset, so a request waits and is served after reset.
module rtu_reg_file #(
  parameter int LANES = 16,
  parameter int COUNT_WIDTH = 5
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   forward,
  input  logic                   request_write,
  input  logic [3:0]             request_addr,
  input  logic [1:0]             request_wdata,
  output logic                   core_ack,
  output logic [31:0]            core_rdata,
  input  logic                   event_group,
  input  logic [COUNT_WIDTH-1:0] event_pairs,
  input  logic                   event_fill,
  input  logic                   event_collision,
  input  logic                   event_unfilled,
  input  logic [LANES-1:0]       res_hit
);

  localparam logic [31:0] ID_VALUE = 32'h5254_5500 + 32'(LANES);
  localparam logic [3:0] ADDR_ID = 4'd0;
  localparam logic [3:0] ADDR_CONTROL = 4'd1;
  localparam logic [3:0] ADDR_STATUS = 4'd2;
  localparam logic [3:0] ADDR_GROUPS = 4'd3;
  localparam logic [3:0] ADDR_PAIRS = 4'd4;
  localparam logic [3:0] ADDR_HITS = 4'd5;
  localparam logic [3:0] ADDR_FILLS = 4'd6;
  localparam logic [3:0] ADDR_COLLISIONS = 4'd7;
  localparam logic [3:0] ADDR_UNFILLED = 4'd8;
  localparam int COUNTERS = 6;

  logic                                 rst_local_n;
  logic                                 forward_sync;
  logic                                 access;
  logic                                 write_control;
  logic                                 write_status;
  logic                                 counter_clear;
  logic                                 count_enable;
  logic [1:0]                           status;
  logic [1:0]                           status_clear;
  logic [COUNT_WIDTH-1:0]               hit_count;
  logic [LANES-1:0]                     hit_held;
  logic [COUNT_WIDTH-1:0]               hit_event;
  logic [COUNTERS-1:0][COUNT_WIDTH-1:0] increment;
  logic [COUNTERS-1:0][31:0]            counter;
  logic [31:0]                          read_value;
  logic                                 hold_clk;

  // region reset
  always_ff @(posedge clk) begin
    rst_local_n <= rst_n;
  end

  // access engine
  rtu_sync u_forward_sync (
    .clk      (clk),
    .data_in  (forward),
    .data_out (forward_sync)
  );

  assign access = rst_local_n & forward_sync & ~core_ack;

  always_ff @(posedge clk) begin
    if (!rst_local_n)
      core_ack <= 1'b0;
    else
      core_ack <= forward_sync;
  end

  assign write_control = access & request_write & (request_addr == ADDR_CONTROL);
  assign write_status = access & request_write & (request_addr == ADDR_STATUS);
  assign counter_clear = write_control & request_wdata[1];
  assign status_clear = write_status ? request_wdata : 2'b00;

  // CONTROL and STATUS
  always_ff @(posedge clk) begin
    if (!rst_local_n)
      count_enable <= 1'b1;
    else if (write_control)
      count_enable <= request_wdata[0];
  end

  // A status event in the cycle of a write-1-to-clear keeps its bit set.
  always_ff @(posedge clk) begin
    if (!rst_local_n)
      status <= 2'b00;
    else
      status <= (status & ~status_clear) | {event_unfilled, event_collision};
  end

  // hit count (res_hit is low whenever res_valid is)
  // The hit bits come from the whole column, so they are registered here before
  // the count.
  always_ff @(posedge clk) begin
    if (!rst_local_n)
      hit_held <= '0;
    else
      hit_held <= res_hit;
  end

  rtu_popcount #(
    .WIDTH       (LANES),
    .COUNT_WIDTH (COUNT_WIDTH)
  ) u_hit_count (
    .bits  (hit_held),
    .count (hit_count)
  );

  always_ff @(posedge clk) begin
    if (!rst_local_n)
      hit_event <= '0;
    else
      hit_event <= hit_count;
  end

  // Counters add their event two edges after the edge that samples
  // ray_valid or fill_valid (GROUPS, FILLS, COLLISIONS, UNFILLED), three
  // edges after it (PAIRS), and two edges after the edge at which res_ is
  // sampled downstream (HITS).
  // A clear in the cycle of an add wins.
  assign increment[0] = COUNT_WIDTH'(event_group);
  assign increment[1] = event_pairs;
  assign increment[2] = hit_event;
  assign increment[3] = COUNT_WIDTH'(event_fill);
  assign increment[4] = COUNT_WIDTH'(event_collision);
  assign increment[5] = COUNT_WIDTH'(event_unfilled);

  always_ff @(posedge clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (!rst_local_n)
        counter[index] <= '0;
      else if (counter_clear)
        counter[index] <= '0;
      else if (count_enable)
        counter[index] <= counter[index] + 32'(increment[index]);
    end
  end

  // read data
  always_comb begin
    case (request_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CONTROL: read_value = {31'd0, count_enable};
      ADDR_STATUS: read_value = {30'd0, status};
      ADDR_GROUPS: read_value = counter[0];
      ADDR_PAIRS: read_value = counter[1];
      ADDR_HITS: read_value = counter[2];
      ADDR_FILLS: read_value = counter[3];
      ADDR_COLLISIONS: read_value = counter[4];
      ADDR_UNFILLED: read_value = counter[5];
      default: read_value = '0;
    endcase
  end

  rtu_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (access),
    .scan_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  // A write returns zero read data.
  always_ff @(posedge hold_clk) begin
    core_rdata <= request_write ? '0 : read_value;
  end

endmodule
