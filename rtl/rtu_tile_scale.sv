// Scale of one axis's slab products to 12-bit distances
// Both products are shifted by their decoded position, one-hot by eight bits and then by one.
// The near distance is rounded down and clamped to 0..4095. The far one is rounded up and
// capped at 4095, and far_negative marks a far plane behind the origin. Range and dropped-bit
// flags come from byte groups of the product at the coarse step and from the window after it.
module rtu_tile_scale (
  input  logic [1:0][33:0] product,
  input  logic [1:0][5:0]  coarse,
  input  logic [1:0][7:0]  fine,
  input  logic [1:0]       over,
  output logic [11:0]      near,
  output logic [11:0]      far,
  output logic             far_negative
);

  logic [1:0]       sign;
  logic [1:0][11:0] truncated;
  logic [1:0]       fits;
  logic             far_dropped;
  logic [12:0]      far_rounded;

  // The source is the product with 11 zero bits below it. Position p keeps source bits p+11
  // down to p. The kept value fits when every source bit above them equals the sign.
  for (genvar b = 0; b < 2; b++) begin : g_bound
    logic [39:0]      extended;
    logic [58:0]      source;
    logic [4:0]       group_equal;
    logic [5:0]       upper_equal;
    logic [18:0]      window;
    logic             coarse_equal;
    logic [7:0]       fine_equal;
    logic             fine_fits;

    assign sign[b] = product[b][33];
    assign extended = {{6{sign[b]}}, product[b]};
    assign source = {{14{sign[b]}}, product[b], 11'd0};

    // coarse position c keeps source bytes c to c+2; product bytes c+1 and up lie above
    for (genvar g = 0; g < 5; g++) begin : g_group
      assign group_equal[g] = extended[8*g +: 8] == {8{sign[b]}};
    end

    always_comb begin
      for (int c = 0; c < 6; c++) begin
        upper_equal[c] = 1'b1;
        for (int g = c + 1; g < 5; g++) begin
          upper_equal[c] = upper_equal[c] & group_equal[g];
        end
      end
    end

    // coarse step
    always_comb begin
      window = 19'd0;
      coarse_equal = 1'b0;
      for (int c = 0; c < 6; c++) begin
        window = window | (source[8*c +: 19] & {19{coarse[b][c]}});
        coarse_equal = coarse_equal | (coarse[b][c] & upper_equal[c]);
      end
    end

    // fine step
    for (genvar f = 0; f < 8; f++) begin : g_fine
      if (f == 7) begin : g_top
        assign fine_equal[f] = 1'b1;
      end else begin : g_rest
        assign fine_equal[f] = window[18:12+f] == {(7-f){sign[b]}};
      end
    end

    always_comb begin
      truncated[b] = 12'd0;
      for (int f = 0; f < 8; f++) begin
        truncated[b] = truncated[b] | (window[f +: 12] & {12{fine[b][f]}});
      end
    end

    assign fine_fits = |(fine[b] & fine_equal);
    assign fits[b] = over[b] ? (product[b] == 34'd0) : coarse_equal && fine_fits;

    // dropped bits, needed by the far bound only
    if (b == 1) begin : g_dropped
      logic [4:0] byte_nonzero;
      logic [5:0] lower_nonzero;
      logic       coarse_sticky;
      logic [7:0] fine_sticky;

      for (genvar h = 0; h < 5; h++) begin : g_byte
        assign byte_nonzero[h] = source[8*h +: 8] != 8'd0;
      end

      always_comb begin
        for (int c = 0; c < 6; c++) begin
          lower_nonzero[c] = 1'b0;
          for (int h = 0; h < c; h++) begin
            lower_nonzero[c] = lower_nonzero[c] | byte_nonzero[h];
          end
        end
      end

      assign coarse_sticky = |(coarse[b] & lower_nonzero);

      for (genvar f = 0; f < 8; f++) begin : g_fine_sticky
        if (f == 0) begin : g_first
          assign fine_sticky[f] = 1'b0;
        end else begin : g_later
          assign fine_sticky[f] = window[f-1:0] != '0;
        end
      end

      assign far_dropped = coarse_sticky || |(fine[b] & fine_sticky);
    end
  end

  // near bound, rounded down
  assign near = sign[0] ? 12'd0 : fits[0] ? truncated[0] : 12'hfff;

  // Far bound, rounded up. A negative product is behind the origin unless it rounds up to 0,
  // which needs the kept bits all ones with bits dropped below them.
  assign far_rounded = {1'b0, truncated[1]} + 13'(far_dropped);
  assign far_negative = sign[1] && !(fits[1] && truncated[1] == 12'hfff && far_dropped);
  assign far = sign[1] ? 12'd0 : (!fits[1] || far_rounded[12]) ? 12'hfff : far_rounded[11:0];

endmodule
