// Slots seen at the decoder's slot registers, for the write order of one watched tone address.
// A slot begins in the cycle in which the aligner takes its beat 0, and a slot that is not the
// first tone of its chain ends as an angle word at slot_tone - 1. last_chain3 tells whether the
// last such slot for the watched address since the last reset was chain 3's.
module bank_slot_watch (
  input  logic       clk,
  input  logic       rst_q_n,
  input  logic       slot_valid,
  input  logic [1:0] slot_chain,
  input  logic [7:0] slot_tone,
  input  logic [1:0] slot_beat,
  input  logic       slot_first,
  input  logic       slot_flush,
  input  logic       slot_end,
  input  logic [7:0] watch,
  output logic       begins,
  output logic       produces,
  output logic       watched,
  output logic       last_chain3,
  output logic [6:0] idle,
  output logic       slot_rules
);

  logic        previous_valid;
  logic [1:0]  previous_beat;
  logic [12:0] previous_fields;
  logic [2:0]  gap;
  logic [12:0] fields;

  assign begins = rst_q_n && slot_valid && slot_beat == 2'd0;
  assign produces = begins && !slot_first;
  assign watched = produces && (slot_tone - 8'd1) == watch;
  assign fields = {slot_chain, slot_tone, slot_first, slot_flush, slot_end};

  always_ff @(posedge clk) begin
    previous_valid <= rst_q_n && slot_valid;
    previous_beat <= slot_beat;
    previous_fields <= fields;

    // Cycles left before the next slot may begin
    if (!rst_q_n) begin
      gap <= 3'd0;
    end else if (begins) begin
      gap <= 3'd7;
    end else if (gap != 3'd0) begin
      gap <= gap - 3'd1;
    end

    // Cycles since the last slot began, 127 after a reset, which leaves no slot in flight
    if (!rst_q_n) begin
      idle <= 7'd127;
    end else if (begins) begin
      idle <= 7'd1;
    end else if (idle != 7'd127) begin
      idle <= idle + 7'd1;
    end

    if (!rst_q_n) begin
      last_chain3 <= 1'b0;
    end else if (watched) begin
      last_chain3 <= (slot_chain == 2'd3);
    end
  end

  // Four beats in consecutive cycles with the same fields, and slots at least 8 cycles apart
  always_comb begin
    slot_rules = 1'b1;
    if (previous_valid && previous_beat != 2'd3) begin
      slot_rules &= slot_valid && slot_beat == previous_beat + 2'd1 && fields == previous_fields;
    end
    if (slot_valid && slot_beat != 2'd0) begin
      slot_rules &= previous_valid && previous_beat == slot_beat - 2'd1;
    end
    if (begins) begin
      slot_rules &= (gap == 3'd0);
    end
  end

endmodule

// Watched address kept constant from the second cycle on. It comes from a port, because an
// undriven net would be taken as a constant before it is made free.
module bank_watch_constant (
  input  logic       clk,
  input  logic [7:0] watch,
  output logic       constant
);

  logic [7:0] watch_q;
  logic       started_q = 1'b0;

  always_ff @(posedge clk) begin
    watch_q <= watch;
    started_q <= 1'b1;
  end

  assign constant = !started_q || watch == watch_q;

endmodule

// Checks of one proof step. By default only the targets are asserted. LEMMAS asserts every
// lemma, and WINDOW asserts them in cycle WINDOW of a run from a free state in which they held in
// every earlier cycle, which is the step of an induction over WINDOW cycles.
module bank_check #(
  parameter int COUNT = 1,
  parameter logic [COUNT-1:0] TARGETS = '1,
  parameter bit LEMMAS = 1'b0,
  parameter int WINDOW = 0
) (
  input  logic             clk,
  input  logic [COUNT-1:0] holds
);

  if (WINDOW != 0) begin : g_window
    logic [7:0] window_cycle = 8'd0;

    always_ff @(posedge clk) begin
      if (window_cycle != 8'd255) begin
        window_cycle <= window_cycle + 8'd1;
      end
    end

    always_comb begin
      window_before : assume (window_cycle >= 8'(WINDOW) || &holds);
    end

    for (genvar lemma = 0; lemma < COUNT; lemma++) begin : g_step
      always_comb begin
        window_step : assert (window_cycle != 8'(WINDOW) || holds[lemma]);
      end
    end
  end else begin : g_run
    for (genvar lemma = 0; lemma < COUNT; lemma++) begin : g_lemma
      if (LEMMAS || TARGETS[lemma]) begin : g_checked
        always_comb begin
          lemma_holds : assert (holds[lemma]);
        end
      end
    end
  end

endmodule

// Lemmas on the decoder. The first two are its guarantees to the other steps: its slots keep the
// slot rules, and once a sounding of four chains has closed, the last slot for the address of
// every complete row was chain 3's.
module bank_input_lemmas (
  input  logic         rst_q_n,
  input  logic [7:0]   watch,
  input  logic         slot_rules,
  input  logic         last_chain3,
  input  logic         slot_valid,
  input  logic [1:0]   slot_chain,
  input  logic [7:0]   slot_tone,
  input  logic [1:0]   slot_beat,
  input  logic         slot_first,
  input  logic         slot_flush,
  input  logic         slot_end,
  input  logic [2:0]   state,
  input  logic [1:0]   chain_code,
  input  logic [1:0]   chain_max,
  input  logic [1:0]   chain_count,
  input  logic [8:0]   rows,
  input  logic [7:0]   last_tone,
  input  logic         any_tones,
  input  logic [1:0]   buffer_full,
  input  logic         read_select,
  input  logic         write_select,
  input  logic [1:0]   buffer_chain [2],
  input  logic [7:0]   buffer_tone [2],
  input  logic [1:0]   flush_chain,
  input  logic [1:0]   flush_last,
  input  logic         flush_final,
  output logic [16:0]  holds
);

  logic        open;
  logic        closing;
  logic        waiting;
  logic        four;
  logic [1:0]  held;
  logic        tone_slot;
  logic [10:0] accepted;
  logic [10:0] begun;
  logic [10:0] oldest;
  logic [10:0] newest;
  logic [10:0] slot_index;

  assign open = (state == 3'd1);
  assign closing = (state == 3'd2);
  assign waiting = (state == 3'd3 || state == 3'd4);
  assign four = (chain_code == 2'd2);
  assign held = 2'(buffer_full[0]) + 2'(buffer_full[1]);
  assign tone_slot = slot_valid && !slot_flush;

  // Tones of a sounding of four chains in issue order, 4 t + c for tone t of chain c
  assign accepted = {rows, chain_count};
  assign oldest = {1'b0, buffer_tone[read_select], buffer_chain[read_select]};
  assign newest = {1'b0, buffer_tone[!read_select], buffer_chain[!read_select]};
  assign slot_index = {1'b0, slot_tone, slot_chain};

  // Tone slots whose beat 0 has been seen. A slot keeps its half of the buffer until beat 2.
  assign begun = accepted - 11'(held) + 11'(tone_slot && (slot_beat == 2'd1 || slot_beat == 2'd2));

  always_comb begin
    holds[0] = slot_rules;
    holds[1] = !(waiting && four && {1'b0, watch} < rows) || last_chain3;

    // As in the link proof
    holds[2] = !rst_q_n || open || closing || buffer_full == 2'b00;
    holds[3] = !rst_q_n || any_tones || buffer_full == 2'b00;
    holds[4] = !rst_q_n || !(closing && (flush_final || flush_chain != 2'd0)) || buffer_full == 2'b00;
    holds[5] = !rst_q_n || !open || (!flush_final && flush_chain == 2'd0);
    holds[6] = !rst_q_n || !(closing && flush_final)
               || (slot_valid && slot_flush && slot_end && slot_beat != 2'd3);
    holds[7] = !rst_q_n || (chain_code != 2'd3 && chain_count <= chain_max);
    holds[8] = !rst_q_n || (rows <= {1'b0, last_tone} + 9'd1 && (!open || rows <= {1'b0, last_tone}));
    holds[9] = !rst_q_n || state <= 3'd4;

    // Double buffer in issue order
    holds[10] = ((buffer_full == 2'b00 || buffer_full == 2'b11) == (read_select == write_select))
                && (buffer_full == 2'b00 || buffer_full[read_select]);
    holds[11] = !(four && (open || closing))
                || ((held == 2'd0 || oldest == accepted - 11'(held))
                    && (held != 2'd2 || newest == accepted - 11'd1));
    holds[12] = !(four && (open || closing) && tone_slot)
                || ((slot_beat == 2'd3 ? slot_index == accepted - 11'(held) - 11'd1
                                       : (held != 2'd0 && slot_index == oldest))
                    && slot_first == (slot_tone == 8'd0));

    // Flush slots
    holds[13] = !(slot_valid && slot_flush && (closing || waiting))
                || (slot_tone == rows[7:0] + 8'(slot_chain < chain_count) && !slot_first
                    && slot_chain == flush_chain - 2'd1 && flush_final == (slot_chain == flush_last)
                    && slot_end == flush_final);
    holds[14] = !rst_q_n || !waiting || !any_tones || (flush_final && !(slot_valid && slot_beat != 2'd3));
    holds[15] = !rst_q_n || rows <= {1'b0, last_tone} || chain_count == 2'd0;

    // Chain 3's slot for the watched address is the last one once it has begun, whether it is a
    // tone of the next row or the flush slot of a sounding whose last complete row is the address
    holds[16] = !(four && (open || closing || waiting))
                || ((begun < {1'b0, watch, 2'b00} + 11'd8 || last_chain3)
                    && (!((closing || waiting) && rows == {1'b0, watch} + 9'd1 && flush_final
                          && !(slot_valid && slot_flush && slot_beat == 2'd0)) || last_chain3));
  end

endmodule

// Lemmas on the path from the slot registers to the bank write stage. The first is its
// guarantee: once no slot has begun for 70 cycles, the watched word was last written by chain 3
// if chain 3's slot was the last one for it.
module bank_write_lemmas (
  input  logic       clk,
  input  logic       rst_q_n,
  input  logic [7:0] watch,
  input  logic       produces,
  input  logic       watched,
  input  logic [1:0] slot_chain,
  input  logic       slot_end,
  input  logic       last_chain3,
  input  logic [6:0] idle,
  input  logic       write_valid,
  input  logic [1:0] write_chain,
  input  logic [7:0] write_tone,
  input  logic       write_end,
  input  logic       tag_write,
  input  logic [2:0] tag_write_q,
  input  logic [2:0] tag_read_q,
  input  logic       scale_valid,
  input  logic [2:0] scale_position,
  output logic       bank_last3,
  output logic [6:0] holds
);

  logic write_watched;

  assign write_watched = (write_tone == watch);

  always_ff @(posedge clk) begin
    if (write_valid && write_watched) begin
      bank_last3 <= (write_chain == 2'd3);
    end
  end

  // Slots of the last 69 cycles, the one of k cycles ago at index k - 1, cleared by a reset,
  // which ends every slot in flight
  logic [68:0]      history_produces;
  logic [68:0]      history_watched;
  logic [68:0][1:0] history_chain;
  logic [68:0]      history_end;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      history_produces <= '0;
      history_watched <= '0;
    end else begin
      history_produces <= {history_produces[67:0], produces};
      history_watched <= {history_watched[67:0], watched};
    end
    history_chain <= {history_chain[67:0], slot_chain};
    history_end <= {history_end[67:0], slot_end};
  end

  // Writes of the last three cycles
  logic [3:0]      written;
  logic [3:0]      written_watched;
  logic [3:0][1:0] written_chain;
  logic [3:0]      written_end;

  assign written[0] = write_valid;
  assign written_watched[0] = write_watched;
  assign written_chain[0] = write_chain;
  assign written_end[0] = write_end;

  always_ff @(posedge clk) begin
    written[3:1] <= written[2:0];
    written_watched[3:1] <= written_watched[2:0];
    written_chain[3:1] <= written_chain[2:0];
    written_end[3:1] <= written_end[2:0];
  end

  // Smoother tags written in the last 18 cycles, as in the link proof
  logic [17:0] tag_history;
  logic [2:0]  tags_held;
  logic [4:0]  since_reset;

  always_ff @(posedge clk) begin
    tag_history <= {tag_history[16:0], tag_write && rst_q_n};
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

  // Every write comes from a slot that began 66 to 69 cycles earlier with the same chain,
  // address and end flag, and every such slot has been written by then
  logic matched;
  logic completed;

  always_comb begin
    matched = 1'b0;
    for (int lag = 66; lag <= 69; lag++) begin
      matched |= history_produces[lag - 1] && history_watched[lag - 1] == write_watched
                 && history_chain[lag - 1] == write_chain && history_end[lag - 1] == write_end;
    end
    completed = 1'b0;
    for (int age = 0; age <= 3; age++) begin
      completed |= written[age] && written_watched[age] == history_watched[68]
                   && written_chain[age] == history_chain[68] && written_end[age] == history_end[68];
    end

    holds[0] = !(last_chain3 && idle >= 7'd70) || bank_last3;
    holds[1] = !write_valid || matched;
    holds[2] = !history_produces[68] || completed;
    holds[3] = !rst_q_n || since_reset < 5'd20 || 3'(tag_write_q - tag_read_q) == tags_held;
    holds[4] = !rst_q_n || since_reset < 5'd20 || (scale_valid && scale_position == 3'd7) == tag_history[17];
    holds[5] = !(last_chain3 && history_watched == '0) || bank_last3;
    holds[6] = idle < 7'd70 || history_produces == '0;
  end

endmodule

// The decoder alone, with every input free
module bank_input #(
  parameter bit LEMMAS = 1'b0,
  parameter int WINDOW = 0
) (
  input  logic        clk,
  input  logic        rst_q_n,
  input  logic        v_valid,
  input  logic [47:0] v_data,
  input  logic [1:0]  v_type,
  input  logic        v_last,
  input  logic        rpt_idle,
  input  logic [7:0]  watch
);

  logic        slot_valid, slot_first, slot_flush, slot_end;
  logic [1:0]  slot_chain, slot_beat;
  logic [7:0]  slot_tone;

  cbf_input #(
    .LANES(1)
  ) u_input (
    .clk, .rst_q_n, .scan_en(1'b0), .v_valid, .v_ready(), .v_data, .v_type, .v_last, .slot_valid,
    .slot_chain, .slot_tone, .slot_beat, .slot_data(), .slot_first, .slot_flush, .slot_end,
    .cfg_threshold(), .cfg_hold_limit(), .cfg_weight(), .cfg_link_id(), .snd_close(),
    .snd_token(), .snd_chains(), .snd_rows(), .snd_status(), .snd_flushed(), .rpt_idle
  );

  logic        begins, produces, watched, last_chain3, slot_rules, constant;
  logic [6:0]  idle;
  logic [16:0] holds;

  bank_slot_watch u_slots (
    .clk, .rst_q_n, .slot_valid, .slot_chain, .slot_tone, .slot_beat, .slot_first, .slot_flush,
    .slot_end, .watch, .begins, .produces, .watched, .last_chain3, .idle, .slot_rules
  );

  bank_watch_constant u_constant (
    .clk, .watch, .constant
  );

  bank_input_lemmas u_lemmas (
    .rst_q_n, .watch, .slot_rules, .last_chain3, .slot_valid, .slot_chain, .slot_tone, .slot_beat,
    .slot_first, .slot_flush, .slot_end, .state(u_input.state), .chain_code(u_input.chain_code),
    .chain_max(u_input.chain_max), .chain_count(u_input.chain_count), .rows(u_input.rows),
    .last_tone(u_input.last_tone), .any_tones(u_input.any_tones), .buffer_full(u_input.buffer_full),
    .read_select(u_input.read_select), .write_select(u_input.write_select),
    .buffer_chain(u_input.buffer_chain), .buffer_tone(u_input.buffer_tone),
    .flush_chain(u_input.flush_chain), .flush_last(u_input.flush_last),
    .flush_final(u_input.flush_final), .holds
  );

  always_comb begin
    watch_constant : assume (constant);
  end

  bank_check #(
    .COUNT(17), .TARGETS(17'b11), .LEMMAS(LEMMAS), .WINDOW(WINDOW)
  ) u_check (
    .clk, .holds
  );

endmodule

// The aligner, smoother, Givens stage and bank write stage of one link, fed by free slots that
// keep the slot rules
module bank_pipeline #(
  parameter bit LEMMAS = 1'b0,
  parameter int WINDOW = 0
) (
  input  logic        clk,
  input  logic        rst_q_n,
  input  logic        slot_valid,
  input  logic [1:0]  slot_chain,
  input  logic [7:0]  slot_tone,
  input  logic [1:0]  slot_beat,
  input  logic [47:0] slot_data,
  input  logic        slot_first,
  input  logic        slot_flush,
  input  logic        slot_end,
  input  logic [15:0] cfg_threshold,
  input  logic [2:0]  cfg_hold_limit,
  input  logic [2:0]  cfg_weight,
  input  logic [7:0]  watch
);

  logic        al_valid, al_first, al_flush, al_end, al_held, al_sat;
  logic [1:0]  al_chain, al_beat;
  logic [7:0]  al_tone;
  logic [63:0] al_cur;
  logic [79:0] al_side;
  logic        sm_valid, sm_held, sm_sat, sm_end;
  logic [1:0]  sm_chain, sm_beat;
  logic [7:0]  sm_tone;
  logic [63:0] sm_data;
  logic        ang_valid, ang_held, ang_sat, ang_end;
  logic [1:0]  ang_chain;
  logic [7:0]  ang_tone;
  logic [79:0] ang_word;

  cbf_align u_align (
    .clk, .rst_q_n, .scan_en(1'b0), .cfg_threshold, .cfg_hold_limit, .cfg_weight, .slot_valid,
    .slot_chain, .slot_tone, .slot_beat, .slot_data, .slot_first, .slot_flush, .slot_end,
    .al_valid, .al_chain, .al_tone, .al_beat, .al_first, .al_flush, .al_end, .al_held, .al_sat,
    .al_cur, .al_side
  );

  cbf_smooth #(
    .LANES(1)
  ) u_smooth (
    .clk, .rst_q_n, .scan_en(1'b0), .cfg_weight, .al_valid, .al_chain, .al_tone, .al_beat,
    .al_first, .al_flush, .al_end, .al_held, .al_sat, .al_cur, .al_side, .sm_valid, .sm_chain,
    .sm_tone, .sm_beat, .sm_data, .sm_held, .sm_sat, .sm_end
  );

  cbf_givens #(
    .LANES(1)
  ) u_givens (
    .clk, .rst_q_n, .scan_en(1'b0), .sm_valid, .sm_chain, .sm_tone, .sm_beat, .sm_data,
    .sm_held, .sm_sat, .sm_end, .ang_valid, .ang_chain, .ang_tone, .ang_word, .ang_held,
    .ang_sat, .ang_end
  );

  // The write stage does not depend on the reader, which stays idle here
  cbf_report u_report (
    .clk, .rst_q_n, .bus_rst_q_n(1'b0), .scan_en(1'b0), .cfg_link_id(2'd0), .ang_valid,
    .ang_chain, .ang_tone, .ang_word, .ang_held, .ang_sat, .ang_end, .snd_close(1'b0),
    .snd_token(8'd0), .snd_chains(3'd0), .snd_rows(9'd0), .snd_status(4'd0), .snd_flushed(1'b0),
    .rpt_idle(), .rpt_n_valid(1'b0), .rpt_n_data(96'd0), .rpt_n_ready(), .rpt_s_valid(),
    .rpt_s_data(), .rpt_s_ready(1'b0)
  );

  logic       begins, produces, watched, last_chain3, slot_rules, constant, bank_last3;
  logic [6:0] idle;
  logic [6:0] holds;

  bank_slot_watch u_slots (
    .clk, .rst_q_n, .slot_valid, .slot_chain, .slot_tone, .slot_beat, .slot_first, .slot_flush,
    .slot_end, .watch, .begins, .produces, .watched, .last_chain3, .idle, .slot_rules
  );

  bank_watch_constant u_constant (
    .clk, .watch, .constant
  );

  bank_write_lemmas u_lemmas (
    .clk, .rst_q_n, .watch, .produces, .watched, .slot_chain, .slot_end, .last_chain3, .idle,
    .write_valid(u_report.write_valid), .write_chain(u_report.write_chain),
    .write_tone(u_report.write_tone), .write_end(u_report.write_end),
    .tag_write(u_smooth.tag_write), .tag_write_q(u_smooth.tag_write_q),
    .tag_read_q(u_smooth.tag_read_q), .scale_valid(u_smooth.scale_valid),
    .scale_position(u_smooth.scale_position), .bank_last3, .holds
  );

  always_comb begin
    watch_constant : assume (constant);
    slots_kept : assume (slot_rules);
  end

  bank_check #(
    .COUNT(7), .TARGETS(7'b1), .LEMMAS(LEMMAS), .WINDOW(WINDOW)
  ) u_check (
    .clk, .holds
  );

endmodule

// The whole link, as in the link proof, with the lemmas of that proof and of the two steps above
// assumed. The reader reads a word of u_bank3_high only after chain 3's write was the last one
// to it, which is the assumption of the bank proof, with its last writer kept as there.
module bank_link #(
  parameter bit LEMMAS = 1'b0,
  parameter int WINDOW = 0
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
  input  logic        rpt_s_ready,
  input  logic [7:0]  watch
);

  merge_quiet_link #(
    .CHECKED(1'b0)
  ) u_quiet (
    .clk, .rst_n, .bus_rst_n, .v_valid, .v_data, .v_type, .v_last, .rpt_n_valid, .rpt_n_data,
    .rpt_s_ready
  );

  logic        rst_q_n;
  logic        slot_valid, slot_first, slot_flush, slot_end;
  logic [1:0]  slot_chain, slot_beat;
  logic [7:0]  slot_tone;

  assign rst_q_n = u_quiet.u_link.rst_q_n;
  assign slot_valid = u_quiet.u_link.slot_valid;
  assign slot_chain = u_quiet.u_link.slot_chain;
  assign slot_tone = u_quiet.u_link.slot_tone;
  assign slot_beat = u_quiet.u_link.slot_beat;
  assign slot_first = u_quiet.u_link.slot_first;
  assign slot_flush = u_quiet.u_link.slot_flush;
  assign slot_end = u_quiet.u_link.slot_end;

  logic        begins, produces, watched, last_chain3, slot_rules, constant, bank_last3;
  logic [6:0]  idle;
  logic [16:0] input_holds;
  logic [6:0]  write_holds;

  bank_slot_watch u_slots (
    .clk, .rst_q_n, .slot_valid, .slot_chain, .slot_tone, .slot_beat, .slot_first, .slot_flush,
    .slot_end, .watch, .begins, .produces, .watched, .last_chain3, .idle, .slot_rules
  );

  bank_watch_constant u_constant (
    .clk, .watch, .constant
  );

  bank_input_lemmas u_input_lemmas (
    .rst_q_n, .watch, .slot_rules, .last_chain3, .slot_valid, .slot_chain, .slot_tone, .slot_beat,
    .slot_first, .slot_flush, .slot_end, .state(u_quiet.u_link.u_input.state),
    .chain_code(u_quiet.u_link.u_input.chain_code), .chain_max(u_quiet.u_link.u_input.chain_max),
    .chain_count(u_quiet.u_link.u_input.chain_count), .rows(u_quiet.u_link.u_input.rows),
    .last_tone(u_quiet.u_link.u_input.last_tone), .any_tones(u_quiet.u_link.u_input.any_tones),
    .buffer_full(u_quiet.u_link.u_input.buffer_full), .read_select(u_quiet.u_link.u_input.read_select),
    .write_select(u_quiet.u_link.u_input.write_select),
    .buffer_chain(u_quiet.u_link.u_input.buffer_chain), .buffer_tone(u_quiet.u_link.u_input.buffer_tone),
    .flush_chain(u_quiet.u_link.u_input.flush_chain), .flush_last(u_quiet.u_link.u_input.flush_last),
    .flush_final(u_quiet.u_link.u_input.flush_final), .holds(input_holds)
  );

  bank_write_lemmas u_write_lemmas (
    .clk, .rst_q_n, .watch, .produces, .watched, .slot_chain, .slot_end, .last_chain3, .idle,
    .write_valid(u_quiet.u_link.u_report.write_valid), .write_chain(u_quiet.u_link.u_report.write_chain),
    .write_tone(u_quiet.u_link.u_report.write_tone), .write_end(u_quiet.u_link.u_report.write_end),
    .tag_write(u_quiet.u_link.u_smooth.tag_write), .tag_write_q(u_quiet.u_link.u_smooth.tag_write_q),
    .tag_read_q(u_quiet.u_link.u_smooth.tag_read_q), .scale_valid(u_quiet.u_link.u_smooth.scale_valid),
    .scale_position(u_quiet.u_link.u_smooth.scale_position), .bank_last3, .holds(write_holds)
  );

  // Last writer of the watched word in u_bank3_high, as in the bank proof
  logic       enable;
  logic       write;
  logic [7:0] address;
  logic       design_last_q;

  assign enable = u_quiet.u_link.u_report.bank_enable[3];
  assign write = u_quiet.u_link.u_report.write_valid;
  assign address = u_quiet.u_link.u_report.bank_address;

  always_ff @(posedge clk) begin
    if (write && address == watch) begin
      design_last_q <= enable;
    end
  end

  // Reader
  logic       sending;
  logic       at_header;
  logic       issued_all;
  logic [8:0] tone_count;
  logic [1:0] chain_count;
  logic       end_seen;
  logic       quiet;
  logic [6:0] age;

  assign sending = (u_quiet.u_link.u_report.u_reader.state == 2'd2);
  assign at_header = u_quiet.u_link.u_report.u_reader.at_header;
  assign issued_all = u_quiet.u_link.u_report.u_reader.issued_all;
  assign tone_count = u_quiet.u_link.u_report.u_reader.tone_count;
  assign chain_count = u_quiet.u_link.u_report.u_reader.chain_count;
  assign end_seen = u_quiet.u_link.u_report.u_reader.end_seen;
  assign quiet = u_quiet.quiet;
  assign age = u_quiet.age;

  // The reader starts at least two cycles after the end word is written, which is 66 or more
  // cycles after the last slot began, and reads chain 3 only after a header and three chains.
  logic [8:0] holds;

  always_comb begin
    holds[0] = !(enable && !write && address == watch) || design_last_q;
    holds[1] = design_last_q == bank_last3;
    holds[2] = !(rst_q_n && quiet && age != 7'd0) || idle == age;
    holds[3] = !(rst_q_n && end_seen) || (quiet && age >= 7'd67);
    holds[4] = !(rst_q_n && sending && u_quiet.u_link.snd_flushed) || end_seen;
    holds[5] = !(rst_q_n && sending && !at_header && u_quiet.u_link.snd_flushed) || age >= 7'd69;
    holds[6] = !(rst_q_n && sending && chain_count != 2'd0) || age >= 7'd70;
    holds[7] = !(rst_q_n && sending && !at_header && !issued_all)
               || (tone_count < u_quiet.u_link.snd_rows && {1'b0, chain_count} < u_quiet.u_link.snd_chains);
    holds[8] = !rst_q_n || !at_header || (tone_count == 9'd0 && chain_count == 2'd0);
  end

  // The lemmas of the other proofs hold in every state that the link reaches from reset. The
  // bounded run checks the assumption of the bank proof without them.
  if (LEMMAS || WINDOW != 0) begin : g_proved
    always_comb begin
      link_proved : assume (&u_quiet.holds);
      input_proved : assume (&input_holds);
      write_proved : assume (&write_holds);
    end
  end

  always_comb begin
    watch_constant : assume (constant);
  end

  bank_check #(
    .COUNT(9), .TARGETS(9'b1), .LEMMAS(LEMMAS), .WINDOW(WINDOW)
  ) u_check (
    .clk, .holds
  );

endmodule
