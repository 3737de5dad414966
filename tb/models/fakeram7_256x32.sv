// Behavioural model of the kit macro fakeram7_256x32 with plain (not OR-ed) writes
module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  logic [31:0] memory [256];
  logic [255:0] written;
  logic [31:0] unknown;

  // Read data is unknown for a word never written, in a write cycle and while idle
  assign unknown = 'x;

  initial written = '0;

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      written[addr_in] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in && !we_in && written[addr_in])
      rd_out <= memory[addr_in];
    else
      rd_out <= unknown;
  end

endmodule
