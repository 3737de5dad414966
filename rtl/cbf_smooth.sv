// Three-tap smoother with column renormalization.
// Every aligner beat gives s = side + a * r(t) for two elements, rounded to 2^-14 and clamped.
// The energy of each column goes to the reciprocal square root while the scaled values
// wait in a delay line, and each value is then multiplied by its column's reciprocal, so the
// smoothed tone leaves as four beats in consecutive cycles. At LANES = 1 a slot is buffered and
// the energy and the products work on one element a cycle.
module cbf_smooth #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_q_n,
  input  logic        scan_en,
  input  logic [2:0]  cfg_weight,
  input  logic        al_valid,
  input  logic [1:0]  al_chain,
  input  logic [7:0]  al_tone,
  input  logic [1:0]  al_beat,
  input  logic        al_first,
  input  logic        al_flush,
  input  logic        al_end,
  input  logic        al_held,
  input  logic        al_sat,
  input  logic [63:0] al_cur,
  input  logic [79:0] al_side,
  output logic        sm_valid,
  output logic [1:0]  sm_chain,
  output logic [7:0]  sm_tone,
  output logic [1:0]  sm_beat,
  output logic [63:0] sm_data,
  output logic        sm_held,
  output logic        sm_sat,
  output logic        sm_end
);

  localparam int PARTS = 2 * LANES;
  localparam int STEPS = 4 / LANES;
  localparam int DELAY = 4 + STEPS;

  typedef struct packed {
    logic [1:0] chain;
    logic [7:0] tone;
    logic [1:0] beat;
    logic       last;
    logic       held;
    logic       saturated;
  } tone_info_t;

  // Flags of each chain's previous tone
  logic [3:0] chain_held_q;
  logic [3:0] chain_saturated_q;
  logic       slot_held_q;
  logic       slot_saturated_q;
  logic       previous_held;
  logic       previous_saturated;

  assign previous_held = (al_beat == 2'd0) ? chain_held_q[al_chain] : slot_held_q;
  assign previous_saturated = (al_beat == 2'd0) ? chain_saturated_q[al_chain] : slot_saturated_q;

  always_ff @(posedge clk) begin
    slot_held_q <= previous_held;
    slot_saturated_q <= previous_saturated;
    if (al_valid && !al_flush) begin
      if (al_beat == 2'd0) begin
        chain_held_q[al_chain] <= al_held;
        chain_saturated_q[al_chain] <= al_sat;
      end else begin
        chain_held_q[al_chain] <= chain_held_q[al_chain] | al_held;
        chain_saturated_q[al_chain] <= chain_saturated_q[al_chain] | al_sat;
      end
    end
  end

  // Slot timing that the pipeline relies on: four beats in consecutive cycles, and at
  // LANES = 1 at least 8 cycles from one slot to the next
  logic       previous_valid_q;
  logic [1:0] previous_beat_q;
  logic [3:0] slot_age_q;

  always_ff @(posedge clk) begin
    previous_valid_q <= al_valid & rst_q_n;
    previous_beat_q <= al_beat;
    if (!rst_q_n) begin
      slot_age_q <= 4'd15;
    end else if (al_valid && al_beat == 2'd0) begin
      slot_age_q <= 4'd1;
    end else if (slot_age_q != 4'd15) begin
      slot_age_q <= slot_age_q + 4'd1;
    end
    if (rst_q_n && previous_valid_q && previous_beat_q != 2'd3) begin
      assert (al_valid && al_beat == previous_beat_q + 2'd1);
    end
    if (rst_q_n && al_valid && al_beat == 2'd0) begin
      assert (slot_age_q >= 4'(4 * (3 - LANES)));
    end
  end

  // Smoothed sum, rounding and clamp
  logic signed [16:0] scaled [4];
  logic [3:0]         clamped;

  for (genvar part = 0; part < 4; part++) begin : g_front
    logic signed [19:0] side;
    logic signed [15:0] current;
    logic signed [19:0] weighted;
    logic signed [20:0] total;
    logic signed [17:0] rounded;
    logic               above;
    logic               below;

    assign side = al_side[20 * part +: 20];
    assign current = al_cur[16 * part +: 16];
    assign weighted = al_flush ? 20'sd0 : $signed({1'b0, cfg_weight}) * current;
    assign total = 21'(side) + 21'(weighted) + 21'sd4;
    assign rounded = total[20:3];
    assign above = (rounded > 18'sd65535);
    assign below = (rounded < -18'sd65535);
    assign clamped[part] = above | below;

    always_comb begin
      if (above) begin
        scaled[part] = 17'sd65535;
      end else if (below) begin
        scaled[part] = -17'sd65535;
      end else begin
        scaled[part] = rounded[16:0];
      end
    end
  end

  logic               front_valid_q;
  tone_info_t         front_info_q;
  logic signed [16:0] front_scaled_q [4];
  logic               front_clamped_q;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      front_valid_q <= 1'b0;
    end else begin
      front_valid_q <= al_valid & ~al_first;
    end
  end

  always_ff @(posedge clk) begin
    front_info_q.chain <= al_chain;
    front_info_q.tone <= al_tone - 8'd1;
    front_info_q.beat <= al_beat;
    front_info_q.last <= al_end;
    front_info_q.held <= previous_held;
    front_info_q.saturated <= previous_saturated;
    front_scaled_q <= scaled;
    front_clamped_q <= |clamped;
  end

  // Lane stream of PARTS components a cycle, tagged with the index of its first element
  logic                         lane_valid_q;
  tone_info_t                   lane_info_q;
  logic [2:0]                   lane_position_q;
  logic [PARTS-1:0][16:0]       lane_scaled_q;
  logic                         lane_clamped_q;

  if (LANES == 2) begin : g_lanes_beat
    assign lane_valid_q = front_valid_q;
    assign lane_info_q = front_info_q;
    assign lane_position_q = {front_info_q.beat, 1'b0};
    assign lane_clamped_q = front_clamped_q;
    for (genvar part = 0; part < 4; part++) begin : g_part
      assign lane_scaled_q[part] = front_scaled_q[part];
    end
  end else begin : g_lanes_element
    // Slot buffer, one entry per beat
    logic signed [16:0] entry_scaled [4][4];
    tone_info_t         entry_info [4];
    logic               entry_clamped [4];

    for (genvar entry = 0; entry < 4; entry++) begin : g_entry
      logic               entry_clock;
      logic signed [16:0] scaled_q [4];
      tone_info_t         info_q;
      logic               clamped_q;

      cbf_clock_gate u_gate (
        .clk         (clk),
        .enable      (front_valid_q && front_info_q.beat == 2'(entry)),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        scaled_q <= front_scaled_q;
        info_q <= front_info_q;
        clamped_q <= front_clamped_q;
      end

      assign entry_scaled[entry] = scaled_q;
      assign entry_info[entry] = info_q;
      assign entry_clamped[entry] = clamped_q;
    end

    // Element sequencer, started by beat 0 of a slot
    logic       element_active_q;
    logic [2:0] element_q;

    always_ff @(posedge clk) begin
      if (!rst_q_n) begin
        element_active_q <= 1'b0;
      end else if (front_valid_q && front_info_q.beat == 2'd0) begin
        element_active_q <= 1'b1;
      end else if (element_q == 3'd7) begin
        element_active_q <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (front_valid_q && front_info_q.beat == 2'd0) begin
        element_q <= 3'd0;
      end else begin
        element_q <= element_q + 3'd1;
      end
    end

    logic               element_valid_q;
    tone_info_t         element_info_q;
    logic [2:0]         element_position_q;
    logic [1:0][16:0]   element_scaled_q;
    logic               element_clamped_q;

    always_ff @(posedge clk) begin
      if (!rst_q_n) begin
        element_valid_q <= 1'b0;
      end else begin
        element_valid_q <= element_active_q;
      end
    end

    always_ff @(posedge clk) begin
      element_info_q <= entry_info[element_q[2:1]];
      element_position_q <= element_q;
      element_scaled_q[0] <= entry_scaled[element_q[2:1]][2 * element_q[0]];
      element_scaled_q[1] <= entry_scaled[element_q[2:1]][2 * element_q[0] + 1];
      element_clamped_q <= entry_clamped[element_q[2:1]];
    end

    assign lane_valid_q = element_valid_q;
    assign lane_info_q = element_info_q;
    assign lane_position_q = element_position_q;
    assign lane_scaled_q = element_scaled_q;
    assign lane_clamped_q = element_clamped_q;
  end

  // Squares of the lane step
  logic                         energy_valid_q;
  logic [2:0]                   energy_position_q;
  logic [PARTS-1:0][31:0]       square_q;
  logic                         energy_clamped_q;

  for (genvar part = 0; part < PARTS; part++) begin : g_square
    logic [31:0] square;

    cbf_smooth_square u_square (
      .value  (lane_scaled_q[part]),
      .square (square)
    );

    always_ff @(posedge clk) begin
      square_q[part] <= square;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      energy_valid_q <= 1'b0;
    end else begin
      energy_valid_q <= lane_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    energy_position_q <= lane_position_q;
    energy_clamped_q <= lane_clamped_q;
  end

  // Column energy, passed on as x = N / 16 rounded half up
  logic        energy_first;
  logic        energy_last;
  logic [34:0] column_partial_q;
  logic        column_clamped_q;
  logic [34:0] column_energy;
  logic        column_clamped;

  assign energy_first = (energy_position_q[1:0] == 2'd0);
  assign energy_last = (energy_position_q[1:0] == 2'(4 - LANES));

  always_comb begin
    column_energy = energy_first ? 35'd8 : column_partial_q;
    for (int part = 0; part < PARTS; part++) begin
      column_energy = column_energy + 35'(square_q[part]);
    end
  end

  assign column_clamped = (energy_first ? 1'b0 : column_clamped_q) | energy_clamped_q;

  always_ff @(posedge clk) begin
    column_partial_q <= column_energy;
    column_clamped_q <= column_clamped;
  end

  logic        argument_clock;
  logic [31:0] argument_q;
  logic        argument_saturated_q;

  cbf_clock_gate u_argument_gate (
    .clk         (clk),
    .enable      (energy_valid_q & energy_last),
    .test_enable (scan_en),
    .gated_clk   (argument_clock)
  );

  always_ff @(posedge argument_clock) begin
    argument_q <= {1'b0, column_energy[34:4]};
    argument_saturated_q <= column_clamped;
  end

  // The exponent is also found from x here, so that the shift by e - 2 can happen a cycle
  // before the reciprocal appears. It follows the definition of the reciprocal's e exactly
  // (leading zero bit pairs, 15 for x < 4).
  logic [3:0]      leading_pairs;
  logic [1:0][3:0] exponent_q;

  always_comb begin
    leading_pairs = 4'd15;
    for (int pair = 0; pair < 16; pair++) begin
      if (argument_q[2 * pair +: 2] != 2'd0) begin
        leading_pairs = 4'(15 - pair);
      end
    end
  end

  always_ff @(posedge clk) begin
    exponent_q <= {exponent_q[0], leading_pairs};
  end

  // Reciprocal square root, with the column flag kept beside it
  logic [16:0] root_y;
  logic [2:0]  root_saturated_q;

  cbf_rsqrt u_rsqrt (
    .clk (clk),
    .x   (argument_q),
    .y   (root_y),
    .e   ()
  );

  always_ff @(posedge clk) begin
    root_saturated_q <= {root_saturated_q[1:0], argument_saturated_q};
  end

  // Delay line of the scaled values, shifted by e - 2 on entry to its last stage
  logic [DELAY-1:0]            delay_valid_q;
  tone_info_t                  delay_info_q [DELAY];
  logic [2:0]                  delay_position_q [DELAY];
  logic [PARTS-1:0][16:0]      delay_scaled_q [DELAY];
  logic [PARTS-1:0][16:0]      shifted;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      delay_valid_q <= '0;
    end else begin
      delay_valid_q <= {delay_valid_q[DELAY-2:0], lane_valid_q};
    end
  end

  // The shift cannot overflow 19 bits because v^2 < 16 * (x + 1) and (x + 1) * 4^e <= 2^32
  for (genvar part = 0; part < PARTS; part++) begin : g_shift
    logic [18:0] widened;

    assign widened = 19'($signed(delay_scaled_q[DELAY-2][part])) << exponent_q[1];
    assign shifted[part] = widened[18:2];

    always_ff @(posedge clk) begin
      if (rst_q_n && delay_valid_q[DELAY-2]) begin
        assert ($signed(widened) >>> exponent_q[1] == 19'($signed(delay_scaled_q[DELAY-2][part])));
      end
    end
  end

  always_ff @(posedge clk) begin
    delay_info_q[0] <= lane_info_q;
    delay_position_q[0] <= lane_position_q;
    delay_scaled_q[0] <= lane_scaled_q;
    for (int stage = 1; stage < DELAY; stage++) begin
      delay_info_q[stage] <= delay_info_q[stage - 1];
      delay_position_q[stage] <= delay_position_q[stage - 1];
    end
    for (int stage = 1; stage < DELAY - 1; stage++) begin
      delay_scaled_q[stage] <= delay_scaled_q[stage - 1];
    end
    delay_scaled_q[DELAY-1] <= shifted;
  end

  // Clamp the mantissa and reduce the partial products to carry-save form
  logic                   scale_valid;
  tone_info_t             scale_info;
  logic [2:0]             scale_position;
  logic [15:0]            factor;
  logic                   running_saturated;
  logic                   scale_valid_q;
  tone_info_t             scale_info_q;
  logic [2:0]             scale_position_q;
  logic [PARTS-1:0][18:0] scale_sum_q;
  logic [PARTS-1:0][18:0] scale_carry_q;
  logic                   scale_saturated_q;

  assign scale_valid = delay_valid_q[DELAY-1];
  assign scale_info = delay_info_q[DELAY-1];
  assign scale_position = delay_position_q[DELAY-1];
  assign factor = root_y[16] ? 16'hFFFF : root_y[15:0];
  assign running_saturated = root_saturated_q[2] | ((scale_position == 3'd0) ? scale_info.saturated : scale_saturated_q);

  for (genvar part = 0; part < PARTS; part++) begin : g_product
    logic [18:0] sum;
    logic [18:0] carry;

    cbf_smooth_product u_product (
      .value  (delay_scaled_q[DELAY-1][part]),
      .factor (factor),
      .sum    (sum),
      .carry  (carry)
    );

    always_ff @(posedge clk) begin
      scale_sum_q[part] <= sum;
      scale_carry_q[part] <= carry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      scale_valid_q <= 1'b0;
    end else begin
      scale_valid_q <= scale_valid;
    end
  end

  always_ff @(posedge clk) begin
    scale_info_q <= scale_info;
    scale_position_q <= scale_position;
    scale_saturated_q <= running_saturated;
  end

  // Final sum, its top 16 bits are the rounded result
  logic [PARTS-1:0][15:0] product;

  for (genvar part = 0; part < PARTS; part++) begin : g_result
    logic [18:0] total;

    assign total = scale_sum_q[part] + scale_carry_q[part];
    assign product[part] = total[18:3];
  end

  // Output beats
  if (LANES == 2) begin : g_output_beat
    always_ff @(posedge clk) begin
      if (!rst_q_n) begin
        sm_valid <= 1'b0;
      end else begin
        sm_valid <= scale_valid_q;
      end
    end

    always_ff @(posedge clk) begin
      sm_chain <= scale_info_q.chain;
      sm_tone <= scale_info_q.tone;
      sm_beat <= scale_info_q.beat;
      sm_data <= product;
      sm_held <= scale_info_q.held;
      sm_sat <= scale_saturated_q;
      sm_end <= scale_info_q.last;
    end
  end else begin : g_output_element
    // Element results, one gated entry each
    logic [31:0] result [8];

    for (genvar element = 0; element < 8; element++) begin : g_result
      logic        result_clock;
      logic [31:0] result_q;

      cbf_clock_gate u_gate (
        .clk         (clk),
        .enable      (scale_valid_q && scale_position_q == 3'(element)),
        .test_enable (scan_en),
        .gated_clk   (result_clock)
      );

      always_ff @(posedge result_clock) begin
        result_q <= product;
      end

      assign result[element] = result_q;
    end

    // Element 5 starts the four beats, so element 7 is in place for the last one
    logic       emit_start;
    logic       emit_active_q;
    logic [1:0] emit_beat_q;
    tone_info_t emit_info_q;
    logic       emit_saturated_q;
    logic [1:0] emit_beat;

    assign emit_start = scale_valid_q && scale_position_q == 3'd5;
    assign emit_beat = emit_start ? 2'd0 : emit_beat_q;

    always_ff @(posedge clk) begin
      if (!rst_q_n) begin
        emit_active_q <= 1'b0;
      end else if (emit_start) begin
        emit_active_q <= 1'b1;
      end else if (emit_beat_q == 2'd3) begin
        emit_active_q <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      emit_beat_q <= emit_beat + 2'd1;
      if (emit_start) begin
        emit_info_q <= scale_info_q;
        emit_saturated_q <= scale_saturated_q;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_q_n) begin
        sm_valid <= 1'b0;
      end else begin
        sm_valid <= emit_start | emit_active_q;
      end
    end

    always_ff @(posedge clk) begin
      sm_chain <= emit_start ? scale_info_q.chain : emit_info_q.chain;
      sm_tone <= emit_start ? scale_info_q.tone : emit_info_q.tone;
      sm_beat <= emit_beat;
      sm_data <= {result[2 * emit_beat + 1], result[2 * emit_beat]};
      sm_held <= emit_start ? scale_info_q.held : emit_info_q.held;
      sm_sat <= emit_start ? scale_saturated_q : emit_saturated_q;
      sm_end <= emit_start ? scale_info_q.last : emit_info_q.last;
    end
  end

endmodule
