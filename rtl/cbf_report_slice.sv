// Report bus register slice, a two-entry skid buffer with registered ready.
// A beat moves from the input into the main entry, which drives the output, or into the skid
// entry when the output stalls. Ready is the skid entry's empty flag, so no path runs from
// out_ready to in_ready. Inside the macro both entries run on gated clocks that pulse only when
// they load. A slice at the pins keeps its entries on the ungated tree instead, so its flops sit
// at the mean clock arrival that the port budgets and the abutment hold margin count from.
module cbf_report_slice #(
  parameter int WIDTH = 96,
  parameter bit GATED = 1'b1
) (
  input  logic             clk,
  input  logic             rst_q_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             main_valid;
  logic             skid_valid;
  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] skid_data;
  logic             take;
  logic             advance;
  logic             main_load;
  logic             skid_load;

  assign in_ready = !skid_valid;
  assign out_valid = main_valid;
  assign out_data = main_data;

  // Entry moves
  assign take = in_valid && !skid_valid;
  assign advance = out_ready || !main_valid;
  assign main_load = advance && (skid_valid || take);
  assign skid_load = !advance && take;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (advance) begin
      main_valid <= skid_valid || take;
      skid_valid <= 1'b0;
    end else if (take) begin
      skid_valid <= 1'b1;
    end
  end

  // Entry data
  if (GATED) begin : g_gated
    logic main_clk;
    logic skid_clk;

    cbf_clock_gate u_main_gate (
      .clk         (clk),
      .enable      (main_load),
      .test_enable (scan_en),
      .gated_clk   (main_clk)
    );

    cbf_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (skid_load),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge main_clk) begin
      if (skid_valid)
        main_data <= skid_data;
      else
        main_data <= in_data;
    end

    always_ff @(posedge skid_clk) begin
      skid_data <= in_data;
    end
  end else begin : g_plain
    always_ff @(posedge clk) begin
      if (main_load) begin
        if (skid_valid)
          main_data <= skid_data;
        else
          main_data <= in_data;
      end
      if (skid_load) begin
        skid_data <= in_data;
      end
    end
  end

endmodule
