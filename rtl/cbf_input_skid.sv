// Two-entry buffer at the V stream pins with a registered ready. Beats are written into the entry
// that the write pointer names and read from the entry that the read pointer names, so v_valid
// and the pop move only the pointers and the two flags, never the data enables.
module cbf_input_skid #(
  parameter int WIDTH = 51
) (
  input  logic             clk,
  input  logic             rst_q_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  logic             filled;
  logic             full;
  logic             write_entry;
  logic             read_entry;
  logic [1:0][WIDTH-1:0] entry;
  logic             take;
  logic             give;

  // The full flop is masked by the registered reset so that no beat is taken while in reset
  assign in_ready = !full & rst_q_n;
  assign take = in_valid & in_ready;
  assign give = filled & out_pop;

  assign out_valid = filled;
  assign out_data = entry[read_entry];

  // Occupancy and pointers
  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      filled <= 1'b0;
      full <= 1'b0;
      write_entry <= 1'b0;
      read_entry <= 1'b0;
    end else begin
      if (take) begin
        write_entry <= !write_entry;
      end
      if (give) begin
        read_entry <= !read_entry;
      end
      if (take && !give) begin
        filled <= 1'b1;
        full <= filled;
      end else if (give && !take) begin
        filled <= full;
        full <= 1'b0;
      end
    end
  end

  // Data registers
  // These flops take the pins, so they stay on the ungated clock tree at the mean clock arrival
  // that the port budgets count from. The free entry takes the pins in every cycle whether a beat
  // is offered or not, so the 420 ps input valid reaches no data enable.
  always_ff @(posedge clk) begin
    if (!full && !write_entry) begin
      entry[0] <= in_data;
    end
    if (!full && write_entry) begin
      entry[1] <= in_data;
    end
  end

endmodule
