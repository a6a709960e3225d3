// Normalization of one direction magnitude to a 12-bit mantissa
// The magnitude is shifted left until its top bit is set, in steps of 16, 8, 4, 2 and 1. The
// upper twelve bits are the mantissa, rounded up when ROUND_UP is set and any lower bit is
// set, with a carry out of 4095 taken as 2048 at the next exponent. Only the eleven bits
// below the leading one leave the module, with three times the mantissa for the divider, and
// power marks a mantissa of exactly 2048.
module rtu_tile_mantissa #(
  parameter bit ROUND_UP = 1'b0
) (
  input  logic [17:0] magnitude,
  output logic [10:0] fraction,
  output logic [4:0]  scale,
  output logic [13:0] triple,
  output logic        power
);

  logic [4:0]  leading;
  logic [17:0] step16;
  logic [17:0] step8;
  logic [17:0] step4;
  logic [17:0] step2;
  logic [16:0] normalized;
  logic [4:0]  excess;
  logic [13:0] kept_triple;

  // Leading-zero shift. The leading one itself is not kept.
  assign leading[4] = magnitude[17:2] == 16'd0;
  assign step16 = leading[4] ? {magnitude[1:0], 16'd0} : magnitude;
  assign leading[3] = step16[17:10] == 8'd0;
  assign step8 = leading[3] ? {step16[9:0], 8'd0} : step16;
  assign leading[2] = step8[17:14] == 4'd0;
  assign step4 = leading[2] ? {step8[13:0], 4'd0} : step8;
  assign leading[1] = step4[17:16] == 2'd0;
  assign step2 = leading[1] ? {step4[15:0], 2'd0} : step4;
  assign leading[0] = !step2[17];
  assign normalized = leading[0] ? {step2[15:0], 1'b0} : step2[16:0];

  // A zero magnitude only occurs for a direction interval that contains zero, whose axis
  // never uses the mantissa, so its exponent may wrap.
  assign excess = 5'd6 - leading;
  assign kept_triple = {2'b01, normalized[16:6]} + {1'b1, normalized[16:6], 1'b0};

  if (ROUND_UP) begin : g_up
    logic inexact;
    logic carry;

    assign inexact = normalized[5:0] != 6'd0;
    assign carry = inexact && (normalized[16:6] == 11'h7ff);
    assign fraction = normalized[16:6] + 11'(inexact);
    assign scale = excess + 5'(carry);
    assign triple = carry ? 14'd6144 : kept_triple + (inexact ? 14'd3 : 14'd0);
    assign power = carry || (!inexact && normalized[16:6] == 11'd0);
  end else begin : g_down
    logic [5:0] dropped_unused;

    assign dropped_unused = normalized[5:0];
    assign fraction = normalized[16:6];
    assign scale = excess;
    assign triple = kept_triple;
    assign power = normalized[16:6] == 11'd0;
  end

endmodule
