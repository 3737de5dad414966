// Behavioural model of the kit macro fakeregfile_64x64 with the pins of its LEF
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [64];
  logic [63:0] known [64];
  logic [63:0] unknown;
  logic        collision;

  // Bits never written, a read of the word being written and an idle port read as unknown
  assign unknown = 'x;
  assign collision = wen_in && ren_in && (waddr_in == raddr_in);

  initial begin
    for (int i = 0; i < 64; i++)
      known[i] = '0;
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      known[waddr_in] <= known[waddr_in] | wmask_in;
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in && !collision)
      rdata_out <= (memory[raddr_in] & known[raddr_in]) | (unknown & ~known[raddr_in]);
    else
      rdata_out <= unknown;
  end

endmodule
