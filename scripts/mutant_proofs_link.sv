// One link from the V stream pins to the report bus, in functional mode, with the H files and
// angle banks giving free read data. By default only merge_quiet is checked. LEMMAS checks it
// together with the lemmas below, and WINDOW checks them in cycle WINDOW of a run from a free state
// in which they held in every earlier cycle, which is the step of an induction over WINDOW cycles.
// Without CHECKED nothing is checked, for a proof that uses the link and its lemmas.
module merge_quiet_link #(
  parameter bit LEMMAS = 1'b0,
  parameter int WINDOW = 0,
  parameter bit CHECKED = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bus_rst_n,
  input  logic        v_valid,
  input  logic [47:0] v_data,
  input  logic [1:0]  v_type,
  input  logic        v_last,
  input  logic        rpt_n_valid,
  input  logic [95:0] rpt_n_data,
  input  logic        rpt_s_ready
);

  cbf u_link (
    .clk, .rst_n, .bus_rst_n, .v_valid, .v_ready(), .v_data, .v_type, .v_last, .rpt_n_valid,
    .rpt_n_data, .rpt_n_ready(), .rpt_s_valid(), .rpt_s_data(), .rpt_s_ready, .scan_en(1'b0),
    .scan_in(8'd0), .scan_out()
  );

  logic       rst_q_n;
  logic [2:0] decoder;
  logic [1:0] reader;
  logic       start;
  logic       end_start;
  logic       write_valid;
  logic       write_end;
  logic       end_seen;

  assign rst_q_n = u_link.rst_q_n;
  assign decoder = u_link.u_input.state;
  assign reader = u_link.u_report.u_reader.state;
  assign start = u_link.u_input.start;
  assign end_start = u_link.u_input.flush_start && (u_link.u_input.flush_chain == u_link.u_input.flush_last);
  assign write_valid = u_link.u_report.write_valid;
  assign write_end = u_link.u_report.write_end;
  assign end_seen = u_link.u_report.u_reader.end_seen;

  // Age of the last end slot, counted from the cycle in which its beat 0 is in the slot registers
  // Quiet means that no slot has started since. A reset leaves nothing in flight, which the
  // counter shows as an end slot long ago whose word has been written.
  logic       quiet;
  logic       end_done;
  logic [6:0] age;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      quiet <= 1'b1;
      end_done <= 1'b1;
      age <= 7'd127;
    end else begin
      if (start) begin
        quiet <= end_start;
      end
      if (start && end_start) begin
        end_done <= 1'b0;
      end else if (write_end) begin
        end_done <= 1'b1;
      end
      if (start && end_start) begin
        age <= 7'd0;
      end else if (age != 7'd127) begin
        age <= age + 7'd1;
      end
    end
  end

  // Smoother tags written in the last 18 cycles, which is how long a tag stays in its file
  // The count is compared only from 20 cycles after a reset, which clears the pointers alone.
  logic [17:0] tag_history;
  logic [2:0]  tags_held;
  logic [4:0]  since_reset;

  always_ff @(posedge clk) begin
    tag_history <= {tag_history[16:0], u_link.u_smooth.tag_write && rst_q_n};
    if (!rst_q_n) begin
      since_reset <= 5'd0;
    end else if (since_reset != 5'd31) begin
      since_reset <= since_reset + 5'd1;
    end
  end

  always_comb begin
    tags_held = '0;
    for (int i = 0; i < 18; i++) begin
      tags_held = tags_held + 3'(tag_history[i]);
    end
  end

  // Lemmas
  // The end word is written 66 to 69 cycles after its slot's beat 0, depending on the Givens
  // grid phase, and once. Slots start at least 8 cycles apart, so the word of an earlier slot is
  // written by cycle 61. The others hold the decoder, the reader and the smoother's tag file to
  // the states they reach, so that no state left over from before the window can act after it.
  logic [21:0] holds;

  always_comb begin
    // Reader
    holds[0] = !(write_valid && reader == 2'd2);

    // End word last
    holds[1] = !write_end || (quiet && !end_done && age >= 7'd66 && age <= 7'd69);
    holds[2] = !(write_valid && quiet && !write_end) || age <= 7'd61;
    holds[3] = !rst_q_n || end_done || age <= 7'd69;
    holds[4] = !rst_q_n || end_done || quiet;
    holds[5] = !rst_q_n || end_done || !quiet || (decoder >= 3'd2 && reader != 2'd2 && !end_seen);

    // Decoder and reader handshake
    holds[6] = !rst_q_n || decoder > 3'd2 || (reader == 2'd0 && u_link.rpt_idle && !u_link.snd_close);
    holds[7] = !rst_q_n || !u_link.snd_close || (decoder == 3'd3 && reader == 2'd0);
    holds[8] = !rst_q_n || reader == 2'd0 || decoder >= 3'd3;
    holds[9] = !rst_q_n || reader != 2'd2 || decoder == 3'd4;
    holds[10] = !rst_q_n || u_link.rpt_idle == (reader == 2'd0);
    holds[11] = !rst_q_n || !end_seen || reader != 2'd0;
    holds[12] = !rst_q_n || (decoder <= 3'd4 && reader <= 2'd2);

    // Decoder
    holds[13] = !rst_q_n || (decoder != 3'd0 && decoder <= 3'd2) || u_link.u_input.buffer_full == 2'b00;
    holds[14] = !rst_q_n || u_link.u_input.any_tones || u_link.u_input.buffer_full == 2'b00;
    holds[15] = !rst_q_n || !(decoder == 3'd2 && (u_link.u_input.flush_final || u_link.u_input.flush_chain != 2'd0))
                || u_link.u_input.buffer_full == 2'b00;
    holds[16] = !rst_q_n || decoder != 3'd1 || (!u_link.u_input.flush_final && u_link.u_input.flush_chain == 2'd0);
    holds[17] = !rst_q_n || !(decoder == 3'd2 && u_link.u_input.flush_final)
                || (u_link.slot_valid && u_link.slot_end && u_link.slot_beat != 2'd3 && quiet && !end_done
                    && age == 7'(u_link.slot_beat));
    holds[18] = !rst_q_n || (u_link.u_input.chain_code != 2'd3 && u_link.u_input.chain_count <= u_link.u_input.chain_max);
    holds[19] = !rst_q_n || (u_link.u_input.rows <= {1'b0, u_link.u_input.last_tone} + 9'd1
                             && (decoder != 3'd1 || u_link.u_input.rows <= {1'b0, u_link.u_input.last_tone}));

    // Smoother tag file
    holds[20] = !rst_q_n || since_reset < 5'd20
                || 3'(u_link.u_smooth.tag_write_q - u_link.u_smooth.tag_read_q) == tags_held;
    holds[21] = !rst_q_n || since_reset < 5'd20
                || (u_link.u_smooth.scale_valid && u_link.u_smooth.scale_position == 3'd7) == tag_history[17];
  end

  if (!CHECKED) begin : g_unchecked
  end else if (WINDOW != 0) begin : g_window
    logic [7:0] window_cycle = 8'd0;

    always_ff @(posedge clk) begin
      if (window_cycle != 8'd255) begin
        window_cycle <= window_cycle + 8'd1;
      end
    end

    always_comb begin
      window_before : assume (window_cycle >= 8'(WINDOW) || &holds);
      window_step : assert (window_cycle != 8'(WINDOW) || &holds);
    end
  end else if (LEMMAS) begin : g_lemmas
    always_comb begin
      lemmas : assert (&holds);
    end
  end else begin : g_reader
    always_comb begin
      merge_quiet : assert (holds[0]);
    end
  end

endmodule

// Memories with free read data
module cbf_regfile (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data
);
endmodule

module cbf_bank_ram64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);
endmodule

module cbf_bank_ram32 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);
endmodule
