// Two-entry skid buffer at the V stream pins with a registered ready
module cbf_input_skid #(
  parameter int WIDTH = 51
) (
  input  logic             clk,
  input  logic             rst_q_n,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  logic             ready_q;
  logic             main_valid;
  logic             skid_valid;
  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] skid_data;
  logic             take;
  logic             main_load;
  logic             skid_load;

  // The ready flop is masked by the registered reset so that no beat is taken while in reset
  assign in_ready = ready_q & rst_q_n;
  assign take = in_valid & in_ready;

  assign main_load = (take & (!main_valid | out_pop)) | (skid_valid & out_pop);
  assign skid_load = take & main_valid & !out_pop;

  // Occupancy
  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b1;
    end else begin
      if (main_load) begin
        main_valid <= 1'b1;
      end else if (out_pop) begin
        main_valid <= 1'b0;
      end
      if (skid_load) begin
        skid_valid <= 1'b1;
        ready_q <= 1'b0;
      end else if (out_pop) begin
        skid_valid <= 1'b0;
        ready_q <= 1'b1;
      end
    end
  end

  // Data registers
  // These flops take the pins, so they stay on the ungated clock tree, which keeps them at the
  // mean clock arrival that the port budgets count from.
  always_ff @(posedge clk) begin
    if (main_load) begin
      main_data <= skid_valid ? skid_data : in_data;
    end
    if (skid_load) begin
      skid_data <= in_data;
    end
  end

  assign out_valid = main_valid;
  assign out_data = main_data;

endmodule
