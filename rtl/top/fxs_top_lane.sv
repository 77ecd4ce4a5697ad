// Input and credit output registers of one MAC lane at the west edge
module fxs_top_lane (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             lane_in_use,

  input  logic [1:0]       mac_valid,
  input  logic [4:0]       mac_client,
  input  logic [65:0]      mac_block0,
  input  logic [65:0]      mac_block1,

  output logic [1:0]       lane_valid,
  output logic [4:0]       lane_client,
  output logic [65:0]      lane_block0,
  output logic [65:0]      lane_block1,

  input  logic [7:0]       credit_select,
  input  logic [7:0]       init_select,
  input  logic [7:0][2:0]  column_credit_valid,
  input  logic [7:0][14:0] column_credit_client,
  input  logic [7:0]       column_credit_revoke,
  input  logic [7:0]       column_credit_ready,

  output logic [2:0]       mac_credit_valid,
  output logic [14:0]      mac_credit_client,
  output logic             mac_credit_revoke,
  output logic             mac_credit_init
);

  // Local reset stage
  // The lanes spread along the west edge, so we repeat the reset once here.
  // A lane leaves reset a cycle after the spine.
  logic local_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_rst_n <= 1'b0;
    end else begin
      local_rst_n <= 1'b1;
    end
  end

  // Input clock gate
  // The enable is open during reset, so the gated valid register is cleared.
  logic clock_enable;
  logic gated_clk;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      clock_enable <= 1'b1;
    end else begin
      clock_enable <= lane_in_use;
    end
  end

  fxs_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gclk        (gated_clk)
  );

  // Input registers
  always_ff @(posedge gated_clk) begin
    if (!local_rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= mac_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    lane_client <= mac_client;
    lane_block0 <= mac_block0;
    lane_block1 <= mac_block1;
  end

  // Credit selection
  // At most one select bit is set, because an enable with a lane that is in use is refused.
  logic [7:0]  credit_select_q;
  logic [7:0]  init_select_q;
  logic [2:0]  credit_valid_next;
  logic [14:0] credit_client_next;
  logic        credit_revoke_next;
  logic        credit_init_next;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      credit_select_q <= '0;
      init_select_q <= '0;
    end else begin
      credit_select_q <= credit_select;
      init_select_q <= init_select;
    end
  end

  always_comb begin
    credit_valid_next = '0;
    credit_client_next = '0;
    for (int p = 0; p < 8; p++) begin
      credit_valid_next = credit_valid_next | (column_credit_valid[p] & {3{credit_select_q[p]}});
      credit_client_next = credit_client_next | (column_credit_client[p] & {15{credit_select_q[p]}});
    end
  end

  assign credit_revoke_next = |(column_credit_revoke & credit_select_q);
  assign credit_init_next = ~|(column_credit_ready & init_select_q);

  // Credit output register
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      mac_credit_valid <= '0;
      mac_credit_revoke <= 1'b0;
      mac_credit_init <= 1'b1;
    end else begin
      mac_credit_valid <= credit_valid_next;
      mac_credit_revoke <= credit_revoke_next;
      mac_credit_init <= credit_init_next;
    end
  end

  always_ff @(posedge clk) begin
    mac_credit_client <= credit_client_next;
  end

endmodule
