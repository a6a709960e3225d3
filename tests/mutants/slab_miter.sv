// Slab and resolve logic of the RTL against a mutated slab, numerators within a bound
module slab_miter #(
  parameter int BOUND
) (
  input  logic [2:0][21:0] numerator_near,
  input  logic [2:0][21:0] numerator_far,
  input  logic [5:0][11:0] quotient,
  input  logic [5:0]       power,
  input  logic [5:0][4:0]  scale,
  input  logic [5:0]       exponent,
  input  logic [2:0]       zero,
  input  logic [2:0]       exact_zero,
  input  logic             forced,
  input  logic [17:0]      tag,
  input  logic             keep,
  output logic             reachable,
  output logic             same
);

  logic [1:0][2:0][33:0] product_near;
  logic [1:0][2:0][33:0] product_far;
  logic [1:0][5:0][5:0]  scale_coarse;
  logic [1:0][5:0][7:0]  scale_fine;
  logic [1:0][5:0]       scale_over;
  logic [1:0][2:0]       normal;
  logic [1:0][2:0]       empty;
  logic [1:0]            hit;
  logic [1:0][11:0]      distance;
  logic [1:0][17:0]      result_tag;
  logic [5:0]            fits;

  // RTL and mutant
  rtu_tile_slab u_clean (
    .numerator_near (numerator_near),
    .numerator_far  (numerator_far),
    .quotient       (quotient),
    .power          (power),
    .scale          (scale),
    .exponent       (exponent),
    .zero           (zero),
    .exact_zero     (exact_zero),
    .product_near   (product_near[0]),
    .product_far    (product_far[0]),
    .scale_coarse   (scale_coarse[0]),
    .scale_fine     (scale_fine[0]),
    .scale_over     (scale_over[0]),
    .normal         (normal[0]),
    .empty          (empty[0])
  );

  rtu_tile_slab_mutant u_mutant (
    .numerator_near (numerator_near),
    .numerator_far  (numerator_far),
    .quotient       (quotient),
    .power          (power),
    .scale          (scale),
    .exponent       (exponent),
    .zero           (zero),
    .exact_zero     (exact_zero),
    .product_near   (product_near[1]),
    .product_far    (product_far[1]),
    .scale_coarse   (scale_coarse[1]),
    .scale_fine     (scale_fine[1]),
    .scale_over     (scale_over[1]),
    .normal         (normal[1]),
    .empty          (empty[1])
  );

  // results of both
  for (genvar k = 0; k < 2; k++) begin : g_resolve
    rtu_tile_resolve u_resolve (
      .product_near    (product_near[k]),
      .product_far     (product_far[k]),
      .scale_coarse    (scale_coarse[k]),
      .scale_fine      (scale_fine[k]),
      .scale_over      (scale_over[k]),
      .normal          (normal[k]),
      .empty           (empty[k]),
      .forced          (forced),
      .tag             (tag),
      .keep            (keep),
      .result_hit      (hit[k]),
      .result_distance (distance[k]),
      .result_tag      (result_tag[k])
    );
  end

  // numerator bound
  for (genvar i = 0; i < 3; i++) begin : g_axis
    assign fits[2*i] = $signed(numerator_near[i]) >= -BOUND && $signed(numerator_near[i]) <= BOUND;
    assign fits[2*i+1] = $signed(numerator_far[i]) >= -BOUND && $signed(numerator_far[i]) <= BOUND;
  end

  assign reachable = &fits;
  assign same = hit[0] == hit[1] && distance[0] == distance[1] && result_tag[0] == result_tag[1];

endmodule
