The south slice's read pointer
==============================

The report outputs are the tightest paths of the macro (+4.4 ps at SS in sign-off, the first
rerouting ECO round repaired them against a 500 ps external delay and still fell short), and the
column's flat timing misses them by 16.6 ps (runs/pd6_column.rst). This trial looked for the
cause at placement, without a layout run. The RTL is frozen, so the change below is not
committed to rtl/. It is the proposed fix, with this record as its reason.

Cause
-----

On the repaired placement of the signed-off build, the worst report output is launched by the
south slice's read pointer ``u_report.u_merge.u_south.read_entry`` at (81.9, 115.6) um, which
selects every one of the 97 output multiplexers next to the south pins. repair_design buffered
that net as a chain, not a tree, so the select reaches the last bits through eleven buffers in
series (ideal clock, placement parasitics, SS)::

    read_entry/QN                      77.7   fanout 2
    load_slew11510 ... wire11494      378.9   11 buffers, fanout 2 to 37 each
    _137079_ NOR2, _137080_ AO21       49.8
    output10072 BUFx2                  34.4
    rpt_s_data[32]                    541.2   arrival, slack +0.4 ps against 470 ps

The pointer stays 110 um from the pins because the merge's ``local_delivered`` looks at two
bits of the outgoing beat (``out_data[96]`` and ``[94]``), and that logic and the slice's other
control flops sit by the report banks.

Trials
------

Both trials ran ``make repair THREADS=4`` in a scratch worktree of commit b2125b1 with the RTL
change alone, and timed the rpt_s outputs on the repaired database as above.

1. One copy of the pointer for the multiplexer, the original kept for ``local_delivered``
   through a new slice output ``out_peek``. The copy landed at (88.5, 62.1) um and was again
   buffered as a chain of eleven: worst output +2.1 ps (rpt_s_data[9]).
2. One copy for each byte of the beat (13 flops with ``(* keep *)``, as the tap selects in
   cbf_givens.sv already are). Each copy lands by its own bits near the south edge, and no
   buffer is left on the select::

    read_entry_data[2]/QN             193.0   fanout 19
    _135335_ NOR2, _135336_ AO21      130.3
    output9813 BUFx2                   44.9
    rpt_s_data[16]                    368.6   arrival, slack +173.0 ps

========================  ===================  ====================  ====================
repaired placement, SS     signed-off RTL       one copy              a copy a byte
========================  ===================  ====================  ====================
worst rpt_s output         +0.4 ps              +2.1 ps               +173.0 ps
buffers on the select      11 in series         11 in series          none
design worst slack         -11.8 ps             -0.9 ps               -0.5 ps
logic cells (synthesis)    85,758               --                    85,535
flops (synthesis)          10,597               --                    10,610
========================  ===================  ====================  ====================

The first trial's synthesis counts were overwritten by the second trial.

Not done
--------

