// Carry-save reduction of a set of rows to two, by layers of 3:2 compressors
module cbf_smooth_compress #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  function automatic int next_count(int count);
    return 2 * (count / 3) + count % 3;
  endfunction

  function automatic int count_at(int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = next_count(count);
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = next_count(count);
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [ROWS-1:0][WIDTH-1:0] layer [LEVELS + 1];

  assign layer[0] = rows;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = count_at(level);
    localparam int GROUPS = COUNT / 3;
    localparam int NEXT = next_count(COUNT);

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-1:0] majority;

      assign a = layer[level][3 * group];
      assign b = layer[level][3 * group + 1];
      assign c = layer[level][3 * group + 2];
      assign majority = (a & b) | (a & c) | (b & c);
      assign layer[level + 1][2 * group] = a ^ b ^ c;
      assign layer[level + 1][2 * group + 1] = {majority[WIDTH-2:0], 1'b0};
    end

    for (genvar rest = 0; rest < COUNT % 3; rest++) begin : g_rest
      assign layer[level + 1][2 * GROUPS + rest] = layer[level][3 * GROUPS + rest];
    end

    for (genvar unused = NEXT; unused < ROWS; unused++) begin : g_unused
      assign layer[level + 1][unused] = '0;
    end
  end

  assign sum = layer[LEVELS][0];
  assign carry = (ROWS > 1) ? layer[LEVELS][1] : '0;

endmodule
