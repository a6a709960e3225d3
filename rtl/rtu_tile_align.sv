// Align step, from the lane pins into R1
// The origin mantissas are moved from the origin exponent to the node exponent with four
// fraction bits. A left shift is checked exactly against the 18-bit signed range, and a right
// shift sets an inexact flag when it drops bits. The folded sums that scale the matrix error
// and the plane positions (anchor plus box offset) are formed here as well.
module rtu_tile_align (
  input  logic [35:0]      lane_origin,
  input  logic [5:0]       lane_origin_exp,
  input  logic [23:0]      lane_direction,
  input  logic [35:0]      lane_anchor,
  input  logic [5:0]       lane_node_exp,
  input  logic [35:0]      lane_box_lo,
  input  logic [35:0]      lane_box_hi,
  output logic [2:0][17:0] origin,
  output logic [2:0]       inexact,
  output logic             overflow,
  output logic [18:0]      origin_sum,
  output logic [8:0]       direction_sum,
  output logic [2:0][13:0] plane_low,
  output logic [2:0][13:0] plane_high
);

  logic signed [7:0] shift;
  logic              shift_over;
  logic              shift_left;
  logic [4:0]        left_amount;
  logic [3:0]        right_amount;
  logic [11:0]       dropped_mask;
  logic [2:0]        component_overflow;
  logic [2:0][16:0]  origin_fold;
  logic [2:0][6:0]   direction_fold;

  // origin exponent to node exponent
  assign shift = $signed({2'b00, lane_origin_exp}) - $signed({2'b00, lane_node_exp}) + 8'sd4;
  assign shift_over = shift > 8'sd17;
  assign shift_left = !shift[7];
  assign left_amount = shift[4:0];
  assign right_amount = (shift < -8'sd12) ? 4'd12 : 4'(-shift);
  assign dropped_mask = ~(12'hfff << right_amount);

  // Beyond a left shift of 17 only a zero mantissa fits, and beyond a right shift of 12 every
  // bit is dropped, so both amounts are clipped there.
  for (genvar j = 0; j < 3; j++) begin : g_component
    logic signed [11:0] mantissa;
    logic signed [28:0] raised;
    logic signed [11:0] lowered;

    assign mantissa = lane_origin[12*j +: 12];
    assign raised = $signed({{17{mantissa[11]}}, mantissa}) <<< left_amount;
    assign lowered = mantissa >>> right_amount;

    assign origin[j] = shift_over ? 18'd0 : shift_left ? raised[17:0] : {{6{lowered[11]}}, lowered};
    assign component_overflow[j] = shift_over ? (mantissa != 12'sd0)
                                              : shift_left && (raised[28:17] != {12{raised[17]}});
    assign inexact[j] = !shift_left && ((mantissa & dropped_mask) != 12'd0);

    assign origin_fold[j] = origin[j][16:0] ^ {17{origin[j][17]}};
    assign direction_fold[j] = lane_direction[8*j +: 7] ^ {7{lane_direction[8*j+7]}};

    assign plane_low[j] = {{2{lane_anchor[12*j+11]}}, lane_anchor[12*j +: 12]} + {2'b00, lane_box_lo[12*j +: 12]};
    assign plane_high[j] = {{2{lane_anchor[12*j+11]}}, lane_anchor[12*j +: 12]} + {2'b00, lane_box_hi[12*j +: 12]};
  end

  assign overflow = |component_overflow;

  // folded sums for the error widening
  assign origin_sum = 19'(origin_fold[0]) + 19'(origin_fold[1]) + 19'(origin_fold[2]) + 19'd6;
  assign direction_sum = 9'(direction_fold[0]) + 9'(direction_fold[1]) + 9'(direction_fold[2]) + 9'd3;

endmodule