Neither trial went past placement. On the second trial's RTL, ``signoff run signoff/cbf.toml
--only bench`` passed (15 of 15 items, bench_cycles_per_tone 7.988, bench_rpt_latency 3); no
other sign-off check (equivalence, mutants, coverage, rtl) was run on it. The change needs the full flow, both ECO rounds and both sign-off runs. The
second trial's RTL, as a diff against rtl/ at b2125b1::

    diff --git a/rtl/cbf_report.sv b/rtl/cbf_report.sv
    index d53b9b7..bd9e7f5 100644
    --- a/rtl/cbf_report.sv
    +++ b/rtl/cbf_report.sv
    @@ -220,6 +220,7 @@ module cbf_report (
         .in_ready  (north_ready),
         .out_valid (north_valid),
         .out_data  (north_data),
    +    .out_peek  (),
         .out_ready (mid_ready)
       );
     
    @@ -235,6 +236,7 @@ module cbf_report (
         .in_ready  (mid_ready),
         .out_valid (mid_valid),
         .out_data  (mid_data),
    +    .out_peek  (),
         .out_ready (through_ready)
       );
     
    diff --git a/rtl/cbf_report_merge.sv b/rtl/cbf_report_merge.sv
    index 5710ad6..fc29b87 100644
    --- a/rtl/cbf_report_merge.sv
    +++ b/rtl/cbf_report_merge.sv
    @@ -39,6 +39,7 @@ module cbf_report_merge (
       logic        slice_last;
       logic        out_valid;
       logic [96:0] out_data;
    +  logic [96:0] out_peek;
       logic        header_load;
       logic        header_clk;
       logic [7:0]  header_token;
    @@ -142,8 +143,9 @@ module cbf_report_merge (
     
       // South slice
       cbf_report_slice #(
    -    .WIDTH (97),
    -    .GATED (1'b0)
    +    .WIDTH        (97),
    +    .GATED        (1'b0),
    +    .COPY_POINTER (1'b1)
       ) u_south (
         .clk       (clk),
         .rst_q_n   (bus_rst_q_n),
    @@ -153,6 +155,7 @@ module cbf_report_merge (
         .in_ready  (slice_ready),
         .out_valid (out_valid),
         .out_data  (out_data),
    +    .out_peek  (out_peek),
         .out_ready (rpt_s_ready)
       );
     
    @@ -161,6 +164,6 @@ module cbf_report_merge (
       assign rpt_s_data = out_data[95:0];
     
       // The reader needs this in the cycle of the transfer, because a bus reset may follow at once.
    -  assign local_delivered = rpt_s_valid && rpt_s_ready && out_data[96] && out_data[94];
    +  assign local_delivered = rpt_s_valid && rpt_s_ready && out_peek[96] && out_peek[94];
     
     endmodule
    diff --git a/rtl/cbf_report_slice.sv b/rtl/cbf_report_slice.sv
    index 2d48573..baa5415 100644
    --- a/rtl/cbf_report_slice.sv
    +++ b/rtl/cbf_report_slice.sv
    @@ -6,7 +6,8 @@
     // sit at the mean clock arrival that the port budgets and the abutment hold margin count from.
     module cbf_report_slice #(
       parameter int WIDTH = 96,
    -  parameter bit GATED = 1'b1
    +  parameter bit GATED = 1'b1,
    +  parameter bit COPY_POINTER = 1'b0
     ) (
       input  logic             clk,
       input  logic             rst_q_n,
    @@ -16,6 +17,7 @@ module cbf_report_slice #(
       output logic             in_ready,
       output logic             out_valid,
       output logic [WIDTH-1:0] out_data,
    +  output logic [WIDTH-1:0] out_peek,
       input  logic             out_ready
     );
     
    @@ -29,7 +31,7 @@ module cbf_report_slice #(
     
       assign in_ready = !full;
       assign out_valid = filled;
    -  assign out_data = entry[read_entry];
    +  assign out_peek = entry[read_entry];
     
       assign take = in_valid && !full;
       assign give = filled && out_ready;
    @@ -58,6 +60,35 @@ module cbf_report_slice #(
         end
       end
     
    +  // Output multiplexer
    +  // At the south pins the read pointer selects every output bit, next to the pins, while the
    +  // logic that looks at the outgoing beat (out_peek) sits by the merge. There the multiplexer
    +  // gets copies of the pointer, one for each byte, placed beside their bits. The keep attribute stops
    +  // synthesis from merging the two.
    +  if (COPY_POINTER) begin : g_copy
    +    localparam int Groups = (WIDTH + 7) / 8;
    +    logic [Groups-1:0] read_entry_data;
    +
    +    for (genvar group = 0; group < Groups; group++) begin : g_group
    +      (* keep *)
    +      always_ff @(posedge clk) begin
    +        if (!rst_q_n) begin
    +          read_entry_data[group] <= 1'b0;
    +        end else if (give) begin
    +          read_entry_data[group] <= !read_entry_data[group];
    +        end
    +      end
    +    end
    +
    +    always_comb begin
    +      for (int index = 0; index < WIDTH; index++) begin
    +        out_data[index] = entry[read_entry_data[index / 8]][index];
    +      end
    +    end
    +  end else begin : g_shared
    +    assign out_data = out_peek;
    +  end
    +
       // Entry data
       for (genvar index = 0; index < 2; index++) begin : g_entry
         if (GATED) begin : g_gated
