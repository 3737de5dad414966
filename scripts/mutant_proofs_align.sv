// Aligner and one mutant of it on the same inputs, with the H register files cut at their pins
// With PHASOR set, al_cur is compared only together with al_valid, the mutant reads the design's
// held references, and a repeated beat is taken to form the phasor of the beat before it, which
// REPEAT_CHECK checks instead. REPEAT_PROVED keeps it an assumption for the rest of the pair once
// repeat_spacing and repeat_window have proved it.
module align_pair #(
  parameter bit PHASOR = 1'b0,
  parameter bit REPEAT_CHECK = 1'b0,
  parameter bit REPEAT_PROVED = 1'b0
) (
  input  logic        clk,
  input  logic        rst_q_n,
  input  logic [15:0] cfg_threshold,
  input  logic [2:0]  cfg_hold_limit,
  input  logic [2:0]  cfg_weight,
  input  logic        slot_valid,
  input  logic [1:0]  slot_chain,
  input  logic [7:0]  slot_tone,
  input  logic [1:0]  slot_beat,
  input  logic [47:0] slot_data,
  input  logic        slot_first,
  input  logic        slot_flush,
  input  logic        slot_end,
  input  logic [63:0] h0_read_data,
  input  logic [63:0] h1_read_data
);

  logic [79:0]  pins [2];
  logic [83:0]  always_same [2];
  logic [145:0] valid_same [2];
  logic [13:0]  valid_bits [2];
  logic [31:0]  masked_tags [2];
  logic [131:0] masked_side [2];

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic        al_valid, al_first, al_flush, al_end, al_held, al_sat;
    logic [1:0]  al_chain, al_beat;
    logic [7:0]  al_tone;
    logic [63:0] al_cur;
    logic [79:0] al_side;
    logic        h0_read, h1_read, h0_write, h1_write;
    logic [5:0]  read_address, write_address;
    logic [63:0] write_data;
    logic [13:0] kept_valid, kept_first, kept_flush;
    logic [3:0]  kept_unit;
    logic [131:0] kept_side;
    logic [1023:0] held_in, held_out;
    logic [33:0] phasor_next;
    logic [3:0]  phasor_beats;
    logic [33:0] phasor;
    logic [367:0] half;

    if (copy == 0) begin : g_gold
      cbf_align_gold u_align (
        .clk, .rst_q_n, .scan_en(1'b0), .cfg_threshold, .cfg_hold_limit, .cfg_weight,
        .slot_valid, .slot_chain, .slot_tone, .slot_beat, .slot_data, .slot_first, .slot_flush,
        .slot_end, .al_valid, .al_chain, .al_tone, .al_beat, .al_first, .al_flush, .al_end,
        .al_held, .al_sat, .al_cur, .al_side,
        .al_h0_read_enable(h0_read), .al_h1_read_enable(h1_read), .al_read_address(read_address),
        .al_h0_write_enable(h0_write), .al_h1_write_enable(h1_write),
        .al_write_address(write_address), .al_write_data(write_data),
        .al_h0_read_data(h0_read_data), .al_h1_read_data(h1_read_data),
        .kept_valid, .kept_first, .kept_flush, .kept_unit, .kept_side,
        .kept_held_in(held_in), .kept_held_out(held_out), .kept_phasor_next(phasor_next),
        .kept_phasor_beats(phasor_beats), .kept_phasor(phasor), .kept_half(half)
      );
    end else begin : g_mutant
      cbf_align_mutant u_align (
        .clk, .rst_q_n, .scan_en(1'b0), .cfg_threshold, .cfg_hold_limit, .cfg_weight,
        .slot_valid, .slot_chain, .slot_tone, .slot_beat, .slot_data, .slot_first, .slot_flush,
        .slot_end, .al_valid, .al_chain, .al_tone, .al_beat, .al_first, .al_flush, .al_end,
        .al_held, .al_sat, .al_cur, .al_side,
        .al_h0_read_enable(h0_read), .al_h1_read_enable(h1_read), .al_read_address(read_address),
        .al_h0_write_enable(h0_write), .al_h1_write_enable(h1_write),
        .al_write_address(write_address), .al_write_data(write_data),
        .al_h0_read_data(h0_read_data), .al_h1_read_data(h1_read_data),
        .kept_valid, .kept_first, .kept_flush, .kept_unit, .kept_side,
        .kept_held_in(held_in), .kept_held_out(held_out), .kept_phasor_next(phasor_next),
        .kept_phasor_beats(phasor_beats), .kept_phasor(phasor), .kept_half(half)
      );
    end

    // The held references load only with an H write, which same_pins compares.
    assign held_in = (PHASOR && copy == 1) ? g_copy[0].held_out : held_out;

    // An address or data word counts only with its enable
    assign pins[copy] = {h0_read, h1_read, (h0_read | h1_read) ? read_address : 6'd0,
                         h0_write, h1_write, (h0_write | h1_write) ? write_address : 6'd0,
                         (h0_write | h1_write) ? write_data : 64'd0};
    assign always_same[copy] = {al_valid, al_chain, al_tone, al_beat, al_end, al_held, al_sat,
                                PHASOR ? 64'd0 : al_cur};
    assign valid_same[copy] = {al_first, al_flush, al_side, PHASOR ? al_cur : 64'd0};

    // Stage flags and side sums, each masked with the valid bit of its stage
    assign valid_bits[copy] = kept_valid;
    assign masked_tags[copy] = {kept_first & kept_valid, kept_flush & kept_valid,
                                kept_unit & kept_valid[9:6]};
    assign masked_side[copy] = kept_valid[12] ? kept_side : 132'd0;
  end

  always_comb begin
    same_pins : assert (pins[0] == pins[1]);
    same_outputs : assert (always_same[0] == always_same[1]);
    same_on_valid : assert (!g_copy[0].al_valid || valid_same[0] == valid_same[1]);
    same_valid : assert (valid_bits[0] == valid_bits[1]);
    same_masked_tags : assert (masked_tags[0] == masked_tags[1]);
    same_masked_side : assert (masked_side[0] == masked_side[1]);
  end

  // Repeated beat, an invalid odd beat at stage 10 right behind a valid odd beat
  // The check takes the second copy, which carries the edits of a control and is otherwise the
  // design, as the first copy is.
  localparam int Lemma = REPEAT_CHECK ? 1 : 0;

  logic        repeated;
  logic [33:0] phasor_next_q;

  assign repeated = (g_copy[Lemma].phasor_beats == 4'b0111);

  always_ff @(posedge clk) begin
    phasor_next_q <= g_copy[Lemma].phasor_next;
  end

  if (REPEAT_CHECK && !REPEAT_PROVED) begin : g_repeat_check
    always_comb begin
      repeat_same : assert (!repeated || g_copy[Lemma].phasor_next == phasor_next_q);
    end
  end else if (PHASOR) begin : g_repeat_assumed
    always_comb begin
      repeat_same : assume (!repeated || g_copy[Lemma].phasor_next == phasor_next_q);
    end
  end

  // Phasor and rotation products, compared where a valid beat uses them
  if (PHASOR) begin : g_phasor_kept
    logic loaded;

    assign loaded = (g_copy[0].phasor_beats[1:0] == 2'b11);

    always_comb begin
      same_phasor_used : assert (!valid_bits[0][11] || g_copy[0].phasor == g_copy[1].phasor);
      same_phasor_loaded : assert (!loaded || g_copy[0].phasor == g_copy[1].phasor);
      phasor_as_loaded : assert (!loaded || g_copy[0].phasor == phasor_next_q);
      same_half : assert (!valid_bits[0][12] || g_copy[0].half == g_copy[1].half);
    end
  end

endmodule

// Slot issue of the input stage, with the choice of slot, its tags and its data left free
module slot_source #(
  parameter bit       START_VALID = 1'b0,
  parameter bit [1:0] START_BEAT = 2'd0
) (
  input  logic        clk,
  input  logic        rst_q_n,
  input  logic        offer,
  input  logic [1:0]  offer_chain,
  input  logic [7:0]  offer_tone,
  input  logic        offer_first,
  input  logic        offer_flush,
  input  logic        offer_end,
  input  logic [47:0] offer_data,
  output logic        slot_valid = START_VALID,
  output logic [1:0]  slot_chain,
  output logic [7:0]  slot_tone,
  output logic [1:0]  slot_beat = START_BEAT,
  output logic [47:0] slot_data,
  output logic        slot_first,
  output logic        slot_flush,
  output logic        slot_end
);

  logic       slot_busy;
  logic       start;
  logic       load;
  logic [3:0] chain_wait [4];

  assign slot_busy = slot_valid && (slot_beat != 2'd3);
  assign start = !slot_busy && offer && (chain_wait[offer_chain] == 4'd0);
  assign load = start || slot_busy;

  for (genvar chain = 0; chain < 4; chain++) begin : g_chain
    always_ff @(posedge clk) begin
      if (!rst_q_n) begin
        chain_wait[chain] <= 4'd0;
      end else if (start && offer_chain == chain) begin
        chain_wait[chain] <= 4'd15;
      end else if (chain_wait[chain] != 4'd0) begin
        chain_wait[chain] <= chain_wait[chain] - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      slot_valid <= 1'b0;
      slot_beat <= 2'd0;
      slot_chain <= 2'd0;
      slot_tone <= 8'd0;
      slot_first <= 1'b0;
      slot_flush <= 1'b0;
      slot_end <= 1'b0;
    end else begin
      slot_valid <= load;
      if (load) begin
        slot_beat <= slot_busy ? slot_beat + 2'd1 : 2'd0;
      end
      if (start) begin
        slot_chain <= offer_chain;
        slot_tone <= offer_tone;
        slot_first <= offer_first;
        slot_flush <= offer_flush;
        slot_end <= offer_end;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      slot_data <= offer_data;
    end
  end

endmodule

// Aligner pair for the phasor mutant, fed by the input stage's slot issue
module phasor_pair #(
  parameter bit REPEAT_CHECK = 1'b0,
  parameter bit REPEAT_PROVED = 1'b0
) (
  input  logic        clk,
  input  logic        rst_q_n,
  input  logic [15:0] cfg_threshold,
  input  logic [2:0]  cfg_hold_limit,
  input  logic [2:0]  cfg_weight,
  input  logic        offer,
  input  logic [1:0]  offer_chain,
  input  logic [7:0]  offer_tone,
  input  logic        offer_first,
  input  logic        offer_flush,
  input  logic        offer_end,
  input  logic [47:0] offer_data,
  input  logic [63:0] h0_read_data,
  input  logic [63:0] h1_read_data
);

  logic        slot_valid, slot_first, slot_flush, slot_end;
  logic [1:0]  slot_chain, slot_beat;
  logic [7:0]  slot_tone;
  logic [47:0] slot_data;

  slot_source u_source (
    .clk, .rst_q_n, .offer, .offer_chain, .offer_tone, .offer_first, .offer_flush, .offer_end,
    .offer_data, .slot_valid, .slot_chain, .slot_tone, .slot_beat, .slot_data, .slot_first,
    .slot_flush, .slot_end
  );

  align_pair #(.PHASOR(1'b1), .REPEAT_CHECK(REPEAT_CHECK), .REPEAT_PROVED(REPEAT_PROVED)) u_pair (
    .clk, .rst_q_n, .cfg_threshold, .cfg_hold_limit, .cfg_weight, .slot_valid, .slot_chain,
    .slot_tone, .slot_beat, .slot_data, .slot_first, .slot_flush, .slot_end, .h0_read_data,
    .h1_read_data
  );

endmodule

// Twelve cycles of one aligner from a free state whose slot holds a valid beat 3 and starts no
// slot in the first cycle, as a repeated beat at stage 10 needs. The held references are free
// registers written at will, except in the first cycle, where the repeated beat's group cannot be
// written (repeat_spacing) and the other groups are read only later.
module repeat_window (
  input  logic        clk,
  input  logic [15:0] cfg_threshold,
  input  logic [2:0]  cfg_hold_limit,
  input  logic [2:0]  cfg_weight,
  input  logic        offer,
  input  logic [1:0]  offer_chain,
  input  logic [7:0]  offer_tone,
  input  logic        offer_first,
  input  logic        offer_flush,
  input  logic        offer_end,
  input  logic [47:0] offer_data,
  input  logic [63:0] h0_read_data,
  input  logic [63:0] h1_read_data,
  input  logic [15:0] held_write,
  input  logic [63:0] held_write_data
);

  logic       window_start = 1'b1;
  logic [3:0] window_cycle = 4'd0;

  always_ff @(posedge clk) begin
    window_start <= 1'b0;
    if (window_cycle != 4'd15) begin
      window_cycle <= window_cycle + 4'd1;
    end
  end

  logic        slot_valid, slot_first, slot_flush, slot_end;
  logic [1:0]  slot_chain, slot_beat;
  logic [7:0]  slot_tone;
  logic [47:0] slot_data;

  slot_source #(.START_VALID(1'b1), .START_BEAT(2'd3)) u_source (
    .clk, .rst_q_n(1'b1), .offer(offer && !window_start), .offer_chain, .offer_tone, .offer_first,
    .offer_flush, .offer_end, .offer_data, .slot_valid, .slot_chain, .slot_tone, .slot_beat,
    .slot_data, .slot_first, .slot_flush, .slot_end
  );

  logic [1023:0] held;

  for (genvar group = 0; group < 16; group++) begin : g_held
    always_ff @(posedge clk) begin
      if (held_write[group] && !window_start) begin
        held[64 * group +: 64] <= held_write_data;
      end
    end
  end

  // The copy that carries the edits, as the second copy of phasor_pair does
  logic        al_valid, al_first, al_flush, al_end, al_held, al_sat;
  logic [1:0]  al_chain, al_beat;
  logic [7:0]  al_tone;
  logic [63:0] al_cur;
  logic [79:0] al_side;
  logic        h0_read, h1_read, h0_write, h1_write;
  logic [5:0]  read_address, write_address;
  logic [63:0] write_data;
  logic [13:0] kept_valid, kept_first, kept_flush;
  logic [3:0]  kept_unit;
  logic [131:0] kept_side;
  logic [1023:0] held_out;
  logic [33:0] phasor_next;
  logic [3:0]  phasor_beats;
  logic [33:0] phasor;
  logic [367:0] half;

  cbf_align_mutant u_align (
    .clk, .rst_q_n(1'b1), .scan_en(1'b0), .cfg_threshold, .cfg_hold_limit, .cfg_weight,
    .slot_valid, .slot_chain, .slot_tone, .slot_beat, .slot_data, .slot_first, .slot_flush,
    .slot_end, .al_valid, .al_chain, .al_tone, .al_beat, .al_first, .al_flush, .al_end,
    .al_held, .al_sat, .al_cur, .al_side,
    .al_h0_read_enable(h0_read), .al_h1_read_enable(h1_read), .al_read_address(read_address),
    .al_h0_write_enable(h0_write), .al_h1_write_enable(h1_write),
    .al_write_address(write_address), .al_write_data(write_data),
    .al_h0_read_data(h0_read_data), .al_h1_read_data(h1_read_data),
    .kept_valid, .kept_first, .kept_flush, .kept_unit, .kept_side,
    .kept_held_in(held), .kept_held_out(held_out), .kept_phasor_next(phasor_next),
    .kept_phasor_beats(phasor_beats), .kept_phasor(phasor), .kept_half(half)
  );

  // The beat of the first cycle reaches stage 11 in cycle 11
  logic        repeated;
  logic [33:0] phasor_next_q;

  assign repeated = (phasor_beats == 4'b0111);

  always_ff @(posedge clk) begin
    phasor_next_q <= phasor_next;
  end

  always_comb begin
    repeat_same : assert (window_cycle != 4'd11 || !repeated || phasor_next == phasor_next_q);
  end

endmodule

// No H write of the design's copy lands on the held reference that a valid beat 3 in the slot
// reads, so an invalid beat behind it reads the same word
module repeat_spacing (
  input  logic        clk,
  input  logic        rst_q_n,
  input  logic [15:0] cfg_threshold,
  input  logic [2:0]  cfg_hold_limit,
  input  logic [2:0]  cfg_weight,
  input  logic        offer,
  input  logic [1:0]  offer_chain,
  input  logic [7:0]  offer_tone,
  input  logic        offer_first,
  input  logic        offer_flush,
  input  logic        offer_end,
  input  logic [47:0] offer_data,
  input  logic [63:0] h0_read_data,
  input  logic [63:0] h1_read_data
);

  logic        slot_valid, slot_first, slot_flush, slot_end;
  logic [1:0]  slot_chain, slot_beat;
  logic [7:0]  slot_tone;
  logic [47:0] slot_data;

  slot_source u_source (
    .clk, .rst_q_n, .offer, .offer_chain, .offer_tone, .offer_first, .offer_flush, .offer_end,
    .offer_data, .slot_valid, .slot_chain, .slot_tone, .slot_beat, .slot_data, .slot_first,
    .slot_flush, .slot_end
  );

  logic        al_valid, al_first, al_flush, al_end, al_held, al_sat;
  logic [1:0]  al_chain, al_beat;
  logic [7:0]  al_tone;
  logic [63:0] al_cur;
  logic [79:0] al_side;
  logic        h0_read, h1_read, h0_write, h1_write;
  logic [5:0]  read_address, write_address;
  logic [63:0] write_data;
  logic [13:0] kept_valid, kept_first, kept_flush;
  logic [3:0]  kept_unit;
  logic [131:0] kept_side;
  logic [1023:0] held_out;
  logic [33:0] phasor_next;
  logic [3:0]  phasor_beats;
  logic [33:0] phasor;
  logic [367:0] half;

  cbf_align_gold u_align (
    .clk, .rst_q_n, .scan_en(1'b0), .cfg_threshold, .cfg_hold_limit, .cfg_weight,
    .slot_valid, .slot_chain, .slot_tone, .slot_beat, .slot_data, .slot_first, .slot_flush,
    .slot_end, .al_valid, .al_chain, .al_tone, .al_beat, .al_first, .al_flush, .al_end,
    .al_held, .al_sat, .al_cur, .al_side,
    .al_h0_read_enable(h0_read), .al_h1_read_enable(h1_read), .al_read_address(read_address),
    .al_h0_write_enable(h0_write), .al_h1_write_enable(h1_write),
    .al_write_address(write_address), .al_write_data(write_data),
    .al_h0_read_data(h0_read_data), .al_h1_read_data(h1_read_data),
    .kept_valid, .kept_first, .kept_flush, .kept_unit, .kept_side,
    .kept_held_in(held_out), .kept_held_out(held_out), .kept_phasor_next(phasor_next),
    .kept_phasor_beats(phasor_beats), .kept_phasor(phasor), .kept_half(half)
  );

  always_comb begin
    spacing : assert (!(slot_valid && slot_beat == 2'd3 && al_valid && al_chain == slot_chain && al_beat == 2'd3));
  end

endmodule
