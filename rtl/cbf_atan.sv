// Four-cycle arctangent atan2(y, x) in turns for the Givens compressor.
// The octant is reduced first, so that the ratio of the smaller to the larger magnitude lies in
// [0, 1]. The ratio comes from a segment-table reciprocal of the normalized larger magnitude and a
// truncated product, the octant angle from a second segment table, and the octant is then restored.
module cbf_atan (
  input  logic               clk,
  input  logic signed [17:0] x,
  input  logic signed [17:0] y,
  output logic [12:0]        angle
);

  // Magnitudes and octant
  logic [17:0] magnitude_x;
  logic [17:0] magnitude_y;
  logic        swap;

  assign magnitude_x = x[17] ? 18'(-x) : 18'(x);
  assign magnitude_y = y[17] ? 18'(-y) : 18'(y);
  assign swap = magnitude_y > magnitude_x;

  // The shift is found from the one's complements, which are ready before the magnitudes. It can
  // be one too large when a negative input is a power of two, and the overflow bit corrects that.
  logic [17:0] either;
  logic [4:0]  shift;

  assign either = 18'(x ^ {18{x[17]}}) | 18'(y ^ {18{y[17]}});

  always_comb begin
    shift = 5'd17;
    for (int b = 1; b < 18; b++) begin
      if (either[b]) begin
        shift = 5'(17 - b);
      end
    end
  end

  logic [14:0] shifted_x;
  logic [14:0] shifted_y;
  logic        overflow;

  assign shifted_x = 15'((19'(magnitude_x) << shift) >> 4);
  assign shifted_y = 15'((19'(magnitude_y) << shift) >> 4);
  assign overflow = shifted_x[14] | shifted_y[14];

  // Stage 1
  logic [13:0] normalized_x_1;
  logic [13:0] normalized_y_1;
  logic        swap_1;
  logic [1:0]  quarter_1;
  logic        negate_1;

  always_ff @(posedge clk) begin
    normalized_x_1 <= overflow ? shifted_x[14:1] : shifted_x[13:0];
    normalized_y_1 <= overflow ? shifted_y[14:1] : shifted_y[13:0];
    swap_1 <= swap;
    quarter_1 <= {swap ? y[17] : x[17], swap};
    negate_1 <= swap ^ x[17] ^ y[17];
  end

  // Stage 2: reciprocal of the larger magnitude, whose top bit is always set
  // The swap multiplexer stays between the register and the table on purpose. With a register
  // straight at a case table's address, synthesis moves it to the table output (yosys memory_dff),
  // which would put the lookup into stage 1.
  logic [12:0] divisor;
  logic [12:0] reciprocal_2;
  logic [13:0] dividend_2;
  logic [1:0]  quarter_2;
  logic        negate_2;

  assign divisor = swap_1 ? normalized_y_1[12:0] : normalized_x_1[12:0];

  cbf_recip u_recip (
    .clk        (clk),
    .divisor    (divisor),
    .reciprocal (reciprocal_2)
  );

  always_ff @(posedge clk) begin
    dividend_2 <= swap_1 ? normalized_x_1 : normalized_y_1;
    quarter_2 <= quarter_1;
    negate_2 <= negate_1;
  end

  // Ratio, truncated product with columns 12 and up
  logic [13:0] reciprocal_full;
  logic [27:0] ratio_rows [14];
  logic [27:0] ratio_sum;

  assign reciprocal_full = {1'b1, reciprocal_2};

  for (genvar j = 0; j < 14; j++) begin : g_ratio_row
    localparam int Keep = (j < 12) ? 12 - j : 0;
    assign ratio_rows[j] = reciprocal_full[j] ? 28'((28'(dividend_2) >> Keep) << (Keep + j)) : 28'd0;
  end

  always_comb begin
    ratio_sum = 28'(4 << 12);
    for (int j = 0; j < 14; j++) begin
      ratio_sum = ratio_sum + ratio_rows[j];
    end
  end

  // Stage 3, without the ratio's bit 0, which no later product uses
  logic [15:1] ratio_3;
  logic [1:0]  quarter_3;
  logic        negate_3;

  always_ff @(posedge clk) begin
    ratio_3 <= ratio_sum[27:13];
    quarter_3 <= quarter_2;
    negate_3 <= negate_2;
  end

  // Saturate the ratio below one. The saturation also keeps the register off the table address.
  logic [4:0]  index;
  logic [9:1]  offset;
  logic [13:0] intercept;
  logic [8:0]  slope;

  assign index = ratio_3[14:10] | {5{ratio_3[15]}};
  assign offset = ratio_3[9:1] | {9{ratio_3[15]}};

  cbf_atan_table u_table (
    .index     (index),
    .intercept (intercept),
    .slope     (slope)
  );

  // Octant angle and its sign in one sum, in units of 2^-17 turn. Partial product j of the
  // truncated product keeps slope[8:9-j] at weight 2^0, so offset bit 0 drops out. A negated
  // octant adds the complement of c0 and of each field instead, because -v = ~v + 1 - 2^w for a
  // w-bit field, and the constant collects the rounding half, the compensation and those terms.
  localparam logic [16:0] PositiveConstant = 17'(8 + 2);
  localparam logic [16:0] NegativeConstant = 17'(8 - 2 + (1 - (1 << 14)) + (9 - ((1 << 10) - 2)));

  logic [16:0] octant_rows [1:9];
  logic [16:0] signed_intercept;
  logic [16:0] fold;
  logic [16:0] full_angle;

  for (genvar j = 1; j < 10; j++) begin : g_octant_row
    logic [j-1:0] field;
    assign field = (slope[8 -: j] & {j{offset[j]}}) ^ {j{negate_3}};
    assign octant_rows[j] = 17'(field);
  end

  assign signed_intercept = 17'(intercept ^ {14{negate_3}});
  assign fold = {quarter_3, 15'd0} + (negate_3 ? NegativeConstant : PositiveConstant);

  always_comb begin
    full_angle = signed_intercept + fold;
    for (int j = 1; j < 10; j++) begin
      full_angle = full_angle + octant_rows[j];
    end
  end

  // Stage 4: round half up to 13 bits
  always_ff @(posedge clk) begin
    angle <= full_angle[16:4];
  end

endmodule
