// Aligner and one mutant of it on the same inputs, with the H register files cut at their pins
module align_pair (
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
  logic [81:0]  valid_same [2];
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
        .kept_valid, .kept_first, .kept_flush, .kept_unit, .kept_side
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
        .kept_valid, .kept_first, .kept_flush, .kept_unit, .kept_side
      );
    end

    // An address or data word counts only with its enable
    assign pins[copy] = {h0_read, h1_read, (h0_read | h1_read) ? read_address : 6'd0,
                         h0_write, h1_write, (h0_write | h1_write) ? write_address : 6'd0,
                         (h0_write | h1_write) ? write_data : 64'd0};
    assign always_same[copy] = {al_valid, al_chain, al_tone, al_beat, al_end, al_held, al_sat, al_cur};
    assign valid_same[copy] = {al_first, al_flush, al_side};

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

endmodule
