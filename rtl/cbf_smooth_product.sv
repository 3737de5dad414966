// Truncated signed-by-unsigned product in carry-save form
module cbf_smooth_product (
  input  logic signed [16:0] value,
  input  logic [15:0]        factor,
  output logic [18:0]        sum,
  output logic [18:0]        carry
);

  // Partial products below 2^14 are dropped, so both outputs are multiples of 2^14 and only
  // bits 32 to 14 are kept. The constant holds the Baugh-Wooley sign correction
  // (2^16 - 2^32), the truncation compensation (2^15) and the rounding half LSB (2^16),
  // taken modulo 2^33.
  localparam int KEEP = 14;
  localparam logic [32:0] CONSTANT = 33'h1_0002_8000;

  function automatic logic [17:0][32:0] product_live();
    logic [17:0][32:0] live;
    live = '0;
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 16; j++) begin
        if (i + j >= KEEP) begin
          live[i][i + j] = 1'b1;
        end
      end
    end
    live[16][31:16] = '1;
    live[17] = CONSTANT;
    return live;
  endfunction

  logic [17:0][32:0] rows;
  logic [32:0]       full_sum;
  logic [32:0]       full_carry;

  always_comb begin
    rows = '0;
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 16; j++) begin
        if (i + j >= KEEP) begin
          rows[i][i + j] = value[i] & factor[j];
        end
      end
    end
    for (int j = 0; j < 16; j++) begin
      rows[16][16 + j] = ~(value[16] & factor[j]);
    end
    rows[17] = CONSTANT;
  end

  cbf_smooth_compress #(
    .ROWS  (18),
    .WIDTH (33),
    .LIVE  (product_live())
  ) u_compress (
    .rows  (rows),
    .sum   (full_sum),
    .carry (full_carry)
  );

  assign sum = full_sum[32:14];
  assign carry = full_carry[32:14];

endmodule
