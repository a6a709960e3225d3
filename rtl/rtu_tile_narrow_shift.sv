// Narrowing shift of one interval bound
// The 29-bit bound is scaled by a power of two and rounded down, or up when ROUND_UP is set,
// then checked exactly against the 21-bit signed range. The shift is a one-hot coarse step
// of four bits and a one-hot fine step. The range check and the dropped-bit flag are taken
// from 4-bit groups of the bound at the coarse step and from the window at the fine step.
// Both selects come in two equal registered copies, one for each half of the window, so that
// none drives more than about half of its step's loads.
module rtu_tile_narrow_shift #(
  parameter bit ROUND_UP = 1'b0
) (
  input  logic [28:0]      value,
  input  logic [1:0][12:0] coarse,
  input  logic [1:0][3:0]  fine,
  input  logic             over,
  output logic [20:0]      result,
  output logic             overflow
);

  logic        sign;
  logic [31:0] extended;
  logic [71:0] source;
  logic [7:0]  group_equal;
  logic [12:0] upper_equal;
  logic [23:0] window;
  logic        coarse_equal;
  logic [3:0]  fine_equal;
  logic [20:0] truncated;
  logic        fine_in_range;
  logic        in_range;

  // The source is the bound with 20 zero bits below it. Position p of the decoded shift keeps
  // source bits p+20 down to p, and every source bit above them must equal the sign.
  assign sign = value[28];
  assign extended = {{3{sign}}, value};
  assign source = {{23{sign}}, value, 20'd0};

  // 4-bit groups of the bound
  for (genvar g = 0; g < 8; g++) begin : g_group
    assign group_equal[g] = extended[4*g +: 4] == {4{sign}};
  end

  // coarse position c keeps source groups c to c+5; bound groups c+1 and up lie above them
  always_comb begin
    for (int c = 0; c < 13; c++) begin
      upper_equal[c] = 1'b1;
      for (int g = c + 1; g < 8; g++) begin
        upper_equal[c] = upper_equal[c] & group_equal[g];
      end
    end
  end

  // coarse step
  always_comb begin
    window = 24'd0;
    coarse_equal = 1'b0;
    for (int c = 0; c < 13; c++) begin
      window[11:0] = window[11:0] | (source[4*c +: 12] & {12{coarse[0][c]}});
      window[23:12] = window[23:12] | (source[4*c+12 +: 12] & {12{coarse[1][c]}});
      coarse_equal = coarse_equal | (coarse[1][c] & upper_equal[c]);
    end
  end

  // fine step
  for (genvar f = 0; f < 4; f++) begin : g_fine
    assign fine_equal[f] = window[23:20+f] == {(4-f){sign}};
  end

  always_comb begin
    truncated = 21'd0;
    for (int f = 0; f < 4; f++) begin
      truncated[9:0] = truncated[9:0] | (window[f +: 10] & {10{fine[0][f]}});
      truncated[20:10] = truncated[20:10] | (window[f+10 +: 11] & {11{fine[1][f]}});
    end
  end

  assign fine_in_range = |(fine[1] & fine_equal);
  assign in_range = coarse_equal & fine_in_range;

  // rounding and range
  if (ROUND_UP) begin : g_up
    logic [7:0]  group_nonzero;
    logic [12:0] lower_nonzero;
    logic        coarse_sticky;
    logic [3:0]  fine_sticky;
    logic        sticky;

    // Rounding up needs the dropped bits: bound groups below c-5 lie under coarse position
    // c, and window bits below f under fine position f.
    for (genvar g = 0; g < 8; g++) begin : g_group
      assign group_nonzero[g] = extended[4*g +: 4] != 4'd0;
    end

    always_comb begin
      for (int c = 0; c < 13; c++) begin
        lower_nonzero[c] = 1'b0;
        for (int g = 0; g < c - 5; g++) begin
          lower_nonzero[c] = lower_nonzero[c] | group_nonzero[g];
        end
      end
    end

    for (genvar f = 0; f < 4; f++) begin : g_fine
      if (f == 0) begin : g_first
        assign fine_sticky[f] = 1'b0;
      end else begin : g_later
        assign fine_sticky[f] = window[f-1:0] != '0;
      end
    end

    assign coarse_sticky = |(coarse[1] & lower_nonzero);
    assign sticky = coarse_sticky || |(fine[0] & fine_sticky);
    assign result = truncated + 21'(sticky);
    assign overflow = over ? (value != 29'd0) : !in_range || (sticky && truncated == 21'h0fffff);
  end else begin : g_down
    assign result = truncated;
    assign overflow = over ? (value != 29'd0) : !in_range;
  end

endmodule
