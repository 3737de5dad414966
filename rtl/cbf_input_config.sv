// Configuration registers and the shadow copy that a sounding uses
module cbf_input_config (
  input  logic        clk,
  input  logic        rst_q_n,
  input  logic        scan_en,

  input  logic        write,
  input  logic [1:0]  write_address,
  input  logic [15:0] write_value,
  input  logic        open,

  output logic [15:0] cfg_threshold,
  output logic [2:0]  cfg_hold_limit,
  output logic [2:0]  cfg_weight,
  output logic [1:0]  cfg_link_id
);

  localparam logic [1:0]  LINK_ID_RESET = 2'd0;
  localparam logic [15:0] THRESHOLD_RESET = 16'd0;
  localparam logic [2:0]  HOLD_LIMIT_RESET = 3'd3;
  localparam logic [2:0]  WEIGHT_RESET = 3'd4;

  logic [1:0]  link_id;
  logic [15:0] threshold;
  logic [2:0]  hold_limit;
  logic [2:0]  weight;
  logic [3:0]  select;
  logic [3:0]  register_clk;
  logic        shadow_clk;

  // Register file, one gate per register
  // The gates also open during reset, because the reset value is loaded through them.
  for (genvar k = 0; k < 4; k++) begin : g_gate
    assign select[k] = (write & (write_address == k)) | !rst_q_n;

    cbf_clock_gate u_gate (
      .clk        (clk),
      .enable     (select[k]),
      .test_enable(scan_en),
      .gated_clk  (register_clk[k])
    );
  end

  always_ff @(posedge register_clk[0]) begin
    if (!rst_q_n) begin
      link_id <= LINK_ID_RESET;
    end else begin
      link_id <= write_value[1:0];
    end
  end

  always_ff @(posedge register_clk[1]) begin
    if (!rst_q_n) begin
      threshold <= THRESHOLD_RESET;
    end else begin
      threshold <= write_value;
    end
  end

  always_ff @(posedge register_clk[2]) begin
    if (!rst_q_n) begin
      hold_limit <= HOLD_LIMIT_RESET;
    end else begin
      hold_limit <= write_value[2:0];
    end
  end

  always_ff @(posedge register_clk[3]) begin
    if (!rst_q_n) begin
      weight <= WEIGHT_RESET;
    end else begin
      weight <= write_value[2:0];
    end
  end

  // Shadow copy, loaded when a header opens a sounding
  cbf_clock_gate u_shadow_gate (
    .clk        (clk),
    .enable     (open | !rst_q_n),
    .test_enable(scan_en),
    .gated_clk  (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (!rst_q_n) begin
      cfg_link_id <= LINK_ID_RESET;
      cfg_threshold <= THRESHOLD_RESET;
      cfg_hold_limit <= HOLD_LIMIT_RESET;
      cfg_weight <= WEIGHT_RESET;
    end else begin
      cfg_link_id <= link_id;
      cfg_threshold <= threshold;
      cfg_hold_limit <= hold_limit;
      cfg_weight <= weight;
    end
  end

endmodule
