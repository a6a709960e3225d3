// Slab products (R8)
// Each numerator takes the reciprocal that moves its distance outward: a near plane rounds
// down and a far plane up, and a negative numerator swaps the two. The reciprocal rounded up
// is the quotient plus one, since 2^23 is a multiple of no divisor but 2048, and that one is
// added as a row of the product. The scale shift of R9 is decoded here into one-hot selects.
module rtu_tile_slab (
  input  logic [2:0][21:0] numerator_near,
  input  logic [2:0][21:0] numerator_far,
  input  logic [5:0][11:0] quotient,
  input  logic [5:0]       power,
  input  logic [5:0][4:0]  scale,
  input  logic [5:0]       exponent,
  input  logic [2:0]       zero,
  input  logic [2:0]       exact_zero,
  output logic [2:0][33:0] product_near,
  output logic [2:0][33:0] product_far,
  output logic [5:0][5:0]  scale_coarse,
  output logic [5:0][7:0]  scale_fine,
  output logic [5:0]       scale_over,
  output logic [2:0]       normal,
  output logic [2:0]       empty
);

  logic [5:0][4:0] user_scale;

  for (genvar i = 0; i < 3; i++) begin : g_axis
    logic [12:0]        recip_down;
    logic [12:0]        recip_up_base;
    logic               recip_up_step;
    logic               near_down;
    logic               far_up;
    logic signed [21:0] near_numerator;
    logic signed [21:0] far_numerator;
    logic signed [13:0] near_recip;
    logic signed [13:0] far_recip;
    logic               near_step;
    logic               far_step;
    logic               bracketed;

    // reciprocals
    assign recip_down = power[2*i] ? 13'h1000 : {1'b0, quotient[2*i]};
    assign recip_up_base = power[2*i+1] ? 13'h1000 : {1'b0, quotient[2*i+1]};
    assign recip_up_step = !power[2*i+1];

    // outward choice
    assign near_numerator = numerator_near[i];
    assign far_numerator = numerator_far[i];
    assign near_down = !near_numerator[21];
    assign far_up = !far_numerator[21];
    assign near_recip = {1'b0, near_down ? recip_down : recip_up_base};
    assign far_recip = {1'b0, far_up ? recip_up_base : recip_down};
    assign near_step = !near_down && recip_up_step;
    assign far_step = far_up && recip_up_step;
    assign user_scale[2*i] = near_down ? scale[2*i] : scale[2*i+1];
    assign user_scale[2*i+1] = far_up ? scale[2*i+1] : scale[2*i];

    // products
    assign product_near[i] = near_numerator * near_recip + 34'(near_step ? near_numerator : 22'sd0);
    assign product_far[i] = far_numerator * far_recip + 34'(far_step ? far_numerator : 22'sd0);

    // A direction interval that contains zero gives a whole line, or an empty slab when it
    // is exactly zero and the origin interval misses the planes.
    assign bracketed = (near_numerator <= 22'sd0) && (far_numerator >= 22'sd0);
    assign normal[i] = !zero[i];
    assign empty[i] = zero[i] && exact_zero[i] && !bracketed;
  end

  // R9 scales by 2^(19-exponent-scale). With 11 zero bits set below the product, position
  // exponent+scale-8 is the lowest bit kept. Below position 0 every nonzero product saturates,
  // and from 45 up every product bit is dropped.
  for (genvar u = 0; u < 6; u++) begin : g_user
    logic signed [7:0] position;
    logic [5:0]        clipped;

    assign position = $signed({2'b00, exponent}) + 8'($signed(user_scale[u])) - 8'sd8;
    assign scale_over[u] = position[7];
    assign clipped = (position > 8'sd45) ? 6'd45 : position[5:0];
    assign scale_coarse[u] = 6'd1 << clipped[5:3];
    assign scale_fine[u] = 8'd1 << clipped[2:0];
  end

endmodule
