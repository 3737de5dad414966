// Reciprocal square root, 1 / sqrt(x) ~= y * 2^(e - 31), three cycles, free running.
// x is normalised by an even shift, the top six mantissa bits select a degree-2 segment
// and the polynomial is evaluated by Horner's rule with both products truncated.
// x = 0 lands in a segment whose coefficients give y = 2^16 with e = 15.
module cbf_rsqrt (
  input  logic        clk,
  input  logic [31:0] x,
  output logic [16:0] y,
  output logic [3:0]  e
);

  // Even normalisation
  // e is the count of leading zero bit pairs. Its bits are found from zero flags of x itself,
  // each one choosing among the flags of the group left by the bits above it, so the shift by 2e
  // waits only on the flags and not on a chain of partial shifts.
  logic [3:0]  byte_zero;
  logic [7:0]  nibble_zero;
  logic [15:0] pair_zero;
  logic        shift_16;
  logic        shift_8;
  logic        shift_4;
  logic        shift_2;
  logic [3:0]  pairs;
  logic [31:0] shifted;
  logic [15:0] mantissa;

  for (genvar index = 0; index < 16; index++) begin : g_pair
    assign pair_zero[index] = (x[2 * index +: 2] == 2'd0);
  end

  for (genvar index = 0; index < 8; index++) begin : g_nibble
    assign nibble_zero[index] = (x[4 * index +: 4] == 4'd0);
  end

  for (genvar index = 0; index < 4; index++) begin : g_byte
    assign byte_zero[index] = (x[8 * index +: 8] == 8'd0);
  end

  assign shift_16 = (x[31:16] == 16'd0);
  assign shift_8 = byte_zero[{~shift_16, 1'b1}];
  assign shift_4 = nibble_zero[{~shift_16, ~shift_8, 1'b1}];
  assign shift_2 = pair_zero[{~shift_16, ~shift_8, ~shift_4, 1'b1}];
  assign pairs = {shift_16, shift_8, shift_4, shift_2};
  assign shifted = x << {pairs, 1'b0};
  assign mantissa = shifted[31:16];

  // Segment coefficients
  logic [19:0] a0;
  logic [14:0] b1;
  logic [10:0] a2;

  cbf_rsqrt_table u_table (
    .segment (mantissa[15:10]),
    .a0      (a0),
    .b1      (b1),
    .a2      (a2)
  );

  logic [19:0] a0_1_q;
  logic [14:0] b1_q;
  logic [10:0] a2_q;
  logic [9:0]  offset_1_q;
  logic [3:0]  e_1_q;

  always_ff @(posedge clk) begin
    a0_1_q <= a0;
    b1_q <= b1;
    a2_q <= a2;
    offset_1_q <= mantissa[9:0];
    e_1_q <= pairs;
  end

  // Inner sum
  // t1 = b1 - floor(d * a2 / 2^10) is formed as floor((b1 * 2^10 + 1023 - d * a2) / 2^10). The
  // product is written as one shifted row per offset bit, so that synthesis builds a single
  // carry-save tree for the product and the sum. A `*` would become a Booth multiplier with a
  // carry-propagate adder of its own ahead of the subtraction.
  logic [24:0] inner_total;

  always_comb begin
    inner_total = {b1_q, 10'd1023};
    for (int position = 0; position < 10; position++) begin
      inner_total = inner_total - (offset_1_q[position] ? 25'(a2_q) << position : 25'd0);
    end
  end

  logic [19:0] a0_2_q;
  logic [14:0] inner_sum_q;
  logic [9:0]  offset_2_q;
  logic [3:0]  e_2_q;

  always_ff @(posedge clk) begin
    a0_2_q <= a0_1_q;
    inner_sum_q <= inner_total[24:10];
    offset_2_q <= offset_1_q;
    e_2_q <= e_1_q;
  end

  // Outer sum and rounding
  // y = floor((a0 - floor(d * t1 / 2^10) + 7) / 2^4) in one tree, where 7 is the half LSB (8)
  // plus the compensation constant (-1). The generator proves that y stays in [2^15, 2^16] for
  // every mantissa, so it needs no clamp.
  logic [30:0] outer_total;

  always_comb begin
    outer_total = {1'b0, a0_2_q, 10'd0} + 31'd8191;
    for (int position = 0; position < 10; position++) begin
      outer_total = outer_total - (offset_2_q[position] ? 31'(inner_sum_q) << position : 31'd0);
    end
  end

  always_ff @(posedge clk) begin
    y <= outer_total[30:14];
    e <= e_2_q;
  end

endmodule
