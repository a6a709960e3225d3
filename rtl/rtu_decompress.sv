// Matrix cache entry unpacking
module rtu_decompress (
  input  logic [93:0] entry,
  output logic [71:0] mat_rotation,
  output logic [5:0]  mat_exponent,
  output logic [15:0] mat_error
);

  // m[k] at [8k+7:8k], k = 3*row + col
  assign mat_rotation = entry[71:0];
  assign mat_exponent = entry[77:72];
  assign mat_error = entry[93:78];

endmodule
