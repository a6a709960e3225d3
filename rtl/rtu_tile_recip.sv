// Radix-4 restoring division steps of the six reciprocals (R6 and R7)
// Each divisor is 2048 plus an 11-bit fraction, and the dividend is 2^23. A step multiplies
// the partial remainder by four and subtracts the largest of one, two or three divisors that
// fits, giving two quotient bits, most significant first. The three trial differences are
// formed in parallel from the divisor and its registered triple. The first stage starts
// from a remainder of 2048, so that its first step gives the leading two quotient bits.
module rtu_tile_recip #(
  parameter int STEPS = 3
) (
  input  logic [5:0][10:0]        fraction,
  input  logic [5:0][13:0]        triple,
  input  logic [5:0][11:0]        remainder_in,
  output logic [5:0][11:0]        remainder_out,
  output logic [5:0][2*STEPS-1:0] quotient
);

  for (genvar d = 0; d < 6; d++) begin : g_division
    logic [14:0]        single;
    logic [14:0]        double;
    logic [14:0]        treble;
    logic [2*STEPS-1:0] bits;
    logic [11:0]        last;

    assign single = {4'b0001, fraction[d]};
    assign double = {3'b001, fraction[d], 1'b0};
    assign treble = {1'b0, triple[d]};

    // The partial remainder stays below the divisor, so four times it fits 14 bits, every
    // trial difference lies within the 15-bit signed range, and one that fits is below 4096.
    always_comb begin
      logic [11:0] partial;
      logic [14:0] shifted;
      logic [14:0] trial_one;
      logic [14:0] trial_two;
      logic [14:0] trial_three;

      partial = remainder_in[d];
      for (int s = STEPS - 1; s >= 0; s--) begin
        shifted = {1'b0, partial, 2'b00};
        trial_one = shifted - single;
        trial_two = shifted - double;
        trial_three = shifted - treble;
        if (trial_three[14:12] == 3'd0) begin
          bits[2*s +: 2] = 2'd3;
          partial = trial_three[11:0];
        end else if (trial_two[14:12] == 3'd0) begin
          bits[2*s +: 2] = 2'd2;
          partial = trial_two[11:0];
        end else if (trial_one[14:12] == 3'd0) begin
          bits[2*s +: 2] = 2'd1;
          partial = trial_one[11:0];
        end else begin
          bits[2*s +: 2] = 2'd0;
          partial = shifted[11:0];
        end
      end
      last = partial;
    end

    assign quotient[d] = bits;
    assign remainder_out[d] = last;
  end

endmodule
