// First divider stage of the RTL against a mutated one, fed by the normalize stage
// With FREE_DIVISOR set, the fractions and triples are free inputs instead, so that a
// triple need not be three times its divisor.
module recip_miter #(
  parameter bit FREE_DIVISOR
) (
  input  logic [2:0][20:0] centre_low,
  input  logic [2:0][20:0] centre_high,
  input  logic [2:0][13:0] plane_low,
  input  logic [2:0][13:0] plane_high,
  input  logic [2:0]       negative,
  input  logic [2:0][17:0] slope_low,
  input  logic [2:0][17:0] slope_high,
  input  logic [5:0][10:0] free_fraction,
  input  logic [5:0][13:0] free_triple,
  output logic             same
);

  logic [2:0][21:0]      numerator_near_unused;
  logic [2:0][21:0]      numerator_far_unused;
  logic [5:0][4:0]       scale_unused;
  logic [5:0]            power_unused;
  logic [5:0][10:0]      normalize_fraction;
  logic [5:0][13:0]      normalize_triple;
  logic [5:0][10:0]      fraction;
  logic [5:0][13:0]      triple;
  logic [1:0][5:0][11:0] remainder;
  logic [1:0][5:0][5:0]  quotient;

  rtu_tile_normalize u_normalize (
    .centre_low     (centre_low),
    .centre_high    (centre_high),
    .plane_low      (plane_low),
    .plane_high     (plane_high),
    .negative       (negative),
    .slope_low      (slope_low),
    .slope_high     (slope_high),
    .numerator_near (numerator_near_unused),
    .numerator_far  (numerator_far_unused),
    .fraction       (normalize_fraction),
    .scale          (scale_unused),
    .triple         (normalize_triple),
    .power          (power_unused)
  );

  assign fraction = FREE_DIVISOR ? free_fraction : normalize_fraction;
  assign triple = FREE_DIVISOR ? free_triple : normalize_triple;

  // RTL and mutant, both as the tile's upper stage
  rtu_tile_recip #(
    .STEPS (3)
  ) u_clean (
    .fraction      (fraction),
    .triple        (triple),
    .remainder_in  ({6{12'h800}}),
    .remainder_out (remainder[0]),
    .quotient      (quotient[0])
  );

  rtu_tile_recip_mutant #(
    .STEPS (3)
  ) u_mutant (
    .fraction      (fraction),
    .triple        (triple),
    .remainder_in  ({6{12'h800}}),
    .remainder_out (remainder[1]),
    .quotient      (quotient[1])
  );

  assign same = quotient[0] == quotient[1] && remainder[0] == remainder[1];

endmodule
