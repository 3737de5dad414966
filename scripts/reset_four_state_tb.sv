// Four-state reset bench for scripts/reset_four_state (Icarus)
`timescale 1ns/1ps
module reset_four_state_tb;
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        bus_rst_n = 1'b0;
  logic        v_valid = 1'b0;
  logic [47:0] v_data = 'x;
  logic [1:0]  v_type = 'x;
  logic        v_last = 1'bx;
  logic        rpt_n_valid = 1'b0;
  logic [95:0] rpt_n_data = 'x;
  logic        rpt_s_ready = 1'b1;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  wire         v_ready;
  wire         rpt_n_ready;
  wire         rpt_s_valid;
  wire  [95:0] rpt_s_data;
  wire  [7:0]  scan_out;

  cbf dut (
    .clk, .rst_n, .bus_rst_n,
    .v_valid, .v_ready, .v_data, .v_type, .v_last,
    .rpt_n_valid, .rpt_n_data, .rpt_n_ready,
    .rpt_s_valid, .rpt_s_data, .rpt_s_ready,
    .scan_en, .scan_in, .scan_out
  );

  always #0.5 clk = !clk;

  // Checked outputs
  // The link ports belong to rst_n and the report ports to bus_rst_n. A run that resets one
  // domain alone from power-up checks only that domain's ports. The report data must be known
  // whenever rpt_s_valid is high, and scan_out, tied low until the chains are stitched, always.
  bit check_link = 1'b0;
  bit check_bus = 1'b0;
  int unknowns = 0;
  int checks = 0;
  int cycle = 0;
  string phase = "power-up";

  always @(negedge clk) begin
    cycle++;
    if (check_link) begin
      checks++;
      if ($isunknown(v_ready)) begin
        unknowns++;
        if (unknowns <= 20) $display("UNKNOWN cycle %0d (%s): v_ready = %b", cycle, phase, v_ready);
      end
    end
    if (check_bus) begin
      checks++;
      if ($isunknown(rpt_n_ready) || $isunknown(rpt_s_valid)) begin
        unknowns++;
        if (unknowns <= 20)
          $display("UNKNOWN cycle %0d (%s): rpt_n_ready = %b, rpt_s_valid = %b", cycle, phase,
                   rpt_n_ready, rpt_s_valid);
      end
      if (rpt_s_valid === 1'b1 && $isunknown(rpt_s_data)) begin
        unknowns++;
        if (unknowns <= 20)
          $display("UNKNOWN cycle %0d (%s): rpt_s_data = %h while rpt_s_valid", cycle, phase, rpt_s_data);
      end
    end
    if (check_link && check_bus && $isunknown(scan_out)) begin
      unknowns++;
      if (unknowns <= 20) $display("UNKNOWN cycle %0d (%s): scan_out = %b", cycle, phase, scan_out);
    end
  end

  // Traffic
  // Every input beat is known while its valid is high and unknown otherwise, so no control
  // output may depend on data that nobody qualified.
  bit traffic = 1'b0;
  bit hold = 1'b0;
  always @(posedge clk) begin
    #0.1;
    if (hold) begin
      v_valid <= 1'b1;
      v_data <= {$urandom, $urandom};
      v_type <= 2'd0;
      v_last <= 1'b0;
      rpt_n_valid <= 1'b1;
      rpt_n_data <= {$urandom, $urandom, $urandom};
      rpt_s_ready <= 1'b1;
    end else if (!traffic) begin
      v_valid <= 1'b0;
      rpt_n_valid <= 1'b0;
      rpt_s_ready <= 1'b1;
    end else begin
      if (!v_valid || v_ready) begin
        v_valid <= ($urandom % 4) != 0;
        v_data <= {$urandom, $urandom};
        v_type <= $urandom % 4;
        v_last <= ($urandom % 4) == 0;
      end
      if (!rpt_n_valid || rpt_n_ready) begin
        rpt_n_valid <= ($urandom % 3) != 0;
        rpt_n_data <= {$urandom, $urandom, $urandom};
      end
      rpt_s_ready <= ($urandom % 4) != 0;
    end
  end

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #0.2;
  endtask

  // A reset pulse with valid and ready high, then a transfer in the first cycle after it ends.
  task automatic pulse(input bit link, input bit bus);
    @(posedge clk);
    #0.2;
    hold = 1'b1;
    cycles(1);
    if (link) rst_n = 1'b0;
    if (bus) bus_rst_n = 1'b0;
    cycles(4);
    rst_n = 1'b1;
    bus_rst_n = 1'b1;
    cycles(1);
    hold = 1'b0;
  endtask

  string scenario;
  int seed = 7;
  initial begin
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "both";
    void'($urandom(seed));
    if ($test$plusargs("dump")) begin
      $dumpfile("bench.vcd");
      $dumpvars(0, reset_four_state_tb);
    end
    if (scenario == "both") begin
      @(posedge clk);
      #0.2;
      check_link = 1'b1;
      check_bus = 1'b1;
      cycles(4);
      rst_n = 1'b1;
      bus_rst_n = 1'b1;
      phase = "after both resets";
      cycles(20);
      phase = "traffic";
      traffic = 1'b1;
      cycles(200);
      phase = "rst_n alone";
      pulse(1'b1, 1'b0);
      phase = "after rst_n";
      cycles(200);
      phase = "bus_rst_n alone";
      pulse(1'b0, 1'b1);
      phase = "after bus_rst_n";
      cycles(200);
    end else if (scenario == "link") begin
      bus_rst_n = 1'b1;
      @(posedge clk);
      #0.2;
      check_link = 1'b1;
      cycles(4);
      rst_n = 1'b1;
      phase = "after rst_n from power-up";
      cycles(20);
      traffic = 1'b1;
      cycles(100);
    end else if (scenario == "bus") begin
      // The link stays in reset, as an idle link of the column is. A link that was never reset
      // offers an unknown local packet to the merge, which no design of the bus can mask.
      @(posedge clk);
      #0.2;
      check_bus = 1'b1;
      cycles(4);
      bus_rst_n = 1'b1;
      phase = "after bus_rst_n from power-up";
      cycles(20);
      traffic = 1'b1;
      cycles(100);
    end else begin
      $display("ERROR unknown scenario %s", scenario);
      $finish;
    end
    $display("RESULT %s checks %0d unknown %0d", scenario, checks, unknowns);
    $finish;
  end
endmodule
