// Slab numerators of the normalize stage against a bound, for every input
module numerator_bound #(
  parameter int BOUND
) (
  input  logic [2:0][20:0] centre_low,
  input  logic [2:0][20:0] centre_high,
  input  logic [2:0][13:0] plane_low,
  input  logic [2:0][13:0] plane_high,
  input  logic [2:0]       negative,
  input  logic [2:0][17:0] slope_low,
  input  logic [2:0][17:0] slope_high,
  output logic             bounded
);

  logic [2:0][21:0] numerator_near;
  logic [2:0][21:0] numerator_far;
  logic [5:0][10:0] fraction_unused;
  logic [5:0][4:0]  scale_unused;
  logic [5:0][13:0] triple_unused;
  logic [5:0]       power_unused;
  logic [5:0]       fits;

  rtu_tile_normalize u_normalize (
    .centre_low     (centre_low),
    .centre_high    (centre_high),
    .plane_low      (plane_low),
    .plane_high     (plane_high),
    .negative       (negative),
    .slope_low      (slope_low),
    .slope_high     (slope_high),
    .numerator_near (numerator_near),
    .numerator_far  (numerator_far),
    .fraction       (fraction_unused),
    .scale          (scale_unused),
    .triple         (triple_unused),
    .power          (power_unused)
  );

  for (genvar i = 0; i < 3; i++) begin : g_axis
    assign fits[2*i] = $signed(numerator_near[i]) >= -BOUND && $signed(numerator_near[i]) <= BOUND;
    assign fits[2*i+1] = $signed(numerator_far[i]) >= -BOUND && $signed(numerator_far[i]) <= BOUND;
  end

  assign bounded = &fits;

endmodule
