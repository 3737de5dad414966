// Report reader: builds the local packet from the angle banks once a sounding is complete.
// After snd_close it waits for the word tagged ang_end to be written (or starts at once when
// no flush slot was issued), then emits the header and one angle beat per tone, chain by chain
// in ascending tone order. A bank read is issued only when the two-entry output buffer will
// have room for its data in the next cycle, so beats leave at one a cycle. A bus reset before
// the packet's last beat has left the south pins returns the reader to the header beat.
module cbf_report_reader (
  input  logic             clk,
  input  logic             rst_q_n,
  input  logic             bus_rst_q_n,
  input  logic             scan_en,
  input  logic [1:0]       cfg_link_id,
  input  logic             end_written,
  input  logic             snd_close,
  input  logic [7:0]       snd_token,
  input  logic [2:0]       snd_chains,
  input  logic [8:0]       snd_rows,
  input  logic [3:0]       snd_status,
  input  logic             snd_flushed,
  output logic             rpt_idle,
  output logic             read_enable,
  output logic [1:0]       read_chain,
  output logic [7:0]       read_tone,
  input  logic [3:0][81:0] bank_data,
  output logic             local_valid,
  output logic [95:0]      local_data,
  input  logic             local_ready,
  input  logic             local_delivered
);

  typedef enum logic [1:0] {
    READER_IDLE,
    READER_WAIT,
    READER_SEND
  } reader_state_t;

  reader_state_t state;
  logic          end_seen;
  logic          at_header;
  logic          issued_all;
  logic [8:0]    tone_count;
  logic [1:0]    chain_count;
  logic          tone_last;
  logic          chain_last;
  logic          issue;
  logic          issue_last;
  logic          pop;
  logic          push;
  logic          done;
  logic          restart;
  logic          head_valid;
  logic          second_valid;
  logic [1:0]    occupancy;
  logic          fetch_valid;
  logic          fetch_header;
  logic          fetch_last;
  logic [1:0]    fetch_chain;
  logic [7:0]    fetch_tone;
  logic [81:0]   fetch_word;
  logic [95:0]   push_data;
  logic [95:0]   head_data;
  logic [95:0]   second_data;
  logic          head_load;
  logic          second_load;
  logic          head_clk;
  logic          second_clk;

  // Packet position
  assign tone_last = (tone_count == snd_rows - 9'd1);
  assign chain_last = ({1'b0, chain_count} == snd_chains - 3'd1);
  assign issue_last = at_header ? (snd_rows == 9'd0) : (tone_last && chain_last);
  assign done = issued_all && local_delivered;
  assign restart = !bus_rst_q_n && (state == READER_SEND);

  // A read may start when its data finds a free entry one cycle later.
  assign pop = local_valid && local_ready;
  assign occupancy = {1'b0, head_valid} + {1'b0, second_valid} + {1'b0, fetch_valid};
  assign issue = (state == READER_SEND) && bus_rst_q_n && !issued_all
              && ((occupancy < 2'd2) || ((occupancy == 2'd2) && pop));

  assign read_enable = issue && !at_header;
  assign read_chain = chain_count;
  assign read_tone = tone_count[7:0];

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      state <= READER_IDLE;
      end_seen <= 1'b0;
      rpt_idle <= 1'b1;
    end else begin
      if (end_written)
        end_seen <= 1'b1;
      case (state)
        READER_IDLE: begin
          if (snd_close) begin
            state <= READER_WAIT;
            rpt_idle <= 1'b0;
          end
        end
        READER_WAIT: begin
          if (end_seen || !snd_flushed)
            state <= READER_SEND;
        end
        default: begin
          if (done) begin
            state <= READER_IDLE;
            end_seen <= 1'b0;
            rpt_idle <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q_n || restart || (state != READER_SEND)) begin
      at_header <= 1'b1;
      issued_all <= 1'b0;
      tone_count <= '0;
      chain_count <= '0;
    end else if (issue) begin
      at_header <= 1'b0;
      issued_all <= issue_last;
      if (!at_header) begin
        if (tone_last) begin
          tone_count <= '0;
          chain_count <= chain_count + 2'd1;
        end else begin
          tone_count <= tone_count + 9'd1;
        end
      end
    end
  end

  // Fetch stage, the cycle in which the bank drives its read data
  always_ff @(posedge clk) begin
    if (!rst_q_n || restart)
      fetch_valid <= 1'b0;
    else
      fetch_valid <= issue;
  end

  always_ff @(posedge clk) begin
    fetch_header <= at_header;
    fetch_last <= issue_last;
    fetch_chain <= chain_count;
    fetch_tone <= tone_count[7:0];
  end

  assign fetch_word = bank_data[fetch_chain];

  always_comb begin
    push_data = '0;
    push_data[95] = fetch_header;
    push_data[94] = fetch_last;
    push_data[91:90] = cfg_link_id;
    if (fetch_header) begin
      push_data[35:32] = snd_status;
      push_data[24:16] = snd_rows;
      push_data[10:8] = snd_chains;
      push_data[7:0] = snd_token;
    end else begin
      push_data[93] = fetch_word[81];
      push_data[92] = fetch_word[80];
      push_data[89:88] = fetch_chain;
      push_data[87:80] = fetch_tone;
      push_data[79:0] = fetch_word[79:0];
    end
  end

  // Output buffer, never more than two beats counting the one in fetch
  assign push = fetch_valid;
  assign local_valid = head_valid;
  assign local_data = head_data;
  assign head_load = (push && (!head_valid || pop)) || (pop && second_valid);
  assign second_load = push && head_valid && !pop;

  always_ff @(posedge clk) begin
    if (!rst_q_n || restart) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      head_valid <= (head_valid && !pop) || second_valid || push;
      second_valid <= !pop && (second_valid || (push && head_valid));
    end
  end

  cbf_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  cbf_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_load),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge head_clk) begin
    if (second_valid)
      head_data <= second_data;
    else
      head_data <= push_data;
  end

  always_ff @(posedge second_clk) begin
    second_data <= push_data;
  end

endmodule
