// Two smoothers whose first and flush tags, side sum and current column may differ on a beat
// without al_valid
module smooth_pair (
  input  logic        clk,
  input  logic        rst_q_n,
  input  logic [2:0]  cfg_weight,
  input  logic        al_valid,
  input  logic [1:0]  al_chain,
  input  logic [7:0]  al_tone,
  input  logic [1:0]  al_beat,
  input  logic        al_end,
  input  logic        al_held,
  input  logic        al_sat,
  input  logic [63:0] cur_gold,
  input  logic [63:0] cur_mutant,
  input  logic [1:0]  al_first,
  input  logic [1:0]  al_flush,
  input  logic [79:0] side_gold,
  input  logic [79:0] side_mutant
);

  logic [80:0]  smoothed [2];
  logic [219:0] masked [2];

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic        sm_valid, sm_held, sm_sat, sm_end;
    logic [1:0]  sm_chain, sm_beat;
    logic [7:0]  sm_tone;
    logic [63:0] sm_data;

    if (copy == 0) begin : g_gold
      cbf_smooth_gold #(.LANES(1)) u_smooth (
        .clk, .rst_q_n, .scan_en(1'b0), .cfg_weight, .al_valid, .al_chain, .al_tone, .al_beat,
        .al_first(al_first[0]), .al_flush(al_flush[0]), .al_end, .al_held, .al_sat, .al_cur(cur_gold),
        .al_side(side_gold), .sm_valid, .sm_chain, .sm_tone, .sm_beat, .sm_data, .sm_held,
        .sm_sat, .sm_end, .kept_masked(masked[0])
      );
    end else begin : g_mutant
      cbf_smooth_mutant #(.LANES(1)) u_smooth (
        .clk, .rst_q_n, .scan_en(1'b0), .cfg_weight, .al_valid, .al_chain, .al_tone, .al_beat,
        .al_first(al_first[1]), .al_flush(al_flush[1]), .al_end, .al_held, .al_sat, .al_cur(cur_mutant),
        .al_side(side_mutant), .sm_valid, .sm_chain, .sm_tone, .sm_beat, .sm_data, .sm_held,
        .sm_sat, .sm_end, .kept_masked(masked[1])
      );
    end

    assign smoothed[copy] = {sm_valid, sm_chain, sm_tone, sm_beat, sm_data, sm_held, sm_sat, sm_end};
  end

  always_comb begin
    valid_inputs : assume (!al_valid || (al_first[0] == al_first[1] && al_flush[0] == al_flush[1]
                                         && side_gold == side_mutant && cur_gold == cur_mutant));
    same_smoothed : assert (smoothed[0] == smoothed[1]);
    same_masked : assert (masked[0] == masked[1]);
  end

endmodule
