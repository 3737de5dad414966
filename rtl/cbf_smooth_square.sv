// Partial-product rows of the square of a signed component, from a folded squarer array
module cbf_smooth_square (
  input  logic signed [16:0] value,
  output logic [9:0][34:0]   rows
);

  logic        negative;
  logic [15:0] folded;

  // A negative value enters as its one's complement m with the correction 2m + 1, so no
  // negation carry chain sits in front of the array. The clamp keeps |value| below 2^16.
  assign negative = value[16];
  assign folded = value[15:0] ^ {16{negative}};

  // Row i holds a_i at 4^i and a_i * a_j at 2^(i + j + 1) for j > i, which covers bits 2i to
  // i + 16. Row i + 9 starts above the end of row i, so the two share one row.
  always_comb begin
    rows = '0;
    for (int i = 0; i < 16; i++) begin
      rows[i % 9][2 * i] = folded[i];
      for (int j = i + 1; j < 16; j++) begin
        rows[i % 9][i + j + 1] = folded[i] & folded[j];
      end
    end
    rows[9][0] = negative;
    rows[9][16:1] = folded & {16{negative}};
  end

endmodule
