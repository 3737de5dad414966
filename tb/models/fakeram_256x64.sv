// Behavioural model of the kit macro fakeram_256x64 with plain (not OR-ed) writes
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [256];
  logic [255:0] written;
  logic [63:0] unknown;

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
