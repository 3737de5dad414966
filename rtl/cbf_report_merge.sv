// Merge of the through stream and the local packet in front of the south slice.
// A packet owns the slice input from its first beat to its last, so packets are never split.
// Between packets a waiting source is granted, and when both wait the one that did not send
// the previous packet goes first. A local packet cut short by rst_n is closed with an abort
// beat, which repeats the local header with the last mark and the abort bit set.
module cbf_report_merge (
  input  logic        clk,
  input  logic        rst_q_n,
  input  logic        bus_rst_q_n,
  input  logic        scan_en,
  input  logic        through_valid,
  input  logic [95:0] through_data,
  output logic        through_ready,
  input  logic        local_valid,
  input  logic [95:0] local_data,
  output logic        local_ready,
  output logic        local_delivered,
  output logic        rpt_s_valid,
  output logic [95:0] rpt_s_data,
  input  logic        rpt_s_ready
);

  typedef enum logic [1:0] {
    OWNER_NONE,
    OWNER_THROUGH,
    OWNER_LOCAL,
    OWNER_ABORT
  } owner_t;

  owner_t      owner;
  logic        served_local;
  logic        local_offer;
  logic        pick_local;
  logic        pick_through;
  logic        slice_valid;
  logic [96:0] slice_data;
  logic        slice_ready;
  logic        slice_take;
  logic        slice_last;
  logic        out_valid;
  logic [96:0] out_data;
  logic [96:0] out_peek;
  logic        header_load;
  logic        header_clk;
  logic [7:0]  header_token;
  logic [2:0]  header_chains;
  logic [8:0]  header_rows;
  logic [3:0]  header_status;
  logic [1:0]  header_link;
  logic [95:0] abort_beat;

  // Arbitration
  assign local_offer = local_valid && rst_q_n;
  assign pick_local = (owner == OWNER_LOCAL)
                   || ((owner == OWNER_NONE) && local_offer && (!through_valid || !served_local));
  assign pick_through = (owner == OWNER_THROUGH)
                     || ((owner == OWNER_NONE) && through_valid && !pick_local);

  assign local_ready = pick_local && rst_q_n && slice_ready;
  assign through_ready = pick_through && slice_ready;

  // Slice input, bit 96 tags a local beat
  always_comb begin
    if (owner == OWNER_ABORT) begin
      slice_valid = 1'b1;
      slice_data = {1'b0, abort_beat};
    end else if (pick_local) begin
      slice_valid = local_offer;
      slice_data = {1'b1, local_data};
    end else begin
      slice_valid = pick_through && through_valid;
      slice_data = {1'b0, through_data};
    end
  end

  assign slice_take = slice_valid && slice_ready;
  assign slice_last = slice_data[94];

  always_ff @(posedge clk) begin
    if (!bus_rst_q_n) begin
      owner <= OWNER_NONE;
      served_local <= 1'b0;
    end else begin
      case (owner)
        OWNER_NONE: begin
          if (slice_take) begin
            served_local <= pick_local;
            if (slice_last)
              owner <= OWNER_NONE;
            else if (pick_local)
              owner <= OWNER_LOCAL;
            else
              owner <= OWNER_THROUGH;
          end
        end
        OWNER_THROUGH: begin
          if (slice_take && slice_last)
            owner <= OWNER_NONE;
        end
        OWNER_LOCAL: begin
          if (!rst_q_n)
            owner <= OWNER_ABORT;
          else if (slice_take && slice_last)
            owner <= OWNER_NONE;
        end
        default: begin
          if (slice_take)
            owner <= OWNER_NONE;
        end
      endcase
    end
  end

  // Local header copy for the abort beat
  assign header_load = (owner == OWNER_NONE) && pick_local && slice_take;

  cbf_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_load),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_token <= local_data[7:0];
    header_chains <= local_data[10:8];
    header_rows <= local_data[24:16];
    header_status <= local_data[35:32];
    header_link <= local_data[91:90];
  end

  always_comb begin
    abort_beat = '0;
    abort_beat[95] = 1'b1;
    abort_beat[94] = 1'b1;
    abort_beat[91:90] = header_link;
    abort_beat[36] = 1'b1;
    abort_beat[35:32] = header_status;
    abort_beat[24:16] = header_rows;
    abort_beat[10:8] = header_chains;
    abort_beat[7:0] = header_token;
  end

  // South slice
  cbf_report_slice #(
    .WIDTH        (97),
    .GATED        (1'b0),
    .COPY_POINTER (1'b1)
  ) u_south (
    .clk       (clk),
    .rst_q_n   (bus_rst_q_n),
    .scan_en   (scan_en),
    .in_valid  (slice_valid),
    .in_data   (slice_data),
    .in_ready  (slice_ready),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_peek  (out_peek),
    .out_ready (rpt_s_ready)
  );

  // The port valid is closed in the first cycle of a bus reset, ahead of the slice's own clear.
  assign rpt_s_valid = out_valid && bus_rst_q_n;
  assign rpt_s_data = out_data[95:0];

  // The reader needs this in the cycle of the transfer, because a bus reset may follow at once.
  assign local_delivered = rpt_s_valid && rpt_s_ready && out_peek[96] && out_peek[94];

endmodule
