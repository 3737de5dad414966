// Compressed-beamforming smoother macro, one link of the report column
module cbf #(
  parameter int LANES = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bus_rst_n,

  input  logic        v_valid,
  output logic        v_ready,
  input  logic [47:0] v_data,
  input  logic [1:0]  v_type,
  input  logic        v_last,

  input  logic        rpt_n_valid,
  input  logic [95:0] rpt_n_data,
  output logic        rpt_n_ready,
  output logic        rpt_s_valid,
  output logic [95:0] rpt_s_data,
  input  logic        rpt_s_ready,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Registered resets at the west edge
  // Both resets are synchronous. Each is taken into one flop here and fans out from its output.
  logic rst_q_n;
  logic bus_rst_q_n;

  always_ff @(posedge clk) begin
    rst_q_n <= rst_n;
    bus_rst_q_n <= bus_rst_n;
  end

  // Scan chains are stitched after synthesis
  assign scan_out = 8'b0;

  // Slot stream
  logic        slot_valid;
  logic [1:0]  slot_chain;
  logic [7:0]  slot_tone;
  logic [1:0]  slot_beat;
  logic [47:0] slot_data;
  logic        slot_first;
  logic        slot_flush;
  logic        slot_end;

  // Sounding configuration
  logic [15:0] cfg_threshold;
  logic [2:0]  cfg_hold_limit;
  logic [2:0]  cfg_weight;
  logic [1:0]  cfg_link_id;

  // Sounding summary
  logic        snd_close;
  logic [7:0]  snd_token;
  logic [2:0]  snd_chains;
  logic [8:0]  snd_rows;
  logic [3:0]  snd_status;
  logic        snd_flushed;
  logic        rpt_idle;

  // Aligned stream
  logic        al_valid;
  logic [1:0]  al_chain;
  logic [7:0]  al_tone;
  logic [1:0]  al_beat;
  logic        al_first;
  logic        al_flush;
  logic        al_end;
  logic        al_held;
  logic        al_sat;
  logic [63:0] al_cur;
  logic [79:0] al_side;

  // Smoothed stream
  logic        sm_valid;
  logic [1:0]  sm_chain;
  logic [7:0]  sm_tone;
  logic [1:0]  sm_beat;
  logic [63:0] sm_data;
  logic        sm_held;
  logic        sm_sat;
  logic        sm_end;

  // Angle words
  logic        ang_valid;
  logic [1:0]  ang_chain;
  logic [7:0]  ang_tone;
  logic [79:0] ang_word;
  logic        ang_held;
  logic        ang_sat;
  logic        ang_end;

  cbf_input #(
    .LANES(LANES)
  ) u_input (
    .clk           (clk),
    .rst_q_n       (rst_q_n),
    .scan_en       (scan_en),
    .v_valid       (v_valid),
    .v_ready       (v_ready),
    .v_data        (v_data),
    .v_type        (v_type),
    .v_last        (v_last),
    .slot_valid    (slot_valid),
    .slot_chain    (slot_chain),
    .slot_tone     (slot_tone),
    .slot_beat     (slot_beat),
    .slot_data     (slot_data),
    .slot_first    (slot_first),
    .slot_flush    (slot_flush),
    .slot_end      (slot_end),
    .cfg_threshold (cfg_threshold),
    .cfg_hold_limit(cfg_hold_limit),
    .cfg_weight    (cfg_weight),
    .cfg_link_id   (cfg_link_id),
    .snd_close     (snd_close),
    .snd_token     (snd_token),
    .snd_chains    (snd_chains),
    .snd_rows      (snd_rows),
    .snd_status    (snd_status),
    .snd_flushed   (snd_flushed),
    .rpt_idle      (rpt_idle)
  );

  cbf_align u_align (
    .clk           (clk),
    .rst_q_n       (rst_q_n),
    .scan_en       (scan_en),
    .cfg_threshold (cfg_threshold),
    .cfg_hold_limit(cfg_hold_limit),
    .cfg_weight    (cfg_weight),
    .slot_valid    (slot_valid),
    .slot_chain    (slot_chain),
    .slot_tone     (slot_tone),
    .slot_beat     (slot_beat),
    .slot_data     (slot_data),
    .slot_first    (slot_first),
    .slot_flush    (slot_flush),
    .slot_end      (slot_end),
    .al_valid      (al_valid),
    .al_chain      (al_chain),
    .al_tone       (al_tone),
    .al_beat       (al_beat),
    .al_first      (al_first),
    .al_flush      (al_flush),
    .al_end        (al_end),
    .al_held       (al_held),
    .al_sat        (al_sat),
    .al_cur        (al_cur),
    .al_side       (al_side)
  );

  cbf_smooth #(
    .LANES(LANES)
  ) u_smooth (
    .clk       (clk),
    .rst_q_n   (rst_q_n),
    .scan_en   (scan_en),
    .cfg_weight(cfg_weight),
    .al_valid  (al_valid),
    .al_chain  (al_chain),
    .al_tone   (al_tone),
    .al_beat   (al_beat),
    .al_first  (al_first),
    .al_flush  (al_flush),
    .al_end    (al_end),
    .al_held   (al_held),
    .al_sat    (al_sat),
    .al_cur    (al_cur),
    .al_side   (al_side),
    .sm_valid  (sm_valid),
    .sm_chain  (sm_chain),
    .sm_tone   (sm_tone),
    .sm_beat   (sm_beat),
    .sm_data   (sm_data),
    .sm_held   (sm_held),
    .sm_sat    (sm_sat),
    .sm_end    (sm_end)
  );

  cbf_givens #(
    .LANES(LANES)
  ) u_givens (
    .clk      (clk),
    .rst_q_n  (rst_q_n),
    .scan_en  (scan_en),
    .sm_valid (sm_valid),
    .sm_chain (sm_chain),
    .sm_tone  (sm_tone),
    .sm_beat  (sm_beat),
    .sm_data  (sm_data),
    .sm_held  (sm_held),
    .sm_sat   (sm_sat),
    .sm_end   (sm_end),
    .ang_valid(ang_valid),
    .ang_chain(ang_chain),
    .ang_tone (ang_tone),
    .ang_word (ang_word),
    .ang_held (ang_held),
    .ang_sat  (ang_sat),
    .ang_end  (ang_end)
  );

  cbf_report u_report (
    .clk        (clk),
    .rst_q_n    (rst_q_n),
    .bus_rst_q_n(bus_rst_q_n),
    .scan_en    (scan_en),
    .cfg_link_id(cfg_link_id),
    .ang_valid  (ang_valid),
    .ang_chain  (ang_chain),
    .ang_tone   (ang_tone),
    .ang_word   (ang_word),
    .ang_held   (ang_held),
    .ang_sat    (ang_sat),
    .ang_end    (ang_end),
    .snd_close  (snd_close),
    .snd_token  (snd_token),
    .snd_chains (snd_chains),
    .snd_rows   (snd_rows),
    .snd_status (snd_status),
    .snd_flushed(snd_flushed),
    .rpt_idle   (rpt_idle),
    .rpt_n_valid(rpt_n_valid),
    .rpt_n_data (rpt_n_data),
    .rpt_n_ready(rpt_n_ready),
    .rpt_s_valid(rpt_s_valid),
    .rpt_s_data (rpt_s_data),
    .rpt_s_ready(rpt_s_ready)
  );

endmodule
