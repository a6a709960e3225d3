// Rotate step (R2)
// Each row of the instance matrix multiplies the aligned origin and the direction. The
// inexact flags of the align step add the row's absolute entries to that axis's origin error.
// An entry's sign bit is taken apart from its low seven bits, as one subtracted row of each
// product, so that the sign bit of a matrix register drives one row instead of the sign
// extension of every partial product.
module rtu_tile_rotate (
  input  logic [71:0]      rotation,
  input  logic [2:0][17:0] origin,
  input  logic [2:0]       inexact,
  input  logic [2:0][7:0]  direction,
  output logic [2:0][26:0] rotated_origin,
  output logic [2:0][16:0] rotated_direction,
  output logic [2:0][8:0]  inexact_error
);

  for (genvar i = 0; i < 3; i++) begin : g_row
    logic [2:0][25:0] origin_product;
    logic [2:0][15:0] direction_product;
    logic [2:0][7:0]  magnitude;

    for (genvar j = 0; j < 3; j++) begin : g_entry
      logic [7:0]         entry;
      logic signed [7:0]  entry_low;
      logic [6:0]         entry_gated;
      logic               sign_gated;
      logic signed [25:0] origin_row;
      logic signed [15:0] direction_row;

      assign entry = rotation[8*(3*i+j) +: 8];
      assign entry_low = {1'b0, entry[6:0]};
      assign origin_row = entry[7] ? 26'($signed(origin[j])) <<< 7 : 26'sd0;
      assign direction_row = entry[7] ? 16'($signed(direction[j])) <<< 7 : 16'sd0;
      assign origin_product[j] = entry_low * $signed(origin[j]) - origin_row;
      assign direction_product[j] = entry_low * $signed(direction[j]) - direction_row;

      // The entry is gated by the flag before its sign is folded, so the sign bit of the
      // matrix register takes one load here instead of eight.
      assign entry_gated = entry[6:0] & {7{inexact[j]}};
      assign sign_gated = entry[7] & inexact[j];
      assign magnitude[j] = {1'b0, entry_gated ^ {7{sign_gated}}} + 8'(sign_gated);
    end

    assign rotated_origin[i] = 27'($signed(origin_product[0])) + 27'($signed(origin_product[1]))
                             + 27'($signed(origin_product[2]));
    assign rotated_direction[i] = 17'($signed(direction_product[0])) + 17'($signed(direction_product[1]))
                                + 17'($signed(direction_product[2]));
    assign inexact_error[i] = 9'(magnitude[0]) + 9'(magnitude[1]) + 9'(magnitude[2]);
  end

endmodule
