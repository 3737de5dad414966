// Report bus register slice: a two-entry buffer with registered ready and valid.
// Beats are written into the entry that the write pointer names and read from the entry that
// the read pointer names, so out_ready and in_valid move only the pointers and the two flags,
// never the data enables. Inside the macro the entries run on gated clocks that pulse only when
// a beat is taken. A slice at the pins keeps its entries on the ungated tree instead, so its flops
// sit at the mean clock arrival that the port budgets and the abutment hold margin count from.
module cbf_report_slice #(
  parameter int WIDTH = 96,
  parameter bit GATED = 1'b1,
  parameter bit COPY_POINTER = 1'b0
) (
  input  logic             clk,
  input  logic             rst_q_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic [WIDTH-1:0] out_peek,
  input  logic             out_ready
);

  logic             filled;
  logic             full;
  logic             write_entry;
  logic             read_entry;
  logic [1:0][WIDTH-1:0] entry;
  logic             take;
  logic             give;

  assign in_ready = !full;
  assign out_valid = filled;
  assign out_peek = entry[read_entry];

  assign take = in_valid && !full;
  assign give = filled && out_ready;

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

  // Output multiplexer
  // At the south pins the read pointer selects every output bit, next to the pins, while the
  // logic that looks at the outgoing beat (out_peek) sits by the merge. There the multiplexer
  // gets copies of the pointer, one for each byte, placed beside their bits. The keep attribute stops
  // synthesis from merging the two.
  if (COPY_POINTER) begin : g_copy
    localparam int Groups = (WIDTH + 7) / 8;
    logic [Groups-1:0] read_entry_data;

    for (genvar group = 0; group < Groups; group++) begin : g_group
      (* keep *)
      always_ff @(posedge clk) begin
        if (!rst_q_n) begin
          read_entry_data[group] <= 1'b0;
        end else if (give) begin
          read_entry_data[group] <= !read_entry_data[group];
        end
      end
    end

    always_comb begin
      for (int index = 0; index < WIDTH; index++) begin
        out_data[index] = entry[read_entry_data[index / 8]][index];
      end
    end
  end else begin : g_shared
    assign out_data = out_peek;
  end

  // Entry data
  for (genvar index = 0; index < 2; index++) begin : g_entry
    if (GATED) begin : g_gated
      logic entry_clk;

      cbf_clock_gate u_gate (
        .clk         (clk),
        .enable      (take && write_entry == 1'(index)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry[index] <= in_data;
      end
    end else begin : g_plain
      // The free entry takes the pins in every cycle whether a beat is offered or not, so the
      // 470 ps input valid reaches no data enable. A free entry holds nothing that is read.
      always_ff @(posedge clk) begin
        if (!full && write_entry == 1'(index)) begin
          entry[index] <= in_data;
        end
      end
    end
  end

endmodule
