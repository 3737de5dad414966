// Phase aligner. Each column is correlated with its chain's reference, the last accepted column
// kept in the held-reference register, the correlation is normalised to a unit phasor with the
// reciprocal square root, and the column is rotated by the phasor's conjugate and written to
// H[t mod 2] and, when accepted, to the held-reference register. The pipeline has a fixed depth:
// a beat whose reference is read in cycle 0 is written back in cycle 13, so a column's last write
// is 14 cycles after its first read. H itself is read late, only for the smoother's side sum.
module cbf_align (
  input  logic        clk,
  input  logic        rst_q_n,
  input  logic        scan_en,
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
  output logic        al_valid,
  output logic [1:0]  al_chain,
  output logic [7:0]  al_tone,
  output logic [1:0]  al_beat,
  output logic        al_first,
  output logic        al_flush,
  output logic        al_end,
  output logic        al_held,
  output logic        al_sat,
  output logic [63:0] al_cur,
  output logic [79:0] al_side
);

  localparam int LAST = 13;
  localparam int READ = LAST - 3;
  localparam int LOOP_LIMIT = 16;

  // Beat pipeline, index = stage
  logic        valid_q [1:LAST];
  logic [1:0]  chain_q [1:LAST];
  logic [7:0]  tone_q  [1:LAST];
  logic [1:0]  beat_q  [1:LAST];
  logic        first_q [1:LAST];
  logic        flush_q [1:LAST];
  logic        end_q   [1:LAST];
  logic        held_q  [6:LAST];
  logic [47:0] data_q  [1:11];

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      for (int stage = 1; stage <= LAST; stage++) begin
        valid_q[stage] <= 1'b0;
        first_q[stage] <= 1'b0;
        flush_q[stage] <= 1'b0;
        end_q[stage] <= 1'b0;
      end
    end else begin
      valid_q[1] <= slot_valid;
      first_q[1] <= slot_first;
      flush_q[1] <= slot_flush;
      end_q[1] <= slot_end;
      for (int stage = 2; stage <= LAST; stage++) begin
        valid_q[stage] <= valid_q[stage - 1];
        first_q[stage] <= first_q[stage - 1];
        flush_q[stage] <= flush_q[stage - 1];
        end_q[stage] <= end_q[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    chain_q[1] <= slot_chain;
    tone_q[1] <= slot_tone;
    beat_q[1] <= slot_beat;
    data_q[1] <= slot_data;
    for (int stage = 2; stage <= LAST; stage++) begin
      chain_q[stage] <= chain_q[stage - 1];
      tone_q[stage] <= tone_q[stage - 1];
      beat_q[stage] <= beat_q[stage - 1];
    end
    for (int stage = 2; stage <= 11; stage++) begin
      data_q[stage] <= data_q[stage - 1];
    end
  end

  // Reference read, cycle 0
  // The held-reference register is loaded with every accepted column, so while the hold count
  // is zero it equals r(t-1) in H. It is therefore the reference of every column, and the loop
  // does not pass through the register files.
  logic [2:0]  hold_count [8];
  logic [63:0] held_reference [16];
  logic [63:0] reference_q;

  always_ff @(posedge clk) begin
    reference_q <= held_reference[{slot_chain, slot_beat}];
  end

  // Stage 1: correlation products
  logic signed [27:0] product_q [8];

  for (genvar element = 0; element < 2; element++) begin : g_correlate
    logic signed [15:0] reference_re;
    logic signed [15:0] reference_im;
    logic signed [11:0] value_re;
    logic signed [11:0] value_im;

    assign reference_re = reference_q[32 * element +: 16];
    assign reference_im = reference_q[32 * element + 16 +: 16];
    assign value_re = data_q[1][24 * element +: 12];
    assign value_im = data_q[1][24 * element + 12 +: 12];

    always_ff @(posedge clk) begin
      product_q[4 * element] <= reference_re * value_re;
      product_q[4 * element + 1] <= reference_im * value_im;
      product_q[4 * element + 2] <= reference_re * value_im;
      product_q[4 * element + 3] <= reference_im * value_re;
    end
  end

  // Stage 2: column sum c, rounded to 2^-12
  // Beat 0 adds the rounding constant and is kept as the partial sum, beat 1 adds the partial
  // sum, so both beats share one adder tree.
  logic signed [30:0] addend_re;
  logic signed [30:0] addend_im;
  logic signed [30:0] partial_re_q;
  logic signed [30:0] partial_im_q;
  logic signed [30:0] column_re;
  logic signed [30:0] column_im;
  logic signed [16:0] correlation_re_q [3:8];
  logic signed [16:0] correlation_im_q [3:8];

  assign addend_re = beat_q[2][0] ? partial_re_q : 31'sd4096;
  assign addend_im = beat_q[2][0] ? partial_im_q : 31'sd4096;
  assign column_re = product_q[0] + product_q[1] + product_q[4] + product_q[5] + addend_re;
  assign column_im = product_q[2] - product_q[3] + product_q[6] - product_q[7] + addend_im;

  always_ff @(posedge clk) begin
    if (!beat_q[2][0]) begin
      partial_re_q <= column_re;
      partial_im_q <= column_im;
    end
    correlation_re_q[3] <= column_re[29:13];
    correlation_im_q[3] <= column_im[29:13];
    for (int stage = 4; stage <= 8; stage++) begin
      correlation_re_q[stage] <= correlation_re_q[stage - 1];
      correlation_im_q[stage] <= correlation_im_q[stage - 1];
    end
  end

  // Stages 3 and 4: |c|^2 in units of 2^-24
  // Each square is below 2^31 because their sum is (see Ranges in the specification).
  logic signed [33:0] square_re;
  logic signed [33:0] square_im;
  logic [30:0]        square_re_q;
  logic [30:0]        square_im_q;
  logic [31:0]        magnitude_q;

  assign square_re = correlation_re_q[3] * correlation_re_q[3];
  assign square_im = correlation_im_q[3] * correlation_im_q[3];

  always_ff @(posedge clk) begin
    square_re_q <= square_re[30:0];
    square_im_q <= square_im[30:0];
    magnitude_q <= square_re_q + square_im_q;
  end

  // Stage 5: threshold, hold decision and hold count
  logic       column_valid;
  logic [2:0] column_index;
  logic       below_threshold;
  logic       held;
  logic       unit_q [6:9];

  assign column_valid = valid_q[5] && beat_q[5][0] && !flush_q[5];
  assign column_index = {chain_q[5], beat_q[5][1]};
  assign below_threshold = (magnitude_q < {8'd0, cfg_threshold, 8'd0});
  assign held = column_valid && !first_q[5] && below_threshold && (hold_count[column_index] < cfg_hold_limit);

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      for (int index = 0; index < 8; index++) begin
        hold_count[index] <= 3'd0;
      end
    end else if (column_valid) begin
      hold_count[column_index] <= held ? hold_count[column_index] + 3'd1 : 3'd0;
    end
  end

  // The decision reaches beat 1 (entering stage 6) and beat 0 (entering stage 7) at once
  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      for (int stage = 6; stage <= LAST; stage++) begin
        held_q[stage] <= 1'b0;
      end
    end else begin
      held_q[6] <= held;
      held_q[7] <= beat_q[6][0] ? held_q[6] : held;
      for (int stage = 8; stage <= LAST; stage++) begin
        held_q[stage] <= held_q[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    unit_q[6] <= first_q[5] || (magnitude_q == 32'd0);
    for (int stage = 7; stage <= 9; stage++) begin
      unit_q[stage] <= unit_q[stage - 1];
    end
  end

  // Stages 5 to 7: reciprocal square root
  logic [16:0] inverse;
  logic [3:0]  exponent;
  logic [3:0]  exponent_q;

  cbf_rsqrt u_rsqrt (
    .clk (clk),
    .x   (magnitude_q),
    .y   (inverse),
    .e   (exponent)
  );

  // Stage 8: c * y
  // The phasor takes at most bit 32 of the product, so the two top bits are not kept.
  logic signed [34:0] scaled_re;
  logic signed [34:0] scaled_im;
  logic signed [32:0] scaled_re_q;
  logic signed [32:0] scaled_im_q;

  assign scaled_re = correlation_re_q[8] * $signed({1'b0, inverse});
  assign scaled_im = correlation_im_q[8] * $signed({1'b0, inverse});

  always_ff @(posedge clk) begin
    scaled_re_q <= scaled_re[32:0];
    scaled_im_q <= scaled_im[32:0];
    exponent_q <= exponent;
  end

  // Stage 9: phasor p in units of 2^-15, with the sums for the three-product rotation
  logic [3:0]         shift;
  logic signed [32:0] shifted_re;
  logic signed [32:0] shifted_im;
  logic signed [17:0] rounded_re;
  logic signed [17:0] rounded_im;
  logic signed [16:0] phasor_re;
  logic signed [16:0] phasor_im;
  logic signed [16:0] phasor_re_q;
  logic signed [17:0] phasor_sum_q;
  logic signed [17:0] phasor_difference_q;

  // Shifting by one less and rounding the last bit gives round half up at 2^-15
  assign shift = 4'd15 - exponent_q;
  assign shifted_re = scaled_re_q >>> shift;
  assign shifted_im = scaled_im_q >>> shift;
  assign rounded_re = shifted_re[17:0] + 18'sd1;
  assign rounded_im = shifted_im[17:0] + 18'sd1;
  assign phasor_re = unit_q[9] ? 17'sd32768 : rounded_re[17:1];
  assign phasor_im = unit_q[9] ? 17'sd0 : rounded_im[17:1];

  // The phasor must hold for both beats of the column, so only a valid beat 1 loads it
  always_ff @(posedge clk) begin
    if (valid_q[9] && beat_q[9][0]) begin
      phasor_re_q <= phasor_re;
      phasor_sum_q <= phasor_re + phasor_im;
      phasor_difference_q <= phasor_re - phasor_im;
    end
  end

  // Stage 10: element sums for the rotation
  logic signed [12:0] data_sum_q [2];

  always_ff @(posedge clk) begin
    data_sum_q[0] <= $signed(data_q[10][11:0]) + $signed(data_q[10][23:12]);
    data_sum_q[1] <= $signed(data_q[10][35:24]) + $signed(data_q[10][47:36]);
  end

  // Stages 11 and 12: rotation v * conj(p), rounded to 2^-14
  // Three products per element: k1 = p.re (v.re + v.im), k2 = v.re (p.re + p.im) and
  // k3 = v.im (p.re - p.im), then r.re = k1 - k3 and r.im = k1 - k2. The result is bits 27 to 12
  // of each sum, so the products are kept modulo 2^28.
  logic [63:0] aligned_q;

  for (genvar element = 0; element < 2; element++) begin : g_rotate
    logic signed [11:0] value_re;
    logic signed [11:0] value_im;
    logic signed [29:0] product_1;
    logic signed [29:0] product_2;
    logic signed [29:0] product_3;
    logic        [27:0] product_1_q;
    logic        [27:0] product_2_q;
    logic        [27:0] product_3_q;
    logic        [27:0] rotated_re;
    logic        [27:0] rotated_im;

    assign value_re = data_q[11][24 * element +: 12];
    assign value_im = data_q[11][24 * element + 12 +: 12];
    assign product_1 = phasor_re_q * data_sum_q[element];
    assign product_2 = value_re * phasor_sum_q;
    assign product_3 = value_im * phasor_difference_q;

    always_ff @(posedge clk) begin
      product_1_q <= product_1[27:0];
      product_2_q <= product_2[27:0];
      product_3_q <= product_3[27:0];
    end

    assign rotated_re = product_1_q - product_3_q + 28'd2048;
    assign rotated_im = product_1_q - product_2_q + 28'd2048;

    always_ff @(posedge clk) begin
      aligned_q[32 * element +: 16] <= rotated_re[27:12];
      aligned_q[32 * element + 16 +: 16] <= rotated_im[27:12];
    end
  end

  // Stages 10 to 12: side sum from H
  // r(t-1) and r(t-2) are read three cycles before r(t) overwrites the older one. The file of
  // r(t-1) is the one not written by tone t, so the parity of the tone picks it.
  logic        read_centre;
  logic        read_left;
  logic        h0_read_enable;
  logic        h1_read_enable;
  logic [5:0]  read_address;
  logic [63:0] h0_read_data;
  logic [63:0] h1_read_data;
  logic [63:0] centre_word_q;
  logic [63:0] left_word_q;
  logic        tone_one;
  logic [79:0] side_q;

  assign read_centre = valid_q[READ] && !first_q[READ];
  assign read_left = read_centre && (tone_q[READ] != 8'd1);
  assign h0_read_enable = tone_q[READ][0] ? read_centre : read_left;
  assign h1_read_enable = tone_q[READ][0] ? read_left : read_centre;
  assign read_address = {2'b00, chain_q[READ], beat_q[READ]};

  always_ff @(posedge clk) begin
    centre_word_q <= tone_q[READ + 1][0] ? h0_read_data : h1_read_data;
    left_word_q <= tone_q[READ + 1][0] ? h1_read_data : h0_read_data;
  end

  assign tone_one = (tone_q[READ + 2] == 8'd1);

  for (genvar part = 0; part < 4; part++) begin : g_side
    logic signed [15:0] left_part;
    logic signed [15:0] centre_part;
    logic signed [19:0] side_part;

    // Tone 1 has no r(t-2), so the centre stands in; tone 0 has neither.
    assign centre_part = first_q[READ + 2] ? 16'sd0 : centre_word_q[16 * part +: 16];
    assign left_part = first_q[READ + 2] ? 16'sd0 : (tone_one ? centre_word_q[16 * part +: 16] : left_word_q[16 * part +: 16]);

    // a * L + 8 * C, plus a * C on a flush, as one row per weight bit in a single adder tree
    always_comb begin
      side_part = 20'(centre_part) <<< 3;
      for (int position = 0; position < 3; position++) begin
        side_part = side_part + (cfg_weight[position] ? 20'(left_part) <<< position : 20'sd0);
        side_part = side_part + (cfg_weight[position] && flush_q[READ + 2] ? 20'(centre_part) <<< position : 20'sd0);
      end
    end

    always_ff @(posedge clk) begin
      side_q[20 * part +: 20] <= side_part;
    end
  end

  // Stage 13: outputs, H write and held-reference load
  logic       write_enable;
  logic       h0_write_enable;
  logic       h1_write_enable;
  logic [5:0] write_address;
  logic       accept;

  assign write_enable = valid_q[LAST] && !flush_q[LAST];
  assign h0_write_enable = write_enable && !tone_q[LAST][0];
  assign h1_write_enable = write_enable && tone_q[LAST][0];
  assign write_address = {2'b00, chain_q[LAST], beat_q[LAST]};
  assign accept = write_enable && !held_q[LAST];

  cbf_regfile u_h0 (
    .clk           (clk),
    .read_enable   (h0_read_enable),
    .read_address  (read_address),
    .read_data     (h0_read_data),
    .write_enable  (h0_write_enable),
    .write_address (write_address),
    .write_data    (aligned_q)
  );

  cbf_regfile u_h1 (
    .clk           (clk),
    .read_enable   (h1_read_enable),
    .read_address  (read_address),
    .read_data     (h1_read_data),
    .write_enable  (h1_write_enable),
    .write_address (write_address),
    .write_data    (aligned_q)
  );

  // Held references, one gated group per chain, column and beat
  for (genvar group = 0; group < 16; group++) begin : g_held
    logic        gated_clk;
    logic [63:0] word_q;

    cbf_clock_gate u_gate (
      .clk         (clk),
      .enable      (accept && (write_address[3:0] == 4'(group))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word_q <= aligned_q;
    end

    assign held_reference[group] = word_q;
  end

  assign al_valid = valid_q[LAST];
  assign al_chain = chain_q[LAST];
  assign al_tone = tone_q[LAST];
  assign al_beat = beat_q[LAST];
  assign al_first = first_q[LAST];
  assign al_flush = flush_q[LAST];
  assign al_end = end_q[LAST];
  assign al_held = held_q[LAST];
  assign al_sat = 1'b0;
  assign al_cur = aligned_q;
  assign al_side = side_q;

  // Loop checks
  // A record of each column's reference read is kept for LOOP_LIMIT cycles. The column's last
  // write must find it, and no word of H may be read in the cycle in which its write lands.
  logic [11:0] read_record [1:LOOP_LIMIT];
  logic        read_seen [1:LOOP_LIMIT];
  logic        last_write;
  logic        record_found;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      for (int age = 1; age <= LOOP_LIMIT; age++) begin
        read_seen[age] <= 1'b0;
      end
    end else begin
      read_seen[1] <= slot_valid && !slot_first && !slot_beat[0];
      for (int age = 2; age <= LOOP_LIMIT; age++) begin
        read_seen[age] <= read_seen[age - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    read_record[1] <= {slot_chain, slot_beat[1], slot_tone, slot_flush};
    for (int age = 2; age <= LOOP_LIMIT; age++) begin
      read_record[age] <= read_record[age - 1];
    end
  end

  assign last_write = write_enable && beat_q[LAST][0] && !first_q[LAST];

  always_comb begin
    record_found = 1'b0;
    for (int age = 1; age <= LOOP_LIMIT; age++) begin
      if (read_seen[age] && (read_record[age] == {chain_q[LAST], beat_q[LAST][1], tone_q[LAST], 1'b0})) begin
        record_found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q_n) begin
      loop_depth : assert (!last_write || record_found);
      h0_collision : assert (!(h0_read_enable && h0_write_enable && (read_address == write_address)));
      h1_collision : assert (!(h1_read_enable && h1_write_enable && (read_address == write_address)));
    end
  end

endmodule
