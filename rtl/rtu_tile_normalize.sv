// Slab numerators and divisor normalization (R5)
// The numerators are the planes, in sixteenths of a node unit, less the narrowed origin
// interval, taken so that both are signed along the ray. The larger direction magnitude is
// rounded up to a 12-bit mantissa and the smaller one down; they are the divisors of the
// reciprocals rounded down and up. Divisor d = 2*axis comes from the larger magnitude.
module rtu_tile_normalize (
  input  logic [2:0][20:0] centre_low,
  input  logic [2:0][20:0] centre_high,
  input  logic [2:0][13:0] plane_low,
  input  logic [2:0][13:0] plane_high,
  input  logic [2:0]       negative,
  input  logic [2:0][17:0] slope_low,
  input  logic [2:0][17:0] slope_high,
  output logic [2:0][21:0] numerator_near,
  output logic [2:0][21:0] numerator_far,
  output logic [5:0][10:0] fraction,
  output logic [5:0][4:0]  scale,
  output logic [5:0][13:0] triple,
  output logic [5:0]       power
);

  for (genvar i = 0; i < 3; i++) begin : g_axis
    logic [21:0] low;
    logic [21:0] high;
    logic [21:0] plane_low16;
    logic [21:0] plane_high16;

    assign low = {centre_low[i][20], centre_low[i]};
    assign high = {centre_high[i][20], centre_high[i]};
    assign plane_low16 = {{4{plane_low[i][13]}}, plane_low[i], 4'd0};
    assign plane_high16 = {{4{plane_high[i][13]}}, plane_high[i], 4'd0};

    // numerators
    assign numerator_near[i] = negative[i] ? low - plane_high16 : plane_low16 - high;
    assign numerator_far[i] = negative[i] ? high - plane_low16 : plane_high16 - low;

    // divisors
    rtu_tile_mantissa #(
      .ROUND_UP (1'b1)
    ) u_high (
      .magnitude (slope_high[i]),
      .fraction  (fraction[2*i]),
      .scale     (scale[2*i]),
      .triple    (triple[2*i]),
      .power     (power[2*i])
    );

    rtu_tile_mantissa #(
      .ROUND_UP (1'b0)
    ) u_low (
      .magnitude (slope_low[i]),
      .fraction  (fraction[2*i+1]),
      .scale     (scale[2*i+1]),
      .triple    (triple[2*i+1]),
      .power     (power[2*i+1])
    );
  end

endmodule
