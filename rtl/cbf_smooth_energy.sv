// Energy of one element, I^2 + Q^2, from folded squarer arrays
module cbf_smooth_energy (
  input  logic [1:0][16:0] value,
  output logic [32:0]      energy
);

  // A negative part enters as its one's complement m with the correction 2m + 1, so no
  // negation carry chain sits in front of the array.
  always_comb begin
    energy = '0;
    for (int part = 0; part < 2; part++) begin
      logic        negative;
      logic [15:0] folded;
      logic [32:0] correction;

      negative = value[part][16];
      folded = value[part][15:0] ^ {16{negative}};
      correction = '0;
      correction[0] = negative;
      correction[16:1] = folded & {16{negative}};
      energy = energy + correction;

      // a_i * 4^i plus a_i * a_j * 2^(i + j + 1) for i < j
      for (int i = 0; i < 16; i++) begin
        logic [32:0] row;
        row = '0;
        row[2 * i] = folded[i];
        for (int j = i + 1; j < 16; j++) begin
          row[i + j + 1] = folded[i] & folded[j];
        end
        energy = energy + row;
      end
    end
  end

endmodule
