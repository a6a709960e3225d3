// Interval bounds (R3)
// The matrix error bound, scaled by the folded sums and rounded up, widens the rotated origin
// and direction into intervals. The origin-sum product is taken in two halves, each from its
// own copy of the error bound register. The narrowing shift of R4 is decoded here from the
// exponent, so that R4 gets registered one-hot selects.
module rtu_tile_bounds (
  input  logic [2:0][26:0] rotated_origin,
  input  logic [2:0][16:0] rotated_direction,
  input  logic [2:0][8:0]  inexact_error,
  input  logic [18:0]      origin_sum,
  input  logic [8:0]       direction_sum,
  input  logic [1:0][15:0] origin_error_bound,
  input  logic [15:0]      direction_error_bound,
  input  logic [5:0]       exponent,
  output logic [2:0][28:0] origin_low,
  output logic [2:0][28:0] origin_high,
  output logic [2:0][18:0] direction_low,
  output logic [2:0][18:0] direction_high,
  output logic [12:0]      narrow_coarse,
  output logic [3:0]       narrow_fine,
  output logic             narrow_over
);

  logic [34:0] origin_error_product;
  logic [24:0] direction_error_product;
  logic [26:0] matrix_error;
  logic [16:0] direction_error;
  logic [5:0]  narrow_position;

  // matrix error, rounded up
  assign origin_error_product = origin_error_bound[0] * origin_sum[9:0]
                              + ((origin_error_bound[1] * origin_sum[18:10]) << 10);
  assign direction_error_product = direction_error_bound * direction_sum;
  assign matrix_error = 27'((origin_error_product + 35'd255) >> 8);
  assign direction_error = 17'((direction_error_product + 25'd255) >> 8);

  // widened intervals
  for (genvar i = 0; i < 3; i++) begin : g_axis
    logic [26:0] origin_error;

    assign origin_error = 27'(inexact_error[i]) + matrix_error;
    assign origin_low[i] = {{2{rotated_origin[i][26]}}, rotated_origin[i]} - {2'b00, origin_error};
    assign origin_high[i] = {{2{rotated_origin[i][26]}}, rotated_origin[i]} + {2'b00, origin_error};
    assign direction_low[i] = {{2{rotated_direction[i][16]}}, rotated_direction[i]} - {2'b00, direction_error};
    assign direction_high[i] = {{2{rotated_direction[i][16]}}, rotated_direction[i]} + {2'b00, direction_error};
  end

  // Narrowing scales by 2^(exponent-39). Position 59-exponent is the lowest source bit kept;
  // it saturates at 49 (every bit dropped), and from exponent 60 up only a zero bound fits.
  assign narrow_over = exponent >= 6'd60;
  assign narrow_position = (exponent <= 6'd10) ? 6'd49 : narrow_over ? 6'd0 : 6'd59 - exponent;
  assign narrow_coarse = 13'd1 << narrow_position[5:2];
  assign narrow_fine = 4'd1 << narrow_position[1:0];

endmodule
