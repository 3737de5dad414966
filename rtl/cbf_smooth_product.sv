// Truncated signed-by-unsigned product as two partial sums of its partial-product rows
module cbf_smooth_product (
  input  logic signed [16:0] value,
  input  logic [15:0]        factor,
  output logic [18:0]        lower,
  output logic [18:0]        upper
);

  // Partial products below 2^14 are dropped, so both sums are multiples of 2^14 and only
  // bits 32 to 14 are kept. The constant holds the Baugh-Wooley sign correction
  // (2^16 - 2^32), the truncation compensation (2^15) and the rounding half LSB (2^16),
  // taken modulo 2^33.
  localparam int KEEP = 14;
  localparam int SPLIT = 9;
  localparam logic [32:0] CONSTANT = 33'h1_0002_8000;

  logic [32:0] lower_sum;
  logic [32:0] upper_sum;

  always_comb begin
    lower_sum = CONSTANT;
    upper_sum = '0;
    for (int i = 0; i < 16; i++) begin
      logic [32:0] row;
      row = '0;
      for (int j = 0; j < 16; j++) begin
        if (i + j >= KEEP) begin
          row[i + j] = value[i] & factor[j];
        end
      end
      if (i < SPLIT) begin
        lower_sum = lower_sum + row;
      end else begin
        upper_sum = upper_sum + row;
      end
    end
    begin
      logic [32:0] sign_row;
      sign_row = '0;
      for (int j = 0; j < 16; j++) begin
        sign_row[16 + j] = ~(value[16] & factor[j]);
      end
      upper_sum = upper_sum + sign_row;
    end
  end

  assign lower = lower_sum[32:14];
  assign upper = upper_sum[32:14];

endmodule
