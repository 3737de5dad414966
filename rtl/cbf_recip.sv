// Reciprocal of the normalized divisor, one segment table and a truncated degree-1 product
module cbf_recip (
  input  logic        clk,
  input  logic [12:0] divisor,
  output logic [12:0] reciprocal
);

  // Segment lookup
  logic [4:0]  index;
  logic [7:0]  complement;
  logic [13:0] intercept;
  logic [7:0]  slope;

  assign index = divisor[12:8];
  assign complement = ~divisor[7:0];

  cbf_recip_table u_table (
    .index     (index),
    .intercept (intercept),
    .slope     (slope)
  );

  // Truncated product, columns 7 and up
  logic [20:0] rows [8];

  for (genvar j = 0; j < 8; j++) begin : g_row
    localparam int Keep = (j < 7) ? 7 - j : 0;
    assign rows[j] = complement[j] ? 21'((21'(slope) >> Keep) << (Keep + j)) : 21'd0;
  end

  logic [20:0] sum;

  always_comb begin
    sum = {intercept, 7'd0} + 21'(2 << 7);
    for (int j = 0; j < 8; j++) begin
      sum = sum + rows[j];
    end
  end

  // The sum lies in [8193, 16379] * 2^7 for every divisor, so bit 20 is always set and not carried.
  always_ff @(posedge clk) begin
    reciprocal <= sum[19:7];
  end

endmodule
