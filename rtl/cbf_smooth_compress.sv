// Carry-save reduction of a set of rows to two, column by column with 3:2 compressors
module cbf_smooth_compress #(
  parameter int                    ROWS = 3,
  parameter int                    WIDTH = 8,
  parameter logic [ROWS*WIDTH-1:0] LIVE = '1
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // Only the bits that LIVE marks take part, so that an adder is spent only where a column
  // still holds three bits. Every other bit of the rows must be zero, which the assertion
  // at the end checks. Each layer puts full adders on the bits of a column in threes, passes
  // the rest on and sends the carries to the next column. Carries out of the top column are
  // dropped, so the result is modulo 2^WIDTH.
  typedef logic [ROWS:0][WIDTH-1:0][7:0] height_table_t;
  typedef logic [WIDTH-1:0][ROWS-1:0][7:0] row_table_t;

  // Height of every column after each layer
  function automatic height_table_t height_table();
    height_table_t heights;
    heights = '0;
    for (int column = 0; column < WIDTH; column++) begin
      for (int row = 0; row < ROWS; row++) begin
        heights[0][column] += 8'(LIVE[row * WIDTH + column]);
      end
    end
    for (int level = 0; level < ROWS; level++) begin
      for (int column = 0; column < WIDTH; column++) begin
        heights[level + 1][column] = heights[level][column] / 8'd3 + heights[level][column] % 8'd3;
        if (column > 0) begin
          heights[level + 1][column] += heights[level][column - 1] / 8'd3;
        end
      end
    end
    return heights;
  endfunction

  // Row of each live bit of a column, in order
  function automatic row_table_t row_table();
    row_table_t rows_of;
    rows_of = '0;
    for (int column = 0; column < WIDTH; column++) begin
      int count;
      count = 0;
      for (int row = 0; row < ROWS; row++) begin
        if (LIVE[row * WIDTH + column]) begin
          rows_of[column][count] = 8'(row);
          count++;
        end
      end
    end
    return rows_of;
  endfunction

  localparam height_table_t HEIGHTS = height_table();
  localparam row_table_t ROW_OF = row_table();

  function automatic int level_count();
    for (int level = 0; level < ROWS; level++) begin
      int tallest;
      tallest = 0;
      for (int column = 0; column < WIDTH; column++) begin
        if (int'(HEIGHTS[level][column]) > tallest) begin
          tallest = int'(HEIGHTS[level][column]);
        end
      end
      if (tallest <= 2) begin
        return level;
      end
    end
    return ROWS;
  endfunction

  localparam int LEVELS = level_count();

  logic [ROWS-1:0] bits [LEVELS + 1][WIDTH];

  for (genvar column = 0; column < WIDTH; column++) begin : g_input
    localparam int HEIGHT = int'(HEIGHTS[0][column]);

    for (genvar index = 0; index < ROWS; index++) begin : g_bit
      if (index < HEIGHT) begin : g_live
        assign bits[0][column][index] = rows[int'(ROW_OF[column][index])][column];
      end else begin : g_empty
        assign bits[0][column][index] = 1'b0;
      end
    end
  end

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar column = 0; column < WIDTH; column++) begin : g_column
      localparam int HEIGHT = int'(HEIGHTS[level][column]);
      localparam int ADDERS = HEIGHT / 3;
      localparam int REST = HEIGHT % 3;
      localparam int CARRIES = (column > 0) ? int'(HEIGHTS[level][column - 1]) / 3 : 0;
      localparam int ABOVE = (column + 1 < WIDTH) ? int'(HEIGHTS[level][column + 1]) : 0;

      for (genvar adder = 0; adder < ADDERS; adder++) begin : g_adder
        logic a;
        logic b;
        logic c;

        assign a = bits[level][column][3 * adder];
        assign b = bits[level][column][3 * adder + 1];
        assign c = bits[level][column][3 * adder + 2];
        assign bits[level + 1][column][adder] = a ^ b ^ c;
        if (column + 1 < WIDTH) begin : g_carry
          assign bits[level + 1][column + 1][ABOVE / 3 + ABOVE % 3 + adder] = (a & b) | (a & c) | (b & c);
        end
      end

      for (genvar index = 0; index < REST; index++) begin : g_pass
        assign bits[level + 1][column][ADDERS + index] = bits[level][column][3 * ADDERS + index];
      end

      for (genvar index = ADDERS + REST + CARRIES; index < ROWS; index++) begin : g_empty
        assign bits[level + 1][column][index] = 1'b0;
      end
    end
  end

  for (genvar column = 0; column < WIDTH; column++) begin : g_output
    assign sum[column] = bits[LEVELS][column][0];
    assign carry[column] = bits[LEVELS][column][1];
  end

  always_comb begin
    assert ((rows & ~LIVE) == '0);
  end

endmodule
