// Arctangent operands for atan(sqrt(A / B)) from rsqrt(B) (over) and rsqrt(A) (under).
module cbf_givens_ratio (
  input  logic               clk,
  input  logic [16:0]        over_y,
  input  logic [3:0]         over_e,
  input  logic               over_zero,
  input  logic [16:0]        under_y,
  input  logic [3:0]         under_e,
  input  logic               under_zero,
  output logic signed [17:0] x,
  output logic signed [17:0] y
);

  // Bring both mantissas to the larger exponent
  logic [3:0]  over_shift;
  logic [3:0]  under_shift;
  logic [16:0] over_aligned;
  logic [16:0] under_aligned;

  assign over_shift = (over_e >= under_e) ? 4'd0 : 4'(under_e - over_e);
  assign under_shift = (under_e >= over_e) ? 4'd0 : 4'(over_e - under_e);

  function automatic logic [16:0] round_down(input logic [16:0] value, input logic [3:0] shift);
    logic [17:0] part;
    if (shift == 4'd0) begin
      return value;
    end
    part = {1'b0, value >> (shift - 4'd1)} + 18'd1;
    return 17'(part >> 1);
  endfunction

  assign over_aligned = round_down(over_y, over_shift);
  assign under_aligned = round_down(under_y, under_shift);

  // A zero A gives angle 0, a zero B with nonzero A gives a quarter turn
  always_ff @(posedge clk) begin
    if (under_zero) begin
      x <= 18'sd1;
      y <= 18'sd0;
    end else if (over_zero) begin
      x <= 18'sd0;
      y <= 18'sd1;
    end else begin
      x <= $signed({1'b0, under_aligned});
      y <= $signed({1'b0, over_aligned});
    end
  end

endmodule
