// Balanced adder tree counting the set bits of a vector (up to 31)
module rtu_popcount #(
  parameter int WIDTH = 16,
  parameter int COUNT_WIDTH = 5
) (
  input  logic [WIDTH-1:0]       bits,
  output logic [COUNT_WIDTH-1:0] count
);

  // Unused leaves are tied low and fold away in synthesis.
  logic [31:0] leaves;
  logic [1:0]  sum2 [16];
  logic [2:0]  sum4 [8];
  logic [3:0]  sum8 [4];
  logic [4:0]  sum16 [2];

  assign leaves = 32'(bits);

  for (genvar j = 0; j < 16; j++) begin : level1
    assign sum2[j] = {1'b0, leaves[2*j]} + {1'b0, leaves[2*j+1]};
  end

  for (genvar j = 0; j < 8; j++) begin : level2
    assign sum4[j] = {1'b0, sum2[2*j]} + {1'b0, sum2[2*j+1]};
  end

  for (genvar j = 0; j < 4; j++) begin : level3
    assign sum8[j] = {1'b0, sum4[2*j]} + {1'b0, sum4[2*j+1]};
  end

  for (genvar j = 0; j < 2; j++) begin : level4
    assign sum16[j] = {1'b0, sum8[2*j]} + {1'b0, sum8[2*j+1]};
  end

  assign count = COUNT_WIDTH'(sum16[0]) + COUNT_WIDTH'(sum16[1]);

endmodule
