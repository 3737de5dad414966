// Input stage and packet decoder of the V stream
// Beats come through a two-entry skid buffer and are decoded one a cycle. A tone packet is
// collected in one half of a double buffer and issued to the aligner only after its v_last has
// been checked, as four beats in consecutive cycles and never sooner than 16 cycles after the
// previous slot of the same chain. When a sounding closes we inject one flush slot per chain that
// got tones, pulse snd_close and hold the next header until the report stage is idle again.
module cbf_input #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_q_n,
  input  logic        scan_en,

  input  logic        v_valid,
  output logic        v_ready,
  input  logic [47:0] v_data,
  input  logic [1:0]  v_type,
  input  logic        v_last,

  output logic        slot_valid,
  output logic [1:0]  slot_chain,
  output logic [7:0]  slot_tone,
  output logic [1:0]  slot_beat,
  output logic [47:0] slot_data,
  output logic        slot_first,
  output logic        slot_flush,
  output logic        slot_end,

  output logic [15:0] cfg_threshold,
  output logic [2:0]  cfg_hold_limit,
  output logic [2:0]  cfg_weight,
  output logic [1:0]  cfg_link_id,

  output logic        snd_close,
  output logic [7:0]  snd_token,
  output logic [2:0]  snd_chains,
  output logic [8:0]  snd_rows,
  output logic [3:0]  snd_status,
  output logic        snd_flushed,
  input  logic        rpt_idle
);

  localparam logic [1:0] TONE = 2'd0;
  localparam logic [1:0] CONFIG = 2'd1;
  localparam logic [1:0] HEADER = 2'd2;
  localparam logic [1:0] RESERVED = 2'd3;

  // Slot starts of any chain are at least this far apart, so the smoother keeps up
  localparam int SLOT_GAP = (LANES == 1) ? 8 : 4;

  typedef enum logic [2:0] {
    IDLE,
    OPEN,
    CLOSING,
    WAIT_BUSY,
    WAIT_IDLE
  } state_t;

  state_t state;

  // Input buffer
  logic        head_valid;
  logic [50:0] head;
  logic        head_pop;
  logic [1:0]  head_type;
  logic        head_last;
  logic [47:0] head_data;

  cbf_input_skid #(
    .WIDTH(51)
  ) u_skid (
    .clk      (clk),
    .rst_q_n  (rst_q_n),
    .in_valid (v_valid),
    .in_ready (v_ready),
    .in_data  ({v_type, v_last, v_data}),
    .out_valid(head_valid),
    .out_data (head),
    .out_pop  (head_pop)
  );

  assign head_type = head[50:49];
  assign head_last = head[48];
  assign head_data = head[47:0];

  // Packet framing
  // A packet runs from its first beat up to the beat with v_last, whatever v_type says on the
  // beats in between. A beat whose type differs from the first beat's marks the packet mixed.
  logic       in_packet;
  logic [1:0] packet_type;
  logic [2:0] packet_beats;
  logic       packet_mixed;
  logic       first;
  logic [1:0] kind;
  logic [2:0] index;
  logic       mixed;

  assign first = !in_packet;
  assign kind = first ? head_type : packet_type;
  assign index = first ? 3'd0 : packet_beats;
  assign mixed = !first & (packet_mixed | (head_type != packet_type));

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      in_packet <= 1'b0;
    end else if (head_pop) begin
      in_packet <= !head_last;
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop) begin
      packet_type <= kind;
      packet_beats <= (index == 3'd4) ? 3'd4 : index + 3'd1;
      packet_mixed <= mixed;
    end
  end

  // Beat decode
  logic [1:0] header_code;
  logic       header_ok;
  logic       header_wait;
  logic       tone_wait;
  logic       tone_beat;
  logic       tone_framed;
  logic       tone_accept;
  logic       tone_outside;
  logic       config_write;
  logic       config_unknown;
  logic       header_open;
  logic       dropped;
  logic       write_select;
  logic [1:0] buffer_full;

  assign header_code = head_data[9:8];
  assign header_ok = first & head_last & (header_code != 2'd3);
  assign header_wait = (kind == HEADER) & header_ok & (state != IDLE);
  assign tone_wait = (kind == TONE) & buffer_full[write_select];

  // No beat is taken between a sounding's last tone and its close, so that every error lands in
  // the status of a sounding fixed by the order of the beats alone.
  assign head_pop = head_valid & (state != CLOSING) & !header_wait & !tone_wait;

  assign tone_beat = head_pop & (kind == TONE);
  assign tone_framed = tone_beat & head_last & (index == 3'd3) & !mixed;
  assign tone_accept = tone_framed & (state == OPEN);
  assign tone_outside = tone_framed & (state != OPEN);
  assign config_write = head_pop & (kind == CONFIG) & !mixed;
  assign config_unknown = config_write & (head_data[23:18] != 6'd0);
  assign header_open = head_pop & (kind == HEADER) & header_ok;
  assign dropped = head_pop & head_last & (mixed | (kind == RESERVED) | ((kind == TONE) & !tone_framed)
                   | ((kind == HEADER) & !header_ok));

  // Registers
  cbf_input_config u_config (
    .clk           (clk),
    .rst_q_n       (rst_q_n),
    .scan_en       (scan_en),
    .write         (config_write & !config_unknown),
    .write_address (head_data[17:16]),
    .write_value   (head_data[15:0]),
    .open          (header_open),
    .cfg_threshold (cfg_threshold),
    .cfg_hold_limit(cfg_hold_limit),
    .cfg_weight    (cfg_weight),
    .cfg_link_id   (cfg_link_id)
  );

  // Tone double buffer
  logic [47:0] buffer_data [8];
  logic [1:0]  buffer_chain [2];
  logic [7:0]  buffer_tone [2];
  logic        read_select;

  for (genvar half = 0; half < 2; half++) begin : g_half
    for (genvar beat = 0; beat < 4; beat++) begin : g_beat
      localparam int INDEX = 4 * half + beat;
      logic        word_clk;
      logic [47:0] word;

      cbf_clock_gate u_gate (
        .clk        (clk),
        .enable     (tone_beat & (write_select == half) & (index == beat)),
        .test_enable(scan_en),
        .gated_clk  (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word <= head_data;
      end

      assign buffer_data[INDEX] = word;
    end
  end

  // Sounding state
  logic [7:0] token;
  logic [1:0] chain_code;
  logic [7:0] last_tone;
  logic [1:0] chain_max;
  logic [1:0] chain_count;
  logic [8:0] rows;
  logic       chain_last;
  logic       sounding_full;
  logic       any_tones;
  logic       short;
  logic       error_dropped;
  logic       error_unknown;
  logic       error_outside;
  logic [1:0] flush_chain;
  logic [1:0] flush_last;
  logic       flush_final;
  logic       close_now;

  assign chain_max = {chain_code[1], chain_code[1] | chain_code[0]};
  assign chain_last = (chain_count == chain_max);
  assign sounding_full = chain_last & (rows[7:0] == last_tone);
  assign any_tones = (rows != 9'd0) | (chain_count != 2'd0);
  assign flush_last = (rows != 9'd0) ? chain_max : chain_count - 2'd1;

  // Issue
  logic       slot_busy;
  logic       advance;
  logic       tone_start;
  logic       flush_start;
  logic       start;
  logic [1:0] start_chain;
  logic [1:0] next_beat;
  logic       release_tone;
  logic [3:0] chain_wait [4];
  logic       gap_ready;
  logic       buffers_empty;
  logic       load;
  logic       slot_clk;

  assign slot_busy = slot_valid & (slot_beat != 2'd3);
  assign advance = slot_busy;
  assign buffers_empty = (buffer_full == 2'b00);
  assign tone_start = !slot_busy & buffer_full[read_select] & (chain_wait[buffer_chain[read_select]] == 4'd0)
                      & gap_ready;
  assign flush_start = !slot_busy & (state == CLOSING) & any_tones & !flush_final & buffers_empty
                       & (chain_wait[flush_chain] == 4'd0) & gap_ready;
  assign start = tone_start | flush_start;
  assign start_chain = tone_start ? buffer_chain[read_select] : flush_chain;
  // The beat to load does not wait for the start decision, to keep the wide data mux off the
  // scheduling path. With no slot running, a start always loads beat 0.
  assign next_beat = slot_busy ? slot_beat + 2'd1 : 2'd0;
  assign release_tone = advance & (slot_beat == 2'd2) & !slot_flush;
  assign load = start | advance;
  assign close_now = (state == CLOSING) & (!any_tones | (advance & (slot_beat == 2'd2) & slot_end));

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      state <= IDLE;
      token <= 8'd0;
      chain_code <= 2'd0;
      last_tone <= 8'd0;
      chain_count <= 2'd0;
      rows <= 9'd0;
      short <= 1'b0;
      flush_chain <= 2'd0;
      flush_final <= 1'b0;
    end else begin
      if (header_open) begin
        state <= OPEN;
        token <= head_data[7:0];
        chain_code <= header_code;
        last_tone <= head_data[23:16];
        chain_count <= 2'd0;
        rows <= 9'd0;
        short <= 1'b0;
        flush_chain <= 2'd0;
        flush_final <= 1'b0;
      end

      if (tone_accept) begin
        chain_count <= chain_last ? 2'd0 : chain_count + 2'd1;
        if (chain_last) begin
          rows <= rows + 9'd1;
        end
        if (sounding_full) begin
          state <= CLOSING;
        end
      end

      if ((state == OPEN) & head_valid & header_wait) begin
        state <= CLOSING;
        short <= 1'b1;
      end

      if (flush_start) begin
        flush_chain <= flush_chain + 2'd1;
        flush_final <= (flush_chain == flush_last);
      end

      if (close_now) begin
        state <= WAIT_BUSY;
      end

      if ((state == WAIT_BUSY) & !rpt_idle) begin
        state <= WAIT_IDLE;
      end

      if ((state == WAIT_IDLE) & rpt_idle) begin
        state <= IDLE;
      end
    end
  end

  // Status gathered from one close to the next
  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      error_dropped <= 1'b0;
      error_unknown <= 1'b0;
      error_outside <= 1'b0;
      snd_status <= 4'd0;
      snd_close <= 1'b0;
    end else begin
      snd_close <= close_now;
      if (close_now) begin
        snd_status <= {error_outside, error_unknown, error_dropped, short};
        error_dropped <= 1'b0;
        error_unknown <= 1'b0;
        error_outside <= 1'b0;
      end else begin
        error_dropped <= error_dropped | dropped;
        error_unknown <= error_unknown | config_unknown;
        error_outside <= error_outside | tone_outside;
      end
    end
  end

  assign snd_token = token;
  assign snd_chains = {chain_code == 2'd2, chain_code == 2'd1, chain_code == 2'd0};
  assign snd_rows = rows;
  assign snd_flushed = any_tones;

  // Buffer bookkeeping
  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      buffer_full <= 2'b00;
      write_select <= 1'b0;
      read_select <= 1'b0;
    end else begin
      if (tone_accept) begin
        buffer_full[write_select] <= 1'b1;
        write_select <= !write_select;
      end
      if (release_tone) begin
        buffer_full[read_select] <= 1'b0;
        read_select <= !read_select;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tone_accept) begin
      buffer_chain[write_select] <= chain_count;
      buffer_tone[write_select] <= rows[7:0];
    end
  end

  // Chain spacing
  for (genvar chain = 0; chain < 4; chain++) begin : g_chain
    always_ff @(posedge clk) begin
      if (!rst_q_n) begin
        chain_wait[chain] <= 4'd0;
      end else if (start & (start_chain == chain)) begin
        chain_wait[chain] <= 4'd15;
      end else if (chain_wait[chain] != 4'd0) begin
        chain_wait[chain] <= chain_wait[chain] - 4'd1;
      end
    end
  end

  if (SLOT_GAP > 4) begin : g_gap
    logic [2:0] gap_wait;

    always_ff @(posedge clk) begin
      if (!rst_q_n) begin
        gap_wait <= 3'd0;
      end else if (start) begin
        gap_wait <= 3'(SLOT_GAP - 1);
      end else if (gap_wait != 3'd0) begin
        gap_wait <= gap_wait - 3'd1;
      end
    end

    assign gap_ready = (gap_wait == 3'd0);
  end else begin : g_no_gap
    assign gap_ready = 1'b1;
  end

  // Slot registers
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
        slot_beat <= next_beat;
      end
      if (start) begin
        slot_chain <= start_chain;
        slot_tone <= tone_start ? buffer_tone[read_select] : rows[7:0] + {7'd0, flush_chain < chain_count};
        slot_first <= tone_start & (buffer_tone[read_select] == 8'd0);
        slot_flush <= flush_start;
        slot_end <= flush_start & (flush_chain == flush_last);
      end
    end
  end


  cbf_clock_gate u_slot_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(scan_en),
    .gated_clk  (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_data <= buffer_data[{read_select, next_beat}];
  end

endmodule
