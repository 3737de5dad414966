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
  logic [31:0] shift_16;
  logic [31:0] shift_8;
  logic [31:0] shift_4;
  logic [3:0]  pairs;

  assign pairs[3] = (x[31:16] == 16'd0);
  assign shift_16 = pairs[3] ? {x[15:0], 16'd0} : x;
  assign pairs[2] = (shift_16[31:24] == 8'd0);
  assign shift_8 = pairs[2] ? {shift_16[23:0], 8'd0} : shift_16;
  assign pairs[1] = (shift_8[31:28] == 4'd0);
  assign shift_4 = pairs[1] ? {shift_8[27:0], 4'd0} : shift_8;
  assign pairs[0] = (shift_4[31:30] == 2'd0);

  logic [15:0] mantissa_q;
  logic [3:0]  e_1_q;

  always_ff @(posedge clk) begin
    mantissa_q <= pairs[0] ? shift_4[29:14] : shift_4[31:16];
    e_1_q <= pairs;
  end

  // Segment coefficients and inner sum
  // t1 = b1 - floor(d * a2 / 2^10) is formed as floor((b1 * 2^10 + 1023 - d * a2) / 2^10), so the
  // product and the subtraction share one carry-propagate adder.
  logic [19:0] a0;
  logic [14:0] b1;
  logic [10:0] a2;
  logic [9:0]  offset;
  logic [24:0] inner_total;

  cbf_rsqrt_table u_table (
    .segment (mantissa_q[15:10]),
    .a0      (a0),
    .b1      (b1),
    .a2      (a2)
  );

  assign offset = mantissa_q[9:0];
  assign inner_total = {b1, 10'd1023} - offset * a2;

  logic [19:0] a0_q;
  logic [14:0] inner_sum_q;
  logic [9:0]  offset_q;
  logic [3:0]  e_2_q;

  always_ff @(posedge clk) begin
    a0_q <= a0;
    inner_sum_q <= inner_total[24:10];
    offset_q <= offset;
    e_2_q <= e_1_q;
  end

  // Outer product and rounding
  // y = floor((a0 - floor(d * t1 / 2^10) + 7) / 2^4) in one adder, where 7 is the half LSB (8)
  // plus the compensation constant (-1). The generator proves that y stays in [2^15, 2^16] for
  // every mantissa, so it needs no clamp.
  logic [30:0] total;

  assign total = {1'b0, a0_q, 10'd0} + 31'd8191 - offset_q * inner_sum_q;

  always_ff @(posedge clk) begin
    y <= total[30:14];
    e <= e_2_q;
  end

endmodule
