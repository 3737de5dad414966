// Complex Givens step c * u + conj(alpha) * v (ACCUMULATE = 1) or c * u - alpha * v (ACCUMULATE = 0).
module cbf_givens_rotation #(
  parameter bit ACCUMULATE = 1'b1
) (
  input  logic               clk,
  input  logic signed [16:0] c,
  input  logic signed [16:0] alpha_re,
  input  logic signed [16:0] alpha_im,
  input  logic signed [16:0] u_re,
  input  logic signed [16:0] u_im,
  input  logic signed [16:0] v_re,
  input  logic signed [16:0] v_im,
  output logic signed [16:0] out_re,
  output logic signed [16:0] out_im,
  output logic               saturated
);

  // Products, units of 2^-30
  logic signed [33:0] cu_re;
  logic signed [33:0] cu_im;
  logic signed [33:0] rr;
  logic signed [33:0] ii;
  logic signed [33:0] ri;
  logic signed [33:0] ir;

  always_ff @(posedge clk) begin
    cu_re <= c * u_re;
    cu_im <= c * u_im;
    rr <= alpha_re * v_re;
    ii <= alpha_im * v_im;
    ri <= alpha_re * v_im;
    ir <= alpha_im * v_re;
  end

  // Sums, rounding and saturation
  logic signed [35:0] sum_re;
  logic signed [35:0] sum_im;
  logic signed [20:0] round_re;
  logic signed [20:0] round_im;
  logic               over_re;
  logic               over_im;

  always_comb begin
    if (ACCUMULATE) begin
      sum_re = 36'(cu_re) + 36'(rr) + 36'(ii) + 36'sd16384;
      sum_im = 36'(cu_im) + 36'(ri) - 36'(ir) + 36'sd16384;
    end else begin
      sum_re = 36'(cu_re) - 36'(rr) + 36'(ii) + 36'sd16384;
      sum_im = 36'(cu_im) - 36'(ri) - 36'(ir) + 36'sd16384;
    end
  end

  assign round_re = 21'(sum_re >>> 15);
  assign round_im = 21'(sum_im >>> 15);
  assign over_re = round_re > 21'sd65535 || round_re < -21'sd65536;
  assign over_im = round_im > 21'sd65535 || round_im < -21'sd65536;

  always_ff @(posedge clk) begin
    out_re <= over_re ? (round_re[20] ? -17'sd65536 : 17'sd65535) : round_re[16:0];
    out_im <= over_im ? (round_im[20] ? -17'sd65536 : 17'sd65535) : round_im[16:0];
    saturated <= over_re | over_im;
  end

endmodule
