// Narrowing and direction class (R4)
// The origin interval is brought to node units with four fraction bits, rounded outward, and
// any bound outside the 21-bit range forces the pair to a hit. The direction interval is
// classed as positive, negative or containing zero, and its magnitudes are taken.
module rtu_tile_narrow (
  input  logic [2:0][28:0]  origin_low,
  input  logic [2:0][28:0]  origin_high,
  input  logic [2:0][18:0]  direction_low,
  input  logic [2:0][18:0]  direction_high,
  input  logic [11:0][12:0] narrow_coarse,
  input  logic [11:0][3:0]  narrow_fine,
  input  logic [5:0]        narrow_over,
  output logic [2:0][20:0]  centre_low,
  output logic [2:0][20:0]  centre_high,
  output logic              overflow,
  output logic [2:0]        negative,
  output logic [2:0]        zero,
  output logic [2:0]        exact_zero,
  output logic [2:0][17:0]  slope_low,
  output logic [2:0][17:0]  slope_high
);

  logic [5:0] bound_overflow;

  for (genvar i = 0; i < 3; i++) begin : g_axis
    logic        positive;
    logic [17:0] negated_low;
    logic [17:0] negated_high;

    rtu_tile_narrow_shift #(
      .ROUND_UP (1'b0)
    ) u_low (
      .value    (origin_low[i]),
      .coarse   (narrow_coarse[4*i +: 2]),
      .fine     (narrow_fine[4*i +: 2]),
      .over     (narrow_over[2*i]),
      .result   (centre_low[i]),
      .overflow (bound_overflow[2*i])
    );

    rtu_tile_narrow_shift #(
      .ROUND_UP (1'b1)
    ) u_high (
      .value    (origin_high[i]),
      .coarse   (narrow_coarse[4*i+2 +: 2]),
      .fine     (narrow_fine[4*i+2 +: 2]),
      .over     (narrow_over[2*i+1]),
      .result   (centre_high[i]),
      .overflow (bound_overflow[2*i+1])
    );

    // direction class
    assign positive = !direction_low[i][18] && (direction_low[i] != 19'd0);
    assign negative[i] = direction_high[i][18];
    assign zero[i] = !positive && !negative[i];
    assign exact_zero[i] = (direction_low[i] == 19'd0) && (direction_high[i] == 19'd0);

    // magnitudes, swapped for a negative direction
    assign negated_low = 18'(-direction_low[i]);
    assign negated_high = 18'(-direction_high[i]);
    assign slope_low[i] = negative[i] ? negated_high : direction_low[i][17:0];
    assign slope_high[i] = negative[i] ? negated_low : direction_high[i][17:0];
  end

  assign overflow = |bound_overflow;

endmodule
