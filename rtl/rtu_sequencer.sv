// Group and fill sequencer of the matrix cache.
// Groups and fills are captured at edge 1 and share the cache's single port
// at edge 2: a group reads its instance, a fill writes its entry, and a fill
// that meets a group at the same edge is dropped. The registered group valid
// also goes to every lane's rank 2, which qualifies the lane's pending pair
// with it. The 256 valid flags mark the entries written since reset, and a
// group whose entry is not valid is sent to the tiles as unfilled. Event
// pulses for the status register and the counters are registered at edge 2.
module rtu_sequencer #(
  parameter int LANES = 16,
  parameter int COUNT_WIDTH = 5
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   ray_valid,
  input  logic [7:0]             ray_instance,
  input  logic                   fill_valid,
  input  logic [7:0]             fill_index,
  input  logic [127:0]           fill_data,
  input  logic [LANES-1:0]       lane_pending,
  output logic                   group_valid,
  output logic                   ram_ce,
  output logic                   ram_we,
  output logic [7:0]             ram_addr,
  output logic [127:0]           ram_wdata,
  output logic                   unfilled,
  output logic                   event_group,
  output logic [COUNT_WIDTH-1:0] event_pairs,
  output logic                   event_fill,
  output logic                   event_collision
);

  logic                   rst_local_n;
  logic                   group_clk;
  logic [7:0]             group_instance;
  logic                   fill_pending;
  logic                   fill_clk;
  logic [7:0]             fill_index_held;
  logic                   fill_write;
  logic                   collision;
  logic [255:0]           entry_valid;
  logic [COUNT_WIDTH-1:0] pair_count;
  logic [LANES-1:0]       pair_valid_held;

  // region reset
  always_ff @(posedge clk) begin
    rst_local_n <= rst_n;
  end

  // group and fill capture
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      group_valid <= 1'b0;
      fill_pending <= 1'b0;
    end else begin
      group_valid <= ray_valid;
      fill_pending <= fill_valid;
    end
  end

  rtu_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (ray_valid),
    .scan_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_instance <= ray_instance;
  end

  rtu_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_valid),
    .scan_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_index_held <= fill_index;
    ram_wdata <= fill_data;
  end

  // cache port
  assign fill_write = fill_pending & ~group_valid;
  assign collision = fill_pending & group_valid;
  assign ram_ce = group_valid | fill_pending;
  assign ram_we = fill_write;
  assign ram_addr = group_valid ? group_instance : fill_index_held;

  // entry valid flags
  always_ff @(posedge clk) begin
    if (!rst_local_n)
      entry_valid <= '0;
    else if (fill_write)
      entry_valid[fill_index_held] <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n)
      unfilled <= 1'b0;
    else
      unfilled <= group_valid & ~entry_valid[group_instance];
  end

  // The lanes' pending bits come from the whole column, so the accepted pairs
  // are registered here before the count, and PAIRS lags GROUPS by a cycle.
  always_ff @(posedge clk) begin
    if (!rst_local_n)
      pair_valid_held <= '0;
    else
      pair_valid_held <= lane_pending & {LANES{group_valid}};
  end

  // event pulses
  rtu_popcount #(
    .WIDTH       (LANES),
    .COUNT_WIDTH (COUNT_WIDTH)
  ) u_pair_count (
    .bits  (pair_valid_held),
    .count (pair_count)
  );

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      event_group <= 1'b0;
      event_pairs <= '0;
      event_fill <= 1'b0;
      event_collision <= 1'b0;
    end else begin
      event_group <= group_valid;
      event_pairs <= pair_count;
      event_fill <= fill_write;
      event_collision <= collision;
    end
  end

endmodule
