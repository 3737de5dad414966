// Shift bench for scripts/scan_shift (Verilator): applies scan_in bits from a file and records
// scan_out, one line a cycle, with scan_en high throughout
`timescale 1ns/1ps
module scan_shift_tb;
  logic       clk = 1'b0;
  logic [7:0] scan_in = 8'h00;
  wire  [7:0] scan_out;
  logic [7:0] pattern [0:65535];
  int         cycles;
  int         out;

  cbf dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .bus_rst_n   (1'b1),
    .v_valid     (1'b0),
    .v_ready     (),
    .v_data      (48'd0),
    .v_type      (2'd0),
    .v_last      (1'b0),
    .rpt_n_valid (1'b0),
    .rpt_n_data  (96'd0),
    .rpt_n_ready (),
    .rpt_s_valid (),
    .rpt_s_data  (),
    .rpt_s_ready (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // 100 MHz shift clock
  always #5 clk = !clk;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 0;
    $readmemh("pattern.hex", pattern);
    out = $fopen("scan_out.hex", "w");
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      $fwrite(out, "%h\n", scan_out);
      scan_in = pattern[cycle];
    end
    $fclose(out);
    $finish;
  end
endmodule
