// Lane tile: one ray-node pair per cycle, R1 to R9
// The align step runs from the lane pins into R1, which also captures the broadcast matrix.
// R2 to R9 rotate the ray, widen it by the matrix error bound, narrow it to node units, take
// outward-rounded reciprocals of the rotated direction and resolve the slab test. Each stage's
// data registers sit behind one clock gate enabled by the valid bit entering that stage, and
// only the valid bits and the reset register are reset.
module rtu_tile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,
  input  logic        lane_valid,
  input  logic [35:0] lane_origin,
  input  logic [5:0]  lane_origin_exp,
  input  logic [23:0] lane_direction,
  input  logic [35:0] lane_anchor,
  input  logic [5:0]  lane_node_exp,
  input  logic [35:0] lane_box_lo,
  input  logic [35:0] lane_box_hi,
  input  logic [17:0] lane_tag,
  input  logic [71:0] mat_rotation,
  input  logic [5:0]  mat_exponent,
  input  logic [15:0] mat_error,
  input  logic        mat_unfilled,
  output logic        out_valid,
  output logic        out_hit,
  output logic [11:0] out_distance,
  output logic [17:0] out_tag
);

  logic       rst_q;
  logic [9:1] valid;
  logic [9:1] stage_clk;
  logic [9:1] stage_enable;

  // The flow stitches the scan chains, so the ports only carry them through the netlist.
  logic [1:0] scan_in_unused;

  assign scan_in_unused = scan_in;
  assign scan_out = 2'b00;

  // reset register and valid pipeline
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      valid <= '0;
    end else begin
      valid <= {valid[8:1], lane_valid};
    end
  end

  // R9 also captures once after its valid falls, and throughout reset, so that the zeroed
  // result of an empty slot replaces the last one and no output is unknown after reset.
  assign stage_enable = {valid[8] || valid[9] || !rst_q, valid[7:1], lane_valid};

  for (genvar n = 1; n <= 9; n++) begin : g_gate
    rtu_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[n]),
      .scan_enable (scan_en),
      .gated_clk   (stage_clk[n])
    );
  end

  // R1: align and matrix
  logic [2:0][17:0] align_origin;
  logic [2:0]       align_inexact;
  logic             align_overflow;
  logic [18:0]      align_origin_sum;
  logic [8:0]       align_direction_sum;
  logic [2:0][13:0] align_plane_low;
  logic [2:0][13:0] align_plane_high;

  logic [2:0][17:0] r1_origin;
  logic [2:0]       r1_inexact;
  logic             r1_overflow;
  logic [18:0]      r1_origin_sum;
  logic [2:0][7:0]  r1_direction;
  logic [8:0]       r1_direction_sum;
  logic [2:0][13:0] r1_plane_low;
  logic [2:0][13:0] r1_plane_high;
  logic [17:0]      r1_tag;
  logic [71:0]      r1_rotation;
  logic [5:0]       r1_exponent;
  logic [15:0]      r1_error_bound;
  logic             r1_unfilled;

  rtu_tile_align u_align (
    .lane_origin     (lane_origin),
    .lane_origin_exp (lane_origin_exp),
    .lane_direction  (lane_direction),
    .lane_anchor     (lane_anchor),
    .lane_node_exp   (lane_node_exp),
    .lane_box_lo     (lane_box_lo),
    .lane_box_hi     (lane_box_hi),
    .origin          (align_origin),
    .inexact         (align_inexact),
    .overflow        (align_overflow),
    .origin_sum      (align_origin_sum),
    .direction_sum   (align_direction_sum),
    .plane_low       (align_plane_low),
    .plane_high      (align_plane_high)
  );

  always_ff @(posedge stage_clk[1]) begin
    r1_origin <= align_origin;
    r1_inexact <= align_inexact;
    r1_overflow <= align_overflow;
    r1_origin_sum <= align_origin_sum;
    r1_direction <= lane_direction;
    r1_direction_sum <= align_direction_sum;
    r1_plane_low <= align_plane_low;
    r1_plane_high <= align_plane_high;
    r1_tag <= lane_tag;
    r1_rotation <= mat_rotation;
    r1_exponent <= mat_exponent;
    r1_error_bound <= mat_error;
    r1_unfilled <= mat_unfilled;
  end

  // R2: rotate
  logic [2:0][26:0] rotate_origin;
  logic [2:0][16:0] rotate_direction;
  logic [2:0][8:0]  rotate_inexact_error;

  logic [2:0][26:0] r2_rotated_origin;
  logic [2:0][16:0] r2_rotated_direction;
  logic [2:0][8:0]  r2_inexact_error;
  logic [18:0]      r2_origin_sum;
  logic [8:0]       r2_direction_sum;
  logic [1:0][15:0] r2_origin_error_bound;
  logic [15:0]      r2_direction_error_bound;
  logic [5:0]       r2_exponent;
  logic [2:0][13:0] r2_plane_low;
  logic [2:0][13:0] r2_plane_high;
  logic [17:0]      r2_tag;
  logic             r2_forced;

  rtu_tile_rotate u_rotate (
    .rotation          (r1_rotation),
    .origin            (r1_origin),
    .inexact           (r1_inexact),
    .direction         (r1_direction),
    .rotated_origin    (rotate_origin),
    .rotated_direction (rotate_direction),
    .inexact_error     (rotate_inexact_error)
  );

  // The error bound is registered three times, once for each half of the origin-sum product
  // and once for the direction-sum product, to keep its loads within the fanout limit.
  always_ff @(posedge stage_clk[2]) begin
    r2_rotated_origin <= rotate_origin;
    r2_rotated_direction <= rotate_direction;
    r2_inexact_error <= rotate_inexact_error;
    r2_origin_sum <= r1_origin_sum;
    r2_direction_sum <= r1_direction_sum;
    r2_origin_error_bound <= {2{r1_error_bound}};
    r2_direction_error_bound <= r1_error_bound;
    r2_exponent <= r1_exponent;
    r2_plane_low <= r1_plane_low;
    r2_plane_high <= r1_plane_high;
    r2_tag <= r1_tag;
    r2_forced <= r1_overflow || r1_unfilled;
  end

  // R3: interval bounds
  logic [2:0][28:0] bounds_origin_low;
  logic [2:0][28:0] bounds_origin_high;
  logic [2:0][18:0] bounds_direction_low;
  logic [2:0][18:0] bounds_direction_high;
  logic [12:0]      bounds_narrow_coarse;
  logic [3:0]       bounds_narrow_fine;
  logic             bounds_narrow_over;

  logic [2:0][28:0] r3_origin_low;
  logic [2:0][28:0] r3_origin_high;
  logic [2:0][18:0] r3_direction_low;
  logic [2:0][18:0] r3_direction_high;
  logic [11:0][12:0] r3_narrow_coarse;
  logic [11:0][3:0] r3_narrow_fine;
  logic [5:0]       r3_narrow_over;
  logic [5:0]       r3_exponent;
  logic [2:0][13:0] r3_plane_low;
  logic [2:0][13:0] r3_plane_high;
  logic [17:0]      r3_tag;
  logic             r3_forced;

  rtu_tile_bounds u_bounds (
    .rotated_origin        (r2_rotated_origin),
    .rotated_direction     (r2_rotated_direction),
    .inexact_error         (r2_inexact_error),
    .origin_sum            (r2_origin_sum),
    .direction_sum         (r2_direction_sum),
    .origin_error_bound    (r2_origin_error_bound),
    .direction_error_bound (r2_direction_error_bound),
    .exponent              (r2_exponent),
    .origin_low            (bounds_origin_low),
    .origin_high           (bounds_origin_high),
    .direction_low         (bounds_direction_low),
    .direction_high        (bounds_direction_high),
    .narrow_coarse         (bounds_narrow_coarse),
    .narrow_fine           (bounds_narrow_fine),
    .narrow_over           (bounds_narrow_over)
  );

  // Each of the six narrowing shifters of R4 gets two copies of the decoded shift, one for
  // each half of its window, to keep every select register well within the fanout limit.
  always_ff @(posedge stage_clk[3]) begin
    r3_origin_low <= bounds_origin_low;
    r3_origin_high <= bounds_origin_high;
    r3_direction_low <= bounds_direction_low;
    r3_direction_high <= bounds_direction_high;
    r3_narrow_coarse <= {12{bounds_narrow_coarse}};
    r3_narrow_fine <= {12{bounds_narrow_fine}};
    r3_narrow_over <= {6{bounds_narrow_over}};
    r3_exponent <= r2_exponent;
    r3_plane_low <= r2_plane_low;
    r3_plane_high <= r2_plane_high;
    r3_tag <= r2_tag;
    r3_forced <= r2_forced;
  end

  // R4: narrowing and direction class
  logic [2:0][20:0] narrow_centre_low;
  logic [2:0][20:0] narrow_centre_high;
  logic             narrow_overflow;
  logic [2:0]       narrow_negative;
  logic [2:0]       narrow_zero;
  logic [2:0]       narrow_exact_zero;
  logic [2:0][17:0] narrow_slope_low;
  logic [2:0][17:0] narrow_slope_high;

  logic [2:0][20:0] r4_centre_low;
  logic [2:0][20:0] r4_centre_high;
  logic [2:0]       r4_negative;
  logic [2:0]       r4_zero;
  logic [2:0]       r4_exact_zero;
  logic [2:0][17:0] r4_slope_low;
  logic [2:0][17:0] r4_slope_high;
  logic [5:0]       r4_exponent;
  logic [2:0][13:0] r4_plane_low;
  logic [2:0][13:0] r4_plane_high;
  logic [17:0]      r4_tag;
  logic             r4_forced;

  rtu_tile_narrow u_narrow (
    .origin_low     (r3_origin_low),
    .origin_high    (r3_origin_high),
    .direction_low  (r3_direction_low),
    .direction_high (r3_direction_high),
    .narrow_coarse  (r3_narrow_coarse),
    .narrow_fine    (r3_narrow_fine),
    .narrow_over    (r3_narrow_over),
    .centre_low     (narrow_centre_low),
    .centre_high    (narrow_centre_high),
    .overflow       (narrow_overflow),
    .negative       (narrow_negative),
    .zero           (narrow_zero),
    .exact_zero     (narrow_exact_zero),
    .slope_low      (narrow_slope_low),
    .slope_high     (narrow_slope_high)
  );

  always_ff @(posedge stage_clk[4]) begin
    r4_centre_low <= narrow_centre_low;
    r4_centre_high <= narrow_centre_high;
    r4_negative <= narrow_negative;
    r4_zero <= narrow_zero;
    r4_exact_zero <= narrow_exact_zero;
    r4_slope_low <= narrow_slope_low;
    r4_slope_high <= narrow_slope_high;
    r4_exponent <= r3_exponent;
    r4_plane_low <= r3_plane_low;
    r4_plane_high <= r3_plane_high;
    r4_tag <= r3_tag;
    r4_forced <= r3_forced || narrow_overflow;
  end

  // R5: numerators and divisors
  logic [2:0][21:0] normalize_numerator_near;
  logic [2:0][21:0] normalize_numerator_far;
  logic [5:0][10:0] normalize_fraction;
  logic [5:0][4:0]  normalize_scale;
  logic [5:0][13:0] normalize_triple;
  logic [5:0]       normalize_power;

  logic [2:0][21:0] r5_numerator_near;
  logic [2:0][21:0] r5_numerator_far;
  logic [5:0][10:0] r5_fraction;
  logic [5:0][4:0]  r5_scale;
  logic [5:0][13:0] r5_triple;
  logic [5:0]       r5_power;
  logic [2:0]       r5_zero;
  logic [2:0]       r5_exact_zero;
  logic [5:0]       r5_exponent;
  logic [17:0]      r5_tag;
  logic             r5_forced;

  rtu_tile_normalize u_normalize (
    .centre_low     (r4_centre_low),
    .centre_high    (r4_centre_high),
    .plane_low      (r4_plane_low),
    .plane_high     (r4_plane_high),
    .negative       (r4_negative),
    .slope_low      (r4_slope_low),
    .slope_high     (r4_slope_high),
    .numerator_near (normalize_numerator_near),
    .numerator_far  (normalize_numerator_far),
    .fraction       (normalize_fraction),
    .scale          (normalize_scale),
    .triple         (normalize_triple),
    .power          (normalize_power)
  );

  always_ff @(posedge stage_clk[5]) begin
    r5_numerator_near <= normalize_numerator_near;
    r5_numerator_far <= normalize_numerator_far;
    r5_fraction <= normalize_fraction;
    r5_scale <= normalize_scale;
    r5_triple <= normalize_triple;
    r5_power <= normalize_power;
    r5_zero <= r4_zero;
    r5_exact_zero <= r4_exact_zero;
    r5_exponent <= r4_exponent;
    r5_tag <= r4_tag;
    r5_forced <= r4_forced;
  end

  // R6: reciprocal quotient bits 11 to 6
  logic [5:0][11:0] upper_remainder;
  logic [5:0][5:0]  upper_quotient;

  logic [5:0][11:0] r6_remainder;
  logic [5:0][5:0]  r6_quotient;
  logic [5:0][10:0] r6_fraction;
  logic [5:0][13:0] r6_triple;
  logic [5:0]       r6_power;
  logic [2:0][21:0] r6_numerator_near;
  logic [2:0][21:0] r6_numerator_far;
  logic [5:0][4:0]  r6_scale;
  logic [2:0]       r6_zero;
  logic [2:0]       r6_exact_zero;
  logic [5:0]       r6_exponent;
  logic [17:0]      r6_tag;
  logic             r6_forced;

  rtu_tile_recip #(
    .STEPS (3)
  ) u_recip_upper (
    .fraction      (r5_fraction),
    .triple        (r5_triple),
    .remainder_in  ({6{12'h800}}),
    .remainder_out (upper_remainder),
    .quotient      (upper_quotient)
  );

  always_ff @(posedge stage_clk[6]) begin
    r6_remainder <= upper_remainder;
    r6_quotient <= upper_quotient;
    r6_fraction <= r5_fraction;
    r6_triple <= r5_triple;
    r6_power <= r5_power;
    r6_numerator_near <= r5_numerator_near;
    r6_numerator_far <= r5_numerator_far;
    r6_scale <= r5_scale;
    r6_zero <= r5_zero;
    r6_exact_zero <= r5_exact_zero;
    r6_exponent <= r5_exponent;
    r6_tag <= r5_tag;
    r6_forced <= r5_forced;
  end

  // R7: reciprocal quotient bits 5 to 0
  logic [5:0][11:0] lower_remainder_unused;
  logic [5:0][5:0]  lower_quotient;

  logic [5:0][11:0] r7_quotient;
  logic [5:0]       r7_power;
  logic [2:0][21:0] r7_numerator_near;
  logic [2:0][21:0] r7_numerator_far;
  logic [5:0][4:0]  r7_scale;
  logic [2:0]       r7_zero;
  logic [2:0]       r7_exact_zero;
  logic [5:0]       r7_exponent;
  logic [17:0]      r7_tag;
  logic             r7_forced;

  // The final remainder is not needed: no divisor but 2048 divides 2^23, and 2048 is
  // handled by its power flag.
  rtu_tile_recip #(
    .STEPS (3)
  ) u_recip_lower (
    .fraction      (r6_fraction),
    .triple        (r6_triple),
    .remainder_in  (r6_remainder),
    .remainder_out (lower_remainder_unused),
    .quotient      (lower_quotient)
  );

  always_ff @(posedge stage_clk[7]) begin
    for (int d = 0; d < 6; d++) begin
      r7_quotient[d] <= {r6_quotient[d], lower_quotient[d]};
    end
    r7_power <= r6_power;
    r7_numerator_near <= r6_numerator_near;
    r7_numerator_far <= r6_numerator_far;
    r7_scale <= r6_scale;
    r7_zero <= r6_zero;
    r7_exact_zero <= r6_exact_zero;
    r7_exponent <= r6_exponent;
    r7_tag <= r6_tag;
    r7_forced <= r6_forced;
  end

  // R8: slab products
  logic [2:0][33:0] slab_product_near;
  logic [2:0][33:0] slab_product_far;
  logic [5:0][5:0]  slab_scale_coarse;
  logic [5:0][7:0]  slab_scale_fine;
  logic [5:0]       slab_scale_over;
  logic [2:0]       slab_normal;
  logic [2:0]       slab_empty;

  logic [2:0][33:0] r8_product_near;
  logic [2:0][33:0] r8_product_far;
  logic [5:0][5:0]  r8_scale_coarse;
  logic [5:0][7:0]  r8_scale_fine;
  logic [5:0]       r8_scale_over;
  logic [2:0]       r8_normal;
  logic [2:0]       r8_empty;
  logic [17:0]      r8_tag;
  logic             r8_forced;

  rtu_tile_slab u_slab (
    .numerator_near (r7_numerator_near),
    .numerator_far  (r7_numerator_far),
    .quotient       (r7_quotient),
    .power          (r7_power),
    .scale          (r7_scale),
    .exponent       (r7_exponent),
    .zero           (r7_zero),
    .exact_zero     (r7_exact_zero),
    .product_near   (slab_product_near),
    .product_far    (slab_product_far),
    .scale_coarse   (slab_scale_coarse),
    .scale_fine     (slab_scale_fine),
    .scale_over     (slab_scale_over),
    .normal         (slab_normal),
    .empty          (slab_empty)
  );

  always_ff @(posedge stage_clk[8]) begin
    r8_product_near <= slab_product_near;
    r8_product_far <= slab_product_far;
    r8_scale_coarse <= slab_scale_coarse;
    r8_scale_fine <= slab_scale_fine;
    r8_scale_over <= slab_scale_over;
    r8_normal <= slab_normal;
    r8_empty <= slab_empty;
    r8_tag <= r7_tag;
    r8_forced <= r7_forced;
  end

  // R9: resolve and result
  logic        result_keep;
  logic        resolve_hit;
  logic [11:0] resolve_distance;
  logic [17:0] resolve_tag;

  assign result_keep = valid[8] && rst_q;

  rtu_tile_resolve u_resolve (
    .product_near    (r8_product_near),
    .product_far     (r8_product_far),
    .scale_coarse    (r8_scale_coarse),
    .scale_fine      (r8_scale_fine),
    .scale_over      (r8_scale_over),
    .normal          (r8_normal),
    .empty           (r8_empty),
    .forced          (r8_forced),
    .tag             (r8_tag),
    .keep            (result_keep),
    .result_hit      (resolve_hit),
    .result_distance (resolve_distance),
    .result_tag      (resolve_tag)
  );

  always_ff @(posedge stage_clk[9]) begin
    out_hit <= resolve_hit;
    out_distance <= resolve_distance;
    out_tag <= resolve_tag;
  end

  assign out_valid = valid[9];

endmodule
