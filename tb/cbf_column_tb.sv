`timescale 1ns/1ps

// Self-checking testbench of cbf_column, driven by the cases in tests/column
module cbf_column_tb;

  localparam int LINKS = 3;
  localparam int VIN_DEPTH = 32768;
  localparam int RPT_DEPTH = 8192;
  localparam int CHECK_DEPTH = 64;
  localparam int SOUNDING_DEPTH = 64;
  localparam int PRINT_LIMIT = 20;

  // Beats that fit in the three slices of one instance
  localparam int INSTANCE_BEATS = 6;

  // Report bus latency limit of one instance
  localparam int INSTANCE_LATENCY_LIMIT = 4;

  // Input stream commands (bit 63 set, code in [62:56], argument in [55:0])
  localparam int CMD_END = 0;
  localparam int CMD_WAIT_LOCAL = 1;
  localparam int CMD_RESET = 2;
  localparam int CMD_BUS_RESET = 3;
  localparam int CMD_V_STALL = 4;
  localparam int CMD_S_STALL = 5;
  localparam int CMD_THROUGH = 6;
  localparam int CMD_WAIT_THROUGH = 7;
  localparam int CMD_LATENCY = 8;
  localparam int CMD_RATE = 10;
  localparam int CMD_WAIT = 11;
  localparam int CMD_N_STALL = 12;
  localparam int CMD_FIGURE_RATE = 13;
  localparam int CMD_FLUSH = 15;
  localparam int CMD_ALIGN = 16;
  localparam int CMD_SYNC = 17;
  localparam int CMD_S_TOGGLE = 18;
  localparam int CMD_HELD = 19;

  // Bus reset placement
  localparam int BUS_RESET_TRANSFER = 0;
  localparam int BUS_RESET_LOCAL = 1;
  localparam int BUS_RESET_NOW = 2;

  // Expected report entry flags ([103:96])
  localparam int FLAG_VICTIM = 96;
  localparam int FLAG_ABORT = 97;
  localparam int FLAG_LOST = 98;
  localparam int FLAG_END = 103;

  // Source of the packet open at rpt_s: a link, the north, or none that matched
  localparam int SOURCE_NONE = -1;
  localparam int SOURCE_THROUGH = 3;
  localparam int SOURCE_UNKNOWN = 4;

  // Clock and ports
  real period_ns;
  logic clk;
  logic bus_rst_n;
  logic rst_n [LINKS];
  logic v_valid [LINKS];
  logic v_ready [LINKS];
  logic [47:0] v_data [LINKS];
  logic [1:0] v_type [LINKS];
  logic v_last [LINKS];
  logic rpt_n_valid;
  logic [95:0] rpt_n_data;
  logic rpt_n_ready;
  logic rpt_s_valid;
  logic [95:0] rpt_s_data;
  logic rpt_s_ready;
  logic scan_en;
  logic [23:0] scan_in;
  logic [23:0] scan_out;

  cbf_column dut (
    .clk(clk),
    .bus_rst_n(bus_rst_n),
    .rst0_n(rst_n[0]),
    .rst1_n(rst_n[1]),
    .rst2_n(rst_n[2]),
    .v0_valid(v_valid[0]),
    .v0_ready(v_ready[0]),
    .v0_data(v_data[0]),
    .v0_type(v_type[0]),
    .v0_last(v_last[0]),
    .v1_valid(v_valid[1]),
    .v1_ready(v_ready[1]),
    .v1_data(v_data[1]),
    .v1_type(v_type[1]),
    .v1_last(v_last[1]),
    .v2_valid(v_valid[2]),
    .v2_ready(v_ready[2]),
    .v2_data(v_data[2]),
    .v2_type(v_type[2]),
    .v2_last(v_last[2]),
    .rpt_n_valid(rpt_n_valid),
    .rpt_n_data(rpt_n_data),
    .rpt_n_ready(rpt_n_ready),
    .rpt_s_valid(rpt_s_valid),
    .rpt_s_data(rpt_s_data),
    .rpt_s_ready(rpt_s_ready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Case data, one stream and one expected report per link
  logic [63:0] vin0 [VIN_DEPTH];
  logic [63:0] vin1 [VIN_DEPTH];
  logic [63:0] vin2 [VIN_DEPTH];
  logic [103:0] rpt0 [RPT_DEPTH];
  logic [103:0] rpt1 [RPT_DEPTH];
  logic [103:0] rpt2 [RPT_DEPTH];
  string test_name;
  string case_dir;

  // Run state
  longint cycle;
  int errors;
  bit running;
  bit finishing;
  bit trace;
  int finish_count;
  longint idle_cycles;
  longint watchdog_cycles;
  longint max_cycles;
  logic [63:0] random_state;

  // Registered resets as the design sees them (one flop at the pins)
  logic rst_q [LINKS];
  logic rst_q_last [LINKS];
  logic bus_rst_q;
  logic bus_rst_q_last;

  // V stream sources
  int vin_index [LINKS];
  bit v_holding [LINKS];
  int v_idle [LINKS];
  int v_stall_pct [LINKS];
  bit v_waiting [LINKS];
  int v_wait_local [LINKS];
  int v_wait_link [LINKS];
  longint v_wait_until [LINKS];
  int v_wait_align [LINKS];
  bit v_wait_through [LINKS];
  int v_wait_sync [LINKS];
  int sync_reached [LINKS];
  bit v_ended [LINKS];
  int v_accepted [LINKS];

  // Link resets
  int reset_length [LINKS];
  bit reset_flow [LINKS];
  bit reset_armed [LINKS];
  int reset_low_left [LINKS];
  bit reset_first_check [LINKS];
  bit reset_flow_check [LINKS];
  int reset_other_beats [LINKS];
  int reset_count;

  // Report bus reset
  int bus_reset_length;
  int bus_reset_mode;
  int bus_reset_link;
  bit bus_reset_clears;
  bit bus_reset_clearing;
  bit bus_reset_armed;
  longint bus_reset_armed_cycle;
  int bus_reset_low_left;
  bit bus_reset_first_check;
  int bus_reset_count;

  // Soundings seen on each V stream
  int sounding_count [LINKS];
  longint first_tone_cycle [LINKS][SOUNDING_DEPTH];
  longint last_tone_cycle [LINKS][SOUNDING_DEPTH];
  int tone_count [LINKS][SOUNDING_DEPTH];
  longint header_cycle [LINKS][SOUNDING_DEPTH];
  logic [7:0] header_token [LINKS][SOUNDING_DEPTH];
  longint report_cycle [LINKS][256];
  int beat_in_packet [LINKS];

  // Deferred checks and figures (code, link, sounding, bound)
  int check_count;
  int check_code [CHECK_DEPTH];
  int check_link [CHECK_DEPTH];
  int check_sounding [CHECK_DEPTH];
  longint check_high [CHECK_DEPTH];
  int check_reference [CHECK_DEPTH];
  longint check_low [CHECK_DEPTH];

  // Through traffic from the north
  int through_left;
  int through_max_length;
  int through_gap_pct;
  int n_length;
  int n_beat;
  bit n_holding;
  int unsigned through_packet_number;
  logic [95:0] through_queue [$];
  longint through_cycle_queue [$];
  int through_seen;
  int through_packets_seen;

  // South sink
  int s_stall_pct;
  int s_toggle_low;
  int s_toggle_high;
  int s_toggle_phase;
  int s_source;
  bit s_hold_valid;
  logic [95:0] s_hold_data;
  bit latency_window;
  longint latency_max;
  longint latency_min;
  int latency_count;
  int packet_switches;
  int last_source;

  // Expected local reports
  int rpt_index [LINKS];
  int rpt_packet_start [LINKS];
  int local_seen [LINKS];
  int packet_number [LINKS];
  bit link_reset_pending [LINKS];
  int victim_beats_after [LINKS];
  int victim_beats_limit [LINKS];
  int aborts_seen [LINKS];
  int removed_seen [LINKS];
  int lost_seen [LINKS];

  // Clock
  initial begin
    period_ns = 1.0416;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  function automatic logic [63:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic bit chance(int pct);
    logic [63:0] value;
    if (pct <= 0)
      return 1'b0;
    value = next_random();
    return (value[31:0] % 100) < pct;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= PRINT_LIMIT)
      $display("MISMATCH cycle %0d: %s", cycle, message);
  endfunction

  // Cycle count and the registered resets
  always @(posedge clk) begin
    cycle <= cycle + 1;
    bus_rst_q <= bus_rst_n;
    for (int k = 0; k < LINKS; k++)
      rst_q[k] <= rst_n[k];
  end

  // Case access
  function automatic logic [63:0] vin_word(int link, int index);
    if (index >= VIN_DEPTH)
      return {1'b1, 7'(CMD_END), 56'd0};
    case (link)
      0: return vin0[index];
      1: return vin1[index];
      default: return vin2[index];
    endcase
  endfunction

  function automatic logic [103:0] rpt_entry(int link, int index);
    if (index >= RPT_DEPTH)
      return {8'h80, 96'd0};
    case (link)
      0: return rpt0[index];
      1: return rpt1[index];
      default: return rpt2[index];
    endcase
  endfunction

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("cannot open %s", path);
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic bit load_case();
    string base;
    for (int i = 0; i < VIN_DEPTH; i++) begin
      vin0[i] = {1'b1, 7'(CMD_END), 56'd0};
      vin1[i] = {1'b1, 7'(CMD_END), 56'd0};
      vin2[i] = {1'b1, 7'(CMD_END), 56'd0};
    end
    for (int i = 0; i < RPT_DEPTH; i++) begin
      rpt0[i] = {8'h80, 96'd0};
      rpt1[i] = {8'h80, 96'd0};
      rpt2[i] = {8'h80, 96'd0};
    end
    for (int k = 0; k < LINKS; k++) begin
      base = $sformatf("%s/%s_link%0d", case_dir, test_name, k);
      if (!file_exists({base, ".vin"}) || !file_exists({base, ".rpt"}))
        return 1'b0;
    end
    $readmemh({case_dir, "/", test_name, "_link0.vin"}, vin0);
    $readmemh({case_dir, "/", test_name, "_link1.vin"}, vin1);
    $readmemh({case_dir, "/", test_name, "_link2.vin"}, vin2);
    $readmemh({case_dir, "/", test_name, "_link0.rpt"}, rpt0);
    $readmemh({case_dir, "/", test_name, "_link1.rpt"}, rpt1);
    $readmemh({case_dir, "/", test_name, "_link2.rpt"}, rpt2);
    return 1'b1;
  endfunction

  function automatic int expected_local_beats(int link);
    int count;
    logic [103:0] entry;
    count = 0;
    for (int i = 0; i < RPT_DEPTH; i++) begin
      entry = rpt_entry(link, i);
      if (entry[FLAG_END])
        break;
      if (!entry[FLAG_ABORT])
        count++;
    end
    return count;
  endfunction

  // Through packets: each beat names its packet and position, so a lost or moved beat shows
  function automatic logic [95:0] through_beat(int unsigned number, int beat, int length);
    logic [95:0] data;
    logic [63:0] noise;
    noise = next_random();
    data[95] = (beat == 0);
    data[94] = (beat == length - 1);
    data[93:78] = 16'(number);
    data[77:70] = 8'(beat);
    data[69:64] = 6'h2a;
    data[63:0] = noise;
    return data;
  endfunction

  // Walking the expected report of one link
  function automatic int skip_abort(int link, int index);
    int i;
    logic [103:0] entry;
    i = index;
    entry = rpt_entry(link, i);
    while (!entry[FLAG_END] && entry[FLAG_ABORT]) begin
      i++;
      entry = rpt_entry(link, i);
    end
    return i;
  endfunction

  function automatic int next_packet_start(int link, int index);
    int i;
    logic [103:0] entry;
    i = index;
    entry = rpt_entry(link, i);
    while (!entry[FLAG_END] && (entry[FLAG_ABORT] || !entry[95] || i == index)) begin
      i++;
      entry = rpt_entry(link, i);
    end
    return i;
  endfunction

  function automatic int abort_entry(int link, int start);
    int i;
    logic [103:0] entry;
    i = start + 1;
    entry = rpt_entry(link, i);
    while (!entry[FLAG_END] && !entry[FLAG_ABORT] && !entry[95]) begin
      i++;
      entry = rpt_entry(link, i);
    end
    if (entry[FLAG_ABORT])
      return i;
    return -1;
  endfunction

  function automatic int packet_length(int link, int start);
    int count;
    int next;
    next = next_packet_start(link, start);
    count = 0;
    for (int i = start; i < next; i++)
      if (!entry_flag(link, i, FLAG_ABORT))
        count++;
    return count;
  endfunction

  function automatic bit entry_flag(int link, int index, int flag);
    logic [103:0] entry;
    entry = rpt_entry(link, index);
    return entry[flag];
  endfunction

  function automatic logic [95:0] entry_data(int link, int index);
    logic [103:0] entry;
    entry = rpt_entry(link, index);
    return entry[95:0];
  endfunction

  function automatic bit entry_end(int link, int index);
    return entry_flag(link, index, FLAG_END);
  endfunction

  function automatic bit link_complete(int link);
    return entry_end(link, skip_abort(link, rpt_index[link]));
  endfunction

  // First beat of a packet at rpt_s: find its source
  function automatic int packet_source(logic [95:0] data);
    int index;
    int next;
    logic [103:0] entry;
    if (through_queue.size() > 0 && data == through_queue[0])
      return SOURCE_THROUGH;
    for (int k = 0; k < LINKS; k++) begin
      index = skip_abort(k, rpt_index[k]);
      entry = rpt_entry(k, index);
      if (!entry[FLAG_END] && data == entry[95:0]) begin
        if (entry[FLAG_LOST])
          fail($sformatf("link %0d: local packet %0d reached rpt_s, but a bus reset should have cleared it from the slices",
                         k, packet_number[k]));
        rpt_index[k] = index;
        return k;
      end

      // Packet that a link reset removed before its header reached the south slice
      if (link_reset_pending[k] && entry[FLAG_VICTIM]) begin
        next = next_packet_start(k, rpt_packet_start[k]);
        entry = rpt_entry(k, next);
        if (!entry[FLAG_END] && data == entry[95:0]) begin
          $display("cycle %0d: link %0d local packet %0d removed by the link reset", cycle, k,
                   packet_number[k]);
          removed_seen[k]++;
          packet_number[k]++;
          link_reset_pending[k] = 1'b0;
          rpt_index[k] = next;
          return k;
        end
      end
    end
    return SOURCE_UNKNOWN;
  endfunction

  task automatic local_beat(int k, logic [95:0] data);
    int abort_index;
    logic [103:0] entry;
    logic [95:0] expected;
    entry = rpt_entry(k, rpt_index[k]);
    expected = entry[95:0];

    // Packet cut by its link reset, closed by the abort beat
    if (link_reset_pending[k] && entry[FLAG_VICTIM] && data != expected) begin
      abort_index = abort_entry(k, rpt_packet_start[k]);
      if (abort_index >= 0 && data == entry_data(k, abort_index)) begin
        $display("cycle %0d: link %0d local packet %0d closed by the abort beat after %0d beats, %0d of them after the reset",
                 cycle, k, packet_number[k], rpt_index[k] - rpt_packet_start[k], victim_beats_after[k]);
        aborts_seen[k]++;
        rpt_index[k] = next_packet_start(k, rpt_packet_start[k]);
        rpt_packet_start[k] = rpt_index[k];
        packet_number[k]++;
        link_reset_pending[k] = 1'b0;
        local_seen[k]++;
        s_source = SOURCE_NONE;
        return;
      end
    end

    if (entry[FLAG_END]) begin
      fail($sformatf("link %0d: local beat %h after its last expected one", k, data));
      s_source = data[94] ? SOURCE_NONE : SOURCE_UNKNOWN;
      return;
    end
    if (data != expected)
      fail($sformatf("link %0d local packet %0d beat %0d (entry %0d): expected %h seen %h", k,
                     packet_number[k], rpt_index[k] - rpt_packet_start[k], rpt_index[k], expected, data));

    // No local beat enters the south slice once the link reset is registered, so the beats of
    // the cut packet still to come are those in that slice and in the instances south of it
    if (link_reset_pending[k] && entry[FLAG_VICTIM]) begin
      victim_beats_after[k]++;
      if (victim_beats_after[k] > victim_beats_limit[k])
        fail($sformatf("link %0d: beat %0d of the cut packet after the link reset, at most %0d were south of its merge",
                       k, victim_beats_after[k], victim_beats_limit[k]));
    end
    if (rpt_index[k] == rpt_packet_start[k] && data[95])
      report_cycle[k][data[7:0]] = cycle + 1;
    rpt_index[k]++;
    local_seen[k]++;
    if (data[94] || expected[94]) begin
      s_source = SOURCE_NONE;
      packet_number[k]++;
      rpt_index[k] = skip_abort(k, rpt_index[k]);
      rpt_packet_start[k] = rpt_index[k];
      if (link_reset_pending[k] && !entry_flag(k, rpt_index[k], FLAG_VICTIM))
        link_reset_pending[k] = 1'b0;
    end
  endtask

  task automatic south_beat(logic [95:0] data);
    logic [95:0] head;
    if (s_source == SOURCE_NONE) begin
      if (!data[95]) begin
        fail($sformatf("beat %h outside a packet on rpt_s", data));
        return;
      end
      s_source = packet_source(data);
      if (s_source == SOURCE_UNKNOWN)
        fail($sformatf("packet starting with %h matches no source", data));
      else if (s_source < LINKS)
        rpt_packet_start[s_source] = rpt_index[s_source];
      if (s_source != last_source)
        packet_switches++;
      last_source = s_source;
    end

    // A link reset must not hold up the other sources
    for (int k = 0; k < LINKS; k++)
      if (reset_flow_check[k] && s_source != k)
        reset_other_beats[k]++;

    if (s_source == SOURCE_UNKNOWN) begin
      if (data[94])
        s_source = SOURCE_NONE;
      return;
    end
    if (s_source == SOURCE_THROUGH) begin
      if (through_queue.size() == 0) begin
        fail($sformatf("through beat %h seen with none outstanding", data));
        return;
      end
      head = through_queue.pop_front();
      if (data != head)
        fail($sformatf("through stream: expected %h seen %h", head, data));
      if (latency_window) begin
        longint latency;
        latency = cycle + 1 - through_cycle_queue[0];
        if (latency > latency_max)
          latency_max = latency;
        if (latency < latency_min)
          latency_min = latency;
        latency_count++;
      end
      void'(through_cycle_queue.pop_front());
      through_seen++;
      if (data[94]) begin
        s_source = SOURCE_NONE;
        through_packets_seen++;
      end
      return;
    end
    local_beat(s_source, data);
  endtask

  // Report bus reset: the beats in every slice of the column are lost
  task automatic bus_reset_cleanup();
    int seen;
    int index;
    int need;
    $display("cycle %0d: report bus reset, rpt_s inside a packet of source %0d, %0d through beats in flight dropped",
             cycle, s_source, through_queue.size());
    through_queue.delete();
    through_cycle_queue.delete();

    // A packet cut inside its own instance comes again whole. One that had left its instance
    // whole is lost with the slices south of it, and the case marks it, so its beats still to
    // come must fit in those slices.
    for (int k = 0; k < LINKS; k++) begin
      seen = 0;
      if (s_source == k) begin
        seen = rpt_index[k] - rpt_packet_start[k];
        $display("cycle %0d: report bus reset cuts link %0d local packet %0d after %0d beats at rpt_s",
                 cycle, k, packet_number[k], seen);
        rpt_index[k] = rpt_packet_start[k];
      end
      index = skip_abort(k, rpt_index[k]);
      if (bus_reset_clearing && entry_flag(k, index, FLAG_LOST)) begin
        need = packet_length(k, index) - seen;
        $display("cycle %0d: link %0d local packet %0d lost in the slices south of it, %0d beats", cycle, k,
                 packet_number[k], need);
        if (need > INSTANCE_BEATS * (LINKS - 1 - k))
          fail($sformatf("link %0d: %0d beats of a lost packet cannot fit in the slices south of it", k, need));
        lost_seen[k]++;
        packet_number[k]++;
        rpt_index[k] = next_packet_start(k, index);
        rpt_packet_start[k] = rpt_index[k];
      end
    end
    s_source = SOURCE_NONE;
    last_source = SOURCE_NONE;

    // The north neighbour sees the same reset and abandons its packet
    if (n_beat != 0) begin
      through_left--;
      through_packet_number++;
    end
    n_beat = 0;
    n_holding = 1'b0;
  endtask

  // V stream command interpreter
  task automatic v_next_command(int k);
    logic [63:0] word;
    int code;
    longint argument;
    forever begin
      word = vin_word(k, vin_index[k]);
      if (!word[63])
        return;
      code = int'(word[62:56]);
      argument = longint'(word[55:0]);
      case (code)
        CMD_END: begin
          v_ended[k] = 1'b1;
          return;
        end
        CMD_WAIT_LOCAL: begin
          v_wait_local[k] = int'(argument[23:0]);
          v_wait_link[k] = int'(argument[25:24]);
          v_waiting[k] = 1'b1;
          vin_index[k]++;
          return;
        end
        CMD_WAIT: begin
          v_wait_until[k] = cycle + argument;
          v_waiting[k] = 1'b1;
          vin_index[k]++;
          return;
        end
        CMD_WAIT_THROUGH: begin
          v_wait_through[k] = 1'b1;
          v_waiting[k] = 1'b1;
          vin_index[k]++;
          return;
        end
        CMD_ALIGN: begin
          v_wait_align[k] = int'(argument);
          v_waiting[k] = 1'b1;
          vin_index[k]++;
          return;
        end
        CMD_SYNC: begin
          v_wait_sync[k] = int'(argument);
          sync_reached[k] = int'(argument);
          v_waiting[k] = 1'b1;
          vin_index[k]++;
          return;
        end
        CMD_RESET: begin
          reset_length[k] = int'(argument[15:0]);
          reset_flow[k] = argument[16];
          reset_armed[k] = 1'b1;
        end
        CMD_BUS_RESET: begin
          bus_reset_length = int'(argument[15:0]);
          bus_reset_mode = int'(argument[17:16]);
          bus_reset_link = int'(argument[19:18]);
          bus_reset_clears = argument[20];
          bus_reset_armed = 1'b1;
          bus_reset_armed_cycle = cycle;
        end
        CMD_V_STALL: v_stall_pct[k] = int'(argument);
        CMD_S_STALL: s_stall_pct = int'(argument);
        CMD_S_TOGGLE: begin
          s_toggle_low = int'(argument[7:0]);
          s_toggle_high = int'(argument[15:8]);
          s_toggle_phase = 0;
        end
        CMD_N_STALL: through_gap_pct = int'(argument);
        CMD_THROUGH: begin
          through_left = through_left + int'(argument[15:0]);
          through_max_length = int'(argument[31:16]);
        end
        CMD_LATENCY: latency_window = argument[0];
        CMD_HELD: begin
          $display("cycle %0d: %0d through beats inside the column, rpt_n_ready %0d", cycle, through_queue.size(),
                   rpt_n_ready);
          if (through_queue.size() != int'(argument) || rpt_n_ready)
            fail($sformatf("%0d through beats inside the column with rpt_n_ready %0d, %0d expected with it low",
                           through_queue.size(), rpt_n_ready, argument));
        end
        CMD_RATE, CMD_FIGURE_RATE: begin
          if (check_count < CHECK_DEPTH) begin
            check_code[check_count] = code;
            check_link[check_count] = k;
            check_sounding[check_count] = int'(argument[7:0]);
            check_high[check_count] = longint'(argument[55:32]);
            check_count++;
          end
        end
        CMD_FLUSH: begin
          if (check_count < CHECK_DEPTH) begin
            check_code[check_count] = code;
            check_link[check_count] = k;
            check_sounding[check_count] = int'(argument[7:0]);
            check_reference[check_count] = int'(argument[15:8]);
            check_low[check_count] = longint'(argument[31:16]);
            check_high[check_count] = longint'(argument[47:32]);
            check_count++;
          end
        end
        default: fail($sformatf("link %0d: unknown command %h in the case", k, word));
      endcase
      vin_index[k]++;
    end
  endtask

  function automatic bit through_busy();
    return through_left > 0 || n_holding || n_beat != 0 || through_queue.size() > 0;
  endfunction

  function automatic bit v_wait_done(int k);
    int link;
    link = v_wait_link[k];
    if (v_wait_local[k] > 0 && skip_abort(link, rpt_index[link]) < v_wait_local[k])
      return 1'b0;
    if (v_wait_until[k] > 0 && cycle < v_wait_until[k])
      return 1'b0;
    if (v_wait_align[k] > 0 && cycle % v_wait_align[k] != 0)
      return 1'b0;
    if (v_wait_through[k] && through_busy())
      return 1'b0;
    if (v_wait_sync[k] > 0)
      for (int j = 0; j < LINKS; j++)
        if (!v_ended[j] && sync_reached[j] < v_wait_sync[k])
          return 1'b0;
    return 1'b1;
  endfunction

  // Sounding bookkeeping from accepted beats
  task automatic v_accept(int k);
    longint at;
    int s;
    at = cycle + 1;
    v_accepted[k]++;
    if (trace)
      $display("cycle %0d: link %0d V beat type %0d last %0d data %h", at, k, v_type[k], v_last[k],
               v_data[k]);
    if (v_type[k] == 2'd2 && beat_in_packet[k] == 0) begin
      s = sounding_count[k];
      if (s < SOUNDING_DEPTH) begin
        first_tone_cycle[k][s] = -1;
        last_tone_cycle[k][s] = -1;
        tone_count[k][s] = 0;
        header_cycle[k][s] = at;
        header_token[k][s] = v_data[k][7:0];
      end
      sounding_count[k]++;
    end
    s = sounding_count[k] - 1;
    if (v_type[k] == 2'd0 && s >= 0 && s < SOUNDING_DEPTH) begin
      if (beat_in_packet[k] == 0 && first_tone_cycle[k][s] < 0)
        first_tone_cycle[k][s] = at;
      if (v_last[k]) begin
        last_tone_cycle[k][s] = at;
        tone_count[k][s]++;
      end
    end
    if (v_last[k])
      beat_in_packet[k] = 0;
    else
      beat_in_packet[k]++;
  endtask

  // One V stream source, stepped at the falling edge
  task automatic v_source(int k);
    logic [63:0] word;
    logic [63:0] noise;
    if (!v_holding[k] && !v_ended[k]) begin
      if (v_waiting[k] && v_wait_done(k)) begin
        v_waiting[k] = 1'b0;
        v_wait_local[k] = 0;
        v_wait_until[k] = 0;
        v_wait_through[k] = 1'b0;
        v_wait_sync[k] = 0;
        v_wait_align[k] = 0;
      end
      if (!v_waiting[k])
        v_next_command(k);
      if (!v_waiting[k] && !v_ended[k]) begin
        word = vin_word(k, vin_index[k]);
        if (v_idle[k] < 0)
          v_idle[k] = int'(word[58:51]);
        if (v_idle[k] > 0)
          v_idle[k]--;
        else if (!chance(v_stall_pct[k])) begin
          v_holding[k] = 1'b1;
          v_data[k] = word[47:0];
          v_last[k] = word[48];
          v_type[k] = word[50:49];
        end
      end
    end
    v_valid[k] = v_holding[k];

    // Data are undefined while valid is low, so the bench changes them
    if (!v_holding[k]) begin
      noise = next_random();
      v_data[k] = noise[47:0];
      v_type[k] = noise[49:48];
      v_last[k] = noise[50];
    end

    // Link reset, asserted while the V port is in a transfer
    if (reset_armed[k] && v_holding[k] && v_ready[k] && reset_low_left[k] == 0) begin
      rst_n[k] = 1'b0;
      reset_low_left[k] = reset_length[k];
      reset_armed[k] = 1'b0;
      reset_flow_check[k] = reset_flow[k];
      reset_other_beats[k] = 0;
      reset_count++;
      $display("cycle %0d: rst%0d_n low for %0d cycles", cycle + 1, k, reset_length[k]);
    end
  endtask

  // One step of every port, taken at the falling edge for the next rising edge
  task automatic step();
    bit v_fire [LINKS];
    bit n_fire;
    bit s_fire;
    logic [95:0] s_data;

    // Ports closed while their logic is in reset
    for (int k = 0; k < LINKS; k++)
      if (!rst_q[k] && v_ready[k])
        fail($sformatf("v%0d_ready high while rst%0d_n is registered low", k, k));
    if (!bus_rst_q && rpt_n_ready)
      fail("rpt_n_ready high while bus_rst_n is registered low");
    if (!bus_rst_q && rpt_s_valid)
      fail("rpt_s_valid high while bus_rst_n is registered low");

    // Valid held with stable data until it is taken
    if (s_hold_valid && bus_rst_q) begin
      if (!rpt_s_valid)
        fail("rpt_s_valid fell before its beat was taken");
      else if (rpt_s_data != s_hold_data)
        fail($sformatf("rpt_s_data changed from %h to %h before it was taken", s_hold_data, rpt_s_data));
    end

    // First cycle after each reset: the port must take the waiting transfer
    for (int k = 0; k < LINKS; k++) begin
      if (reset_first_check[k] && rst_q[k]) begin
        reset_first_check[k] = 1'b0;
        if (!v_ready[k])
          fail($sformatf("v%0d_ready low in the first cycle after rst%0d_n ends", k, k));
        else
          $display("cycle %0d: first cycle after rst%0d_n, v%0d_ready high, V beat %0s", cycle + 1, k, k,
                   v_holding[k] ? "taken" : "not offered");
      end
    end
    if (bus_reset_first_check && bus_rst_q) begin
      bus_reset_first_check = 1'b0;
      if (!rpt_n_ready)
        fail("rpt_n_ready low in the first cycle after bus_rst_n ends");
      else
        $display("cycle %0d: first cycle after bus_rst_n, rpt_n_ready high, through beat %0s", cycle + 1,
                 n_holding ? "taken" : "not offered");
    end

    // Cleanup once a reset has been registered
    if (bus_rst_q_last && !bus_rst_q)
      bus_reset_cleanup();
    bus_rst_q_last = bus_rst_q;
    for (int k = 0; k < LINKS; k++) begin
      if (rst_q_last[k] && !rst_q[k]) begin
        link_reset_pending[k] = entry_flag(k, skip_abort(k, rpt_index[k]), FLAG_VICTIM);
        victim_beats_after[k] = 0;

        // The south slice of the last link empties its skid entry at an edge with rpt_s_ready
        // high, which leaves one beat. The slices of the other links are out of sight.
        if (k == LINKS - 1)
          victim_beats_limit[k] = rpt_s_ready ? 1 : 2;
        else
          victim_beats_limit[k] = 2 + INSTANCE_BEATS * (LINKS - 1 - k);
        beat_in_packet[k] = 0;
      end
      rst_q_last[k] = rst_q[k];
    end

    // Reset pins
    for (int k = 0; k < LINKS; k++) begin
      if (reset_low_left[k] > 0) begin
        reset_low_left[k]--;
        if (reset_low_left[k] == 0) begin
          rst_n[k] = 1'b1;
          reset_first_check[k] = 1'b1;
          if (reset_flow_check[k]) begin
            reset_flow_check[k] = 1'b0;
            $display("cycle %0d: %0d beats of other sources left rpt_s while rst%0d_n was low", cycle + 1,
                     reset_other_beats[k], k);
            if (reset_other_beats[k] == 0)
              fail($sformatf("the report bus stopped while rst%0d_n was low", k));
          end
        end
      end
    end
    if (bus_reset_low_left > 0) begin
      bus_reset_low_left--;
      if (bus_reset_low_left == 0) begin
        bus_rst_n = 1'b1;
        bus_reset_first_check = 1'b1;
      end
    end

    // South sink
    if (s_toggle_low > 0) begin
      rpt_s_ready = s_toggle_phase >= s_toggle_low;
      s_toggle_phase = (s_toggle_phase + 1) % (s_toggle_low + s_toggle_high);
    end else
      rpt_s_ready = !chance(s_stall_pct);
    s_fire = rpt_s_valid && rpt_s_ready;
    s_data = rpt_s_data;
    s_hold_valid = rpt_s_valid && !rpt_s_ready;
    s_hold_data = rpt_s_data;

    // North source
    if (!n_holding) begin
      if (n_beat == 0 && through_left > 0 && !chance(through_gap_pct)) begin
        logic [63:0] value;
        value = next_random();
        n_length = 1 + int'(value[31:0] % 32'(through_max_length));
        n_holding = 1'b1;
      end else if (n_beat != 0 && !chance(through_gap_pct)) begin
        n_holding = 1'b1;
      end
      if (n_holding)
        rpt_n_data = through_beat(through_packet_number, n_beat, n_length);
    end
    rpt_n_valid = n_holding;
    if (!n_holding) begin
      logic [127:0] noise;
      noise = {next_random(), next_random()};
      rpt_n_data = noise[95:0];
    end
    n_fire = rpt_n_valid && rpt_n_ready;

    // Report bus reset, asserted while both report ports transfer, while rpt_s transfers a beat
    // inside a local packet of the given link, or at once
    if (bus_reset_armed && bus_reset_low_left == 0) begin
      bit hit;
      case (bus_reset_mode)
        BUS_RESET_LOCAL: hit = s_fire && s_source == bus_reset_link && !rpt_s_data[94];
        BUS_RESET_NOW: hit = 1'b1;
        default: hit = s_fire && n_fire;
      endcase
      if (hit) begin
        bus_rst_n = 1'b0;
        bus_reset_low_left = bus_reset_length;
        bus_reset_armed = 1'b0;
        bus_reset_clearing = bus_reset_clears;
        bus_reset_count++;
        $display("cycle %0d: bus_rst_n low for %0d cycles, rpt_n_valid %0d rpt_n_ready %0d, rpt_s_valid %0d rpt_s_ready %0d, rpt_s in a packet of source %0d",
                 cycle + 1, bus_reset_length, rpt_n_valid, rpt_n_ready, rpt_s_valid, rpt_s_ready, s_source);
      end else if (cycle - bus_reset_armed_cycle > 20000) begin
        fail("bus_rst_n could not be asserted in the requested state");
        bus_reset_armed = 1'b0;
      end
    end

    // V stream sources
    for (int k = 0; k < LINKS; k++) begin
      v_source(k);
      v_fire[k] = v_valid[k] && v_ready[k];
    end

    // Transfers at the next rising edge
    if (s_fire)
      south_beat(s_data);
    if (n_fire) begin
      through_queue.push_back(rpt_n_data);
      through_cycle_queue.push_back(cycle + 1);

      // Three instances of three slices of two entries each
      if (through_queue.size() > LINKS * INSTANCE_BEATS)
        fail($sformatf("%0d through beats inside the column, at most %0d fit", through_queue.size(),
                       LINKS * INSTANCE_BEATS));
      n_holding = 1'b0;
      n_beat++;
      if (n_beat == n_length) begin
        n_beat = 0;
        through_left--;
        through_packet_number++;
      end
    end
    for (int k = 0; k < LINKS; k++) begin
      if (v_fire[k]) begin
        v_accept(k);
        v_holding[k] = 1'b0;
        v_idle[k] = -1;
        vin_index[k]++;
      end
    end

    if (s_fire || n_fire || v_fire[0] || v_fire[1] || v_fire[2])
      idle_cycles = 0;
    else
      idle_cycles++;
  endtask

  function automatic bit run_done();
    for (int k = 0; k < LINKS; k++)
      if (!v_ended[k] || v_holding[k] || reset_low_left[k] != 0 || reset_armed[k] || !link_complete(k))
        return 1'b0;
    return !through_busy() && bus_reset_low_left == 0 && !bus_reset_armed && s_source == SOURCE_NONE;
  endfunction

  // End of run: deferred checks and figures
  task automatic final_checks();
    real rate;
    real slowest;
    int index;
    slowest = 0.0;
    for (int k = 0; k < LINKS; k++) begin
      index = skip_abort(k, rpt_index[k]);
      if (!entry_end(k, index))
        fail($sformatf("link %0d local report incomplete: entry %0d of %0d not seen (expected %h)", k,
                       index, expected_local_beats(k), entry_data(k, index)));
    end
    if (s_source != SOURCE_NONE)
      fail("rpt_s ended inside a packet");
    if (through_queue.size() > 0)
      fail($sformatf("%0d through beats never reached rpt_s", through_queue.size()));
    if (latency_count > 0) begin
      $display("report latency through the column over %0d through beats: min %0d max %0d", latency_count,
               latency_min, latency_max);
      $display("FIGURE column_rpt_latency %0d", latency_max);
      if (latency_max > LINKS * INSTANCE_LATENCY_LIMIT)
        fail($sformatf("through beats took up to %0d cycles, at most %0d allowed", latency_max,
                       LINKS * INSTANCE_LATENCY_LIMIT));
    end
    for (int i = 0; i < check_count; i++) begin
      int k;
      int s;
      k = check_link[i];
      s = check_sounding[i];

      // From the header that closes a sounding to its report header at rpt_s
      if (check_code[i] == CMD_FLUSH) begin
        int r;
        longint latency;
        longint reference;
        r = check_reference[i];
        if (s + 1 >= sounding_count[k] || r + 1 >= sounding_count[k] || s + 1 >= SOUNDING_DEPTH
            || r + 1 >= SOUNDING_DEPTH || report_cycle[k][header_token[k][s]] < 0
            || report_cycle[k][header_token[k][r]] < 0) begin
          fail($sformatf("link %0d: close of soundings %0d and %0d cannot be measured", k, s, r));
          continue;
        end
        latency = report_cycle[k][header_token[k][s]] - header_cycle[k][s + 1];
        reference = report_cycle[k][header_token[k][r]] - header_cycle[k][r + 1];
        $display("link %0d soundings %0d and %0d: report header %0d and %0d cycles after the closing header, difference %0d (allowed %0d to %0d)",
                 k, s, r, latency, reference, latency - reference, check_low[i], check_high[i]);
        if (latency - reference < check_low[i] || latency - reference > check_high[i])
          fail($sformatf("link %0d sounding %0d reports %0d cycles after sounding %0d from its close, allowed %0d to %0d",
                         k, s, latency - reference, r, check_low[i], check_high[i]));
        continue;
      end

      if (s >= sounding_count[k] || s >= SOUNDING_DEPTH || tone_count[k][s] == 0) begin
        fail($sformatf("link %0d sounding %0d has no tones to measure", k, s));
        continue;
      end
      rate = real'(last_tone_cycle[k][s] - first_tone_cycle[k][s] + 1) / real'(tone_count[k][s]);
      $display("link %0d sounding %0d: %0d tones in %0d cycles, %0.3f cycles per tone", k, s, tone_count[k][s],
               last_tone_cycle[k][s] - first_tone_cycle[k][s] + 1, rate);
      if (check_code[i] == CMD_FIGURE_RATE && rate > slowest)
        slowest = rate;
      if (rate * 1000.0 > real'(check_high[i]))
        fail($sformatf("link %0d sounding %0d runs at %0.3f cycles per tone, at most %0.3f allowed", k, s, rate,
                       real'(check_high[i]) / 1000.0));
    end
    if (slowest > 0.0)
      $display("FIGURE cycles_per_tone %0.3f", slowest);
  endtask

  task automatic print_summary();
    for (int k = 0; k < LINKS; k++)
      $display("link %0d: %0d V beats, %0d local beats checked, %0d packets, %0d aborted, %0d removed, %0d lost at the bus reset",
               k, v_accepted[k], local_seen[k], packet_number[k], aborts_seen[k], removed_seen[k], lost_seen[k]);
    $display("test %s: %0d cycles, %0d through beats in %0d packets, %0d source changes at rpt_s, %0d link resets, %0d bus resets, %0d errors",
             test_name, cycle, through_seen, through_packets_seen, packet_switches, reset_count, bus_reset_count,
             errors);
  endtask

  initial begin
    bit loaded;
    int unsigned seed;
    errors = 0;
    cycle = 0;
    running = 1'b0;
    finishing = 1'b0;
    seed = 1;
    watchdog_cycles = 20000;
    max_cycles = 200000;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/column";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    trace = $test$plusargs("trace");
    random_state = 64'h9e3779b97f4a7c15 ^ {32'd0, seed};

    bus_rst_n = 1'b0;
    bus_rst_q_last = 1'b0;
    rpt_n_valid = 1'b0;
    rpt_n_data = '0;
    rpt_s_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int k = 0; k < LINKS; k++) begin
      rst_n[k] = 1'b0;
      rst_q_last[k] = 1'b0;
      v_valid[k] = 1'b0;
      v_data[k] = '0;
      v_type[k] = '0;
      v_last[k] = 1'b0;
      vin_index[k] = 0;
      v_holding[k] = 1'b0;
      v_idle[k] = -1;
      v_stall_pct[k] = 0;
      v_waiting[k] = 1'b0;
      v_wait_local[k] = 0;
      v_wait_link[k] = k;
      v_wait_until[k] = 0;
      v_wait_through[k] = 1'b0;
      v_wait_sync[k] = 0;
      v_wait_align[k] = 0;
      sync_reached[k] = 0;
      v_ended[k] = 1'b0;
      v_accepted[k] = 0;
      reset_length[k] = 0;
      reset_flow[k] = 1'b0;
      reset_armed[k] = 1'b0;
      reset_low_left[k] = 0;
      reset_first_check[k] = 1'b0;
      reset_flow_check[k] = 1'b0;
      reset_other_beats[k] = 0;
      sounding_count[k] = 0;
      beat_in_packet[k] = 0;
      rpt_index[k] = 0;
      rpt_packet_start[k] = 0;
      for (int token = 0; token < 256; token++)
        report_cycle[k][token] = -1;
      local_seen[k] = 0;
      packet_number[k] = 0;
      link_reset_pending[k] = 1'b0;
      victim_beats_after[k] = 0;
      victim_beats_limit[k] = 2;
      aborts_seen[k] = 0;
      removed_seen[k] = 0;
      lost_seen[k] = 0;
    end
    reset_count = 0;
    bus_reset_armed = 1'b0;
    bus_reset_clears = 1'b0;
    bus_reset_clearing = 1'b0;
    bus_reset_low_left = 0;
    bus_reset_first_check = 1'b0;
    bus_reset_count = 0;
    check_count = 0;
    through_left = 0;
    through_max_length = 1;
    through_gap_pct = 0;
    n_beat = 0;
    n_length = 1;
    n_holding = 1'b0;
    through_packet_number = 0;
    through_seen = 0;
    through_packets_seen = 0;
    s_stall_pct = 0;
    s_toggle_low = 0;
    s_toggle_high = 0;
    s_toggle_phase = 0;
    s_source = SOURCE_NONE;
    last_source = SOURCE_NONE;
    packet_switches = 0;
    s_hold_valid = 1'b0;
    latency_window = 1'b0;
    latency_max = 0;
    latency_min = 1000000;
    latency_count = 0;
    idle_cycles = 0;

    loaded = load_case();
    if (!loaded) begin
      $display("BENCH FAIL");
      $finish;
    end
    $display("test %s: %0d, %0d and %0d local report beats expected from links 0, 1 and 2", test_name,
             expected_local_beats(0), expected_local_beats(1), expected_local_beats(2));

    // Every reset from power-up, released together
    @(negedge clk);
    repeat (8) begin
      @(negedge clk);
      if (v_ready[0] || v_ready[1] || v_ready[2] || rpt_n_ready || rpt_s_valid)
        fail("a port is open during the power-up reset");
    end
    bus_rst_q_last = bus_rst_q;
    for (int k = 0; k < LINKS; k++) begin
      rst_q_last[k] = rst_q[k];
      rst_n[k] = 1'b1;
    end
    bus_rst_n = 1'b1;
    @(negedge clk);
    running = 1'b1;
  end

  // Every output comes from a flop, so none may move while the inputs change at the falling edge
  logic settled_v_ready [LINKS];
  logic settled_rpt_n_ready;
  logic settled_rpt_s_valid;
  logic [95:0] settled_rpt_s_data;

  always @(negedge clk) begin
    if (running) begin
      for (int k = 0; k < LINKS; k++)
        settled_v_ready[k] = v_ready[k];
      settled_rpt_n_ready = rpt_n_ready;
      settled_rpt_s_valid = rpt_s_valid;
      settled_rpt_s_data = rpt_s_data;
      #(period_ns / 4.0);
      if (v_ready[0] !== settled_v_ready[0] || v_ready[1] !== settled_v_ready[1]
          || v_ready[2] !== settled_v_ready[2] || rpt_n_ready !== settled_rpt_n_ready
          || rpt_s_valid !== settled_rpt_s_valid || rpt_s_data !== settled_rpt_s_data)
        fail("an output changed between rising edges, after an input changed");
    end
  end

  always @(negedge clk) begin
    if (running) begin
      step();
      if (!finishing && run_done()) begin
        finishing = 1'b1;
        finish_count = 200;
      end
      if (finishing) begin
        finish_count--;
        if (finish_count == 0) begin
          running = 1'b0;
          final_checks();
          print_summary();
          if (errors == 0)
            $display("BENCH PASS");
          else
            $display("BENCH FAIL");
          $finish;
        end
      end
      if (idle_cycles > watchdog_cycles || cycle > max_cycles) begin
        running = 1'b0;
        $display("watchdog: no transfer for %0d cycles at cycle %0d (inputs at %0d %0d %0d, reports at %0d %0d %0d, %0d through beats in flight)",
                 idle_cycles, cycle, vin_index[0], vin_index[1], vin_index[2], rpt_index[0], rpt_index[1],
                 rpt_index[2], through_queue.size());
        final_checks();
        print_summary();
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

endmodule
