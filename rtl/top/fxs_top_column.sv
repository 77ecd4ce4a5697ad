// Spine column of one PHY, with the registers that face its south edge.
// The crossbar mux picks the steered lane with a one-hot select, which is all
// zero unless the PHY is fed, so the valid and the data are masked together.
// Ingress and credit registers sit behind a clock gate that is open during
// reset and from the start of an enable sequence to the end of a disable.
// The fields that go with a valid load only when a valid passes.
module fxs_top_column (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // sequencer
  input  logic             phy_in_use,
  input  logic             phy_feed,
  input  logic             phy_enable,
  input  logic             phy_hold,
  input  logic [2:0]       steer,

  // lanes
  input  logic [7:0][1:0]  lane_valid,
  input  logic [7:0][4:0]  lane_client,
  input  logic [7:0][65:0] lane_block0,
  input  logic [7:0][65:0] lane_block1,

  // credits towards the lanes
  output logic [2:0]       credit_valid,
  output logic [14:0]      credit_client,
  output logic             credit_revoke,
  output logic             credit_ready,

  // register access
  input  logic             config_request,
  input  logic             config_write,
  input  logic [11:0]      config_addr,
  input  logic [31:0]      config_wdata,
  output logic             config_ack,
  output logic [31:0]      config_rdata,

  // group timer
  input  logic [9:0]       group_period,
  input  logic             group_start,
  input  logic [3:0]       group_start_mf,
  input  logic [7:0]       group_start_index,
  input  logic             command_valid,
  input  logic [3:0]       command_mf,
  input  logic             command_switch,
  input  logic             command_set_period,
  input  logic [9:0]       command_period,
  output logic             overhead_strobe,

  // BIST
  input  logic             bist_mode,
  input  logic             bist_start,
  output logic             bist_done,
  output logic             bist_fail,

  // PCS mask
  output logic             pcs_enable,

  // partition ports
  output logic [1:0]       in_valid,
  output logic [4:0]       in_client,
  output logic [65:0]      in_block0,
  output logic [65:0]      in_block1,
  input  logic [2:0]       cr_valid,
  input  logic [4:0]       cr_client0,
  input  logic [4:0]       cr_client1,
  input  logic [4:0]       cr_client2,
  input  logic             cr_revoke,
  input  logic             cr_ready,
  output logic             cfg_valid,
  output logic             cfg_write,
  output logic [11:0]      cfg_addr,
  output logic [31:0]      cfg_wdata,
  input  logic             cfg_ack,
  input  logic [31:0]      cfg_rdata,
  output logic             cfg_enable,
  output logic             cfg_hold,
  output logic [9:0]       grp_period,
  output logic             grp_start,
  output logic [3:0]       grp_start_mf,
  output logic [7:0]       grp_start_index,
  output logic             grp_cmd_valid,
  output logic [3:0]       grp_cmd_mf,
  output logic             grp_cmd_switch,
  output logic             grp_cmd_set_period,
  output logic [9:0]       grp_cmd_period,
  input  logic             grp_oh,
  output logic             test_mbist,
  output logic             mbist_start,
  input  logic             mbist_done,
  input  logic             mbist_fail
);

  // Local reset stage
  // The column sits far from the reset synchronizer, so we repeat the reset
  // once here. The column leaves reset a cycle after the spine.
  logic local_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_rst_n <= 1'b0;
    end else begin
      local_rst_n <= 1'b1;
    end
  end

  // Column clock gate
  logic clock_enable;
  logic gated_clk;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      clock_enable <= 1'b1;
    end else begin
      clock_enable <= phy_in_use;
    end
  end

  fxs_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gclk        (gated_clk)
  );

  // Crossbar select
  logic [7:0] lane_select;

  always_ff @(posedge gated_clk) begin
    if (!local_rst_n) begin
      lane_select <= '0;
    end else begin
      lane_select <= (8'b1 << steer) & {8{phy_feed}};
    end
  end

  // Crossbar mux
  logic [1:0]  in_valid_next;
  logic [4:0]  in_client_next;
  logic [65:0] in_block0_next;
  logic [65:0] in_block1_next;

  always_comb begin
    in_valid_next = '0;
    in_client_next = '0;
    in_block0_next = '0;
    in_block1_next = '0;
    for (int l = 0; l < 8; l++) begin
      in_valid_next = in_valid_next | (lane_valid[l] & {2{lane_select[l]}});
      in_client_next = in_client_next | (lane_client[l] & {5{lane_select[l]}});
      in_block0_next = in_block0_next | (lane_block0[l] & {66{lane_select[l]}});
      in_block1_next = in_block1_next | (lane_block1[l] & {66{lane_select[l]}});
    end
  end

  // Ingress pipeline register
  always_ff @(posedge gated_clk) begin
    if (!local_rst_n) begin
      in_valid <= '0;
    end else begin
      in_valid <= in_valid_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    in_client <= in_client_next;
    in_block0 <= in_block0_next;
    in_block1 <= in_block1_next;
  end

  // Credit pipeline register
  always_ff @(posedge gated_clk) begin
    if (!local_rst_n) begin
      credit_valid <= '0;
      credit_revoke <= 1'b0;
      credit_ready <= 1'b0;
    end else begin
      credit_valid <= cr_valid;
      credit_revoke <= cr_revoke;
      credit_ready <= cr_ready;
    end
  end

  always_ff @(posedge gated_clk) begin
    credit_client <= {cr_client2, cr_client1, cr_client0};
  end

  // Control port registers
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      cfg_enable <= 1'b0;
      cfg_hold <= 1'b0;
      cfg_valid <= 1'b0;
      grp_period <= 10'd1023;
      grp_start <= 1'b0;
      grp_cmd_valid <= 1'b0;
      test_mbist <= 1'b0;
      mbist_start <= 1'b0;
      pcs_enable <= 1'b0;
    end else begin
      cfg_enable <= phy_enable;
      cfg_hold <= phy_hold;
      cfg_valid <= config_request;
      grp_period <= group_period;
      grp_start <= group_start;
      grp_cmd_valid <= command_valid;
      test_mbist <= bist_mode;
      mbist_start <= bist_start;
      pcs_enable <= phy_feed;
    end
  end

  // Values that travel with a valid
  // These registers load only in a cycle that sends or takes a valid. Any of
  // them may reload when another valid passes, which the partition never
  // sees, as it reads each field only with its own valid.
  logic field_enable;
  logic field_clk;

  assign field_enable = config_request || group_start || command_valid || cfg_ack;

  fxs_clock_gate u_field_clock_gate (
    .clk         (clk),
    .enable      (field_enable),
    .test_enable (scan_en),
    .gclk        (field_clk)
  );

  always_ff @(posedge field_clk) begin
    cfg_write <= config_write;
    cfg_addr <= config_addr;
    cfg_wdata <= config_wdata;
    grp_start_mf <= group_start_mf;
    grp_start_index <= group_start_index;
    grp_cmd_mf <= command_mf;
    grp_cmd_switch <= command_switch;
    grp_cmd_set_period <= command_set_period;
    grp_cmd_period <= command_period;
    config_rdata <= cfg_rdata;
  end

  // Returns from the partition
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      config_ack <= 1'b0;
      overhead_strobe <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      config_ack <= cfg_ack;
      overhead_strobe <= grp_oh;
      bist_done <= mbist_done;
      bist_fail <= mbist_fail;
    end
  end

endmodule
