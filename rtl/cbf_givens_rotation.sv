// Complex Givens step c * u + conj(alpha) * v (ACCUMULATE = 1) or c * u - alpha * v (ACCUMULATE = 0),
// three cycles from operands to result. The complex product takes three multipliers: with
// beta = alpha or conj(alpha), re = vr (br + bi) - bi (vr + vi) and im = vr (br + bi) + br (vi - vr).
module cbf_givens_rotation #(
  parameter bit ACCUMULATE = 1'b1
) (
  input  logic               clk,
  input  logic signed [14:0] c,
  input  logic signed [14:0] alpha_re,
  input  logic signed [14:0] alpha_im,
  input  logic signed [14:0] u_re,
  input  logic signed [14:0] u_im,
  input  logic signed [14:0] v_re,
  input  logic signed [14:0] v_im,
  output logic signed [14:0] out_re,
  output logic signed [14:0] out_im,
  output logic               saturated
);

  // Operands and pre-additions
  logic signed [14:0] c_q;
  logic signed [14:0] u_re_q;
  logic signed [14:0] u_im_q;
  logic signed [14:0] v_re_q;
  logic signed [14:0] beta_re_q;
  logic signed [15:0] beta_im_q;
  logic signed [15:0] beta_sum_q;
  logic signed [15:0] v_sum_q;
  logic signed [15:0] v_difference_q;
  logic signed [15:0] beta_im;

  assign beta_im = ACCUMULATE ? -16'(alpha_im) : 16'(alpha_im);

  always_ff @(posedge clk) begin
    c_q <= c;
    u_re_q <= u_re;
    u_im_q <= u_im;
    v_re_q <= v_re;
    beta_re_q <= alpha_re;
    beta_im_q <= beta_im;
    beta_sum_q <= 16'(alpha_re) + beta_im;
    v_sum_q <= 16'(v_re) + 16'(v_im);
    v_difference_q <= 16'(v_im) - 16'(v_re);
  end

  // Products, units of 2^-26
  logic signed [29:0] cu_re;
  logic signed [29:0] cu_im;
  logic signed [31:0] common;
  logic signed [31:0] real_part;
  logic signed [31:0] imag_part;

  always_ff @(posedge clk) begin
    cu_re <= c_q * u_re_q;
    cu_im <= c_q * u_im_q;
    common <= v_re_q * beta_sum_q;
    real_part <= beta_im_q * v_sum_q;
    imag_part <= beta_re_q * v_difference_q;
  end

  // Sums, rounding and saturation
  logic signed [33:0] sum_re;
  logic signed [33:0] sum_im;
  logic signed [20:0] round_re;
  logic signed [20:0] round_im;
  logic               over_re;
  logic               over_im;

  always_comb begin
    if (ACCUMULATE) begin
      sum_re = 34'(cu_re) + 34'(common) - 34'(real_part) + 34'sd4096;
      sum_im = 34'(cu_im) + 34'(common) + 34'(imag_part) + 34'sd4096;
    end else begin
      sum_re = 34'(cu_re) - 34'(common) + 34'(real_part) + 34'sd4096;
      sum_im = 34'(cu_im) - 34'(common) - 34'(imag_part) + 34'sd4096;
    end
  end

  assign round_re = 21'(sum_re >>> 13);
  assign round_im = 21'(sum_im >>> 13);
  assign over_re = round_re > 21'sd16383 || round_re < -21'sd16384;
  assign over_im = round_im > 21'sd16383 || round_im < -21'sd16384;

  always_ff @(posedge clk) begin
    out_re <= over_re ? (round_re[20] ? -15'sd16384 : 15'sd16383) : round_re[14:0];
    out_im <= over_im ? (round_im[20] ? -15'sd16384 : 15'sd16383) : round_im[14:0];
    saturated <= over_re | over_im;
  end

endmodule
