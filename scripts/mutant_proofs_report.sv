// Reader with the merge and with a mutant of the merge, on the same inputs and bank read data
module report_pair (
  input  logic             clk,
  input  logic             rst_q_n,
  input  logic             bus_rst_q_n,
  input  logic [1:0]       cfg_link_id,
  input  logic             end_written,
  input  logic             snd_close,
  input  logic [7:0]       snd_token,
  input  logic [2:0]       snd_chains,
  input  logic [8:0]       snd_rows,
  input  logic [3:0]       snd_status,
  input  logic             snd_flushed,
  input  logic [3:0][81:0] bank_data,
  input  logic             bank_write,
  input  logic             through_valid,
  input  logic [95:0]      through_data,
  input  logic             rpt_s_ready
);

  logic [98:0] ports [2];
  logic [10:0] reads [2];
  logic [10:0] reads_q [2];
  logic        sending [2];
  logic        fetch_word [2];

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic        read_enable, local_valid, local_ready, local_delivered;
    logic        rpt_idle, through_ready, rpt_s_valid;
    logic [1:0]  read_chain;
    logic [7:0]  read_tone;
    logic [95:0] local_data, rpt_s_data;

    cbf_report_reader_kept u_reader (
      .clk, .rst_q_n, .bus_rst_q_n, .scan_en(1'b0), .cfg_link_id, .end_written, .snd_close,
      .snd_token, .snd_chains, .snd_rows, .snd_status, .snd_flushed, .rpt_idle, .read_enable,
      .read_chain, .read_tone, .bank_data, .local_valid, .local_data, .local_ready,
      .local_delivered, .kept_sending(sending[copy]), .kept_fetch_word(fetch_word[copy])
    );

    if (copy == 0) begin : g_gold
      cbf_report_merge_gold u_merge (
        .clk, .rst_q_n, .bus_rst_q_n, .scan_en(1'b0), .through_valid, .through_data,
        .through_ready, .local_valid, .local_data, .local_ready, .local_delivered, .rpt_s_valid,
        .rpt_s_data, .rpt_s_ready
      );
    end else begin : g_mutant
      cbf_report_merge_mutant u_merge (
        .clk, .rst_q_n, .bus_rst_q_n, .scan_en(1'b0), .through_valid, .through_data,
        .through_ready, .local_valid, .local_data, .local_ready, .local_delivered, .rpt_s_valid,
        .rpt_s_data, .rpt_s_ready
      );
    end

    assign ports[copy] = {rpt_s_valid, rpt_s_data, through_ready, rpt_idle};
    assign reads[copy] = {read_enable, read_enable ? {read_chain, read_tone} : 10'd0};

    always_ff @(posedge clk) begin
      reads_q[copy] <= reads[copy];
    end
  end

  // The bank data is shared, so a word may be taken only after the same read in both copies, and
  // a read never meets a write, so the banks hold the same words in both.
  always_comb begin
    no_write_while_sending : assume (!(bank_write && sending[0]));
    same_ports : assert (ports[0] == ports[1]);
    same_read_before_word : assert (!(fetch_word[0] || fetch_word[1]) || reads_q[0] == reads_q[1]);
    no_read_in_write : assert (!(bank_write && (reads[0][10] || reads[1][10])));
  end

endmodule

// Bank 3's upper RAM (u_bank3_high), once as the design drives it and once with the mutant's pins,
// each modelled at one watched word. The watched address is free but constant, so the check
// covers every word. It comes from a port of the report stage, because an undriven net would be
// taken as a constant before it is made free.
module bank_watch (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,
  input  logic        mutant_enable,
  input  logic        mutant_write,
  input  logic [7:0]  mutant_address,
  input  logic [31:0] mutant_write_data,
  input  logic [7:0]  watch
);

  logic [7:0]  watch_q;
  logic        started_q = 1'b0;
  logic [31:0] free_data [2];
  logic [31:0] word_q [2];
  logic [31:0] read_q [2];
  logic        enables [2];
  logic        writes [2];
  logic [7:0]  addresses [2];
  logic [31:0] data [2];
  logic        design_last_q;
  logic        watched_read_q;

  assign enables = '{enable, mutant_enable};
  assign writes = '{write, mutant_write};
  assign addresses = '{address, mutant_address};
  assign data = '{write_data, mutant_write_data};

  always_ff @(posedge clk) begin
    watch_q <= watch;
    started_q <= 1'b1;
  end

  // Read data is free in a cycle without a read and for every other word
  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    always_ff @(posedge clk) begin
      if (enables[copy] && writes[copy] && addresses[copy] == watch) begin
        word_q[copy] <= data[copy];
      end
      if (enables[copy] && !writes[copy] && addresses[copy] == watch) begin
        read_q[copy] <= word_q[copy];
      end else begin
        read_q[copy] <= free_data[copy];
      end
    end
  end

  assign read_data = read_q[0];

  // Last write of the watched word by any chain, and whether the design's RAM took it as well
  always_ff @(posedge clk) begin
    if (write && address == watch) begin
      design_last_q <= enable;
    end
    watched_read_q <= enable && !write && address == watch;
  end

  always_comb begin
    constant_watch : assume (!started_q || watch == watch_q);
    read_after_design_write : assume (!(enable && !write && address == watch) || design_last_q);
    same_read_data : assert (!watched_read_q || read_q[0] == read_q[1]);
  end

endmodule

// The other banks, whose read data is free
module cbf_bank_ram64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);
endmodule

module cbf_bank_ram32 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);
endmodule
