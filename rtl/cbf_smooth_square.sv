// Square of a signed component from a folded squarer array
module cbf_smooth_square (
  input  logic signed [16:0] value,
  output logic [31:0]        square
);

  logic        negative;
  logic [15:0] folded;

  // A negative value enters as its one's complement m with the correction 2m + 1, so no
  // negation carry chain sits in front of the array. The clamp keeps |value| below 2^16.
  assign negative = value[16];
  assign folded = value[15:0] ^ {16{negative}};

  always_comb begin
    logic [31:0] correction;

    correction = '0;
    correction[0] = negative;
    correction[16:1] = folded & {16{negative}};
    square = correction;

    // a_i * 4^i plus a_i * a_j * 2^(i + j + 1) for i < j
    for (int i = 0; i < 16; i++) begin
      logic [31:0] row;
      row = '0;
      row[2 * i] = folded[i];
      for (int j = i + 1; j < 16; j++) begin
        row[i + j + 1] = folded[i] & folded[j];
      end
      square = square + row;
    end
  end

endmodule
