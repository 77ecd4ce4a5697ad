// Bluefish-FXS top level, with eight fxs_phy placements and the spine logic.
// MAC lanes enter at the west edge and reach the PHYs through a one-hot
// crossbar and a register group in each PHY's spine column, and credits
// return the same way to the lane that feeds the PHY. Per-PHY sequencers
// enable and disable the partitions, the group timer keeps their overhead in
// step, and the register port reaches the top registers and each cfg_ port.
module fxs_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         test_mbist,
  input  logic [33:0]  scan_in,
  output logic [33:0]  scan_out,
  output logic         test_bist_done,
  output logic         test_bist_fail,

  input  logic [15:0]  mac_valid,
  input  logic [39:0]  mac_client,
  input  logic [527:0] mac_block0,
  input  logic [527:0] mac_block1,
  output logic [23:0]  mac_credit_valid,
  output logic [119:0] mac_credit_client,
  output logic [7:0]   mac_credit_revoke,
  output logic [7:0]   mac_credit_init,

  input  logic [7:0]   pcs_ready,
  output logic [7:0]   pcs_valid,
  output logic [527:0] pcs_block0,
  output logic [527:0] pcs_block1,

  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata
);

  // Resets
  // The reg_clk side is also cleared by rst_n, so that no access completes
  // during a core reset, however short, and a request still held when both
  // resets have ended starts afresh.
  logic core_rst_n;
  logic reg_side_rst_n;
  logic reg_reset_in_n;

  assign reg_reset_in_n = rst_n & reg_rst_n;

  fxs_reset_sync #(
    .STAGES (3)
  ) u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  fxs_reset_sync #(
    .STAGES (3)
  ) u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_reset_in_n),
    .rst_n_out (reg_side_rst_n)
  );

  // Register port
  logic        access_valid;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;

  fxs_top_reg_port u_reg_port (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_side_rst_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata)
  );

  // Top registers
  logic [7:0]       config_request;
  logic [7:0]       config_ack;
  logic [7:0][31:0] config_rdata;
  logic [7:0]       enable_request;
  logic [7:0][2:0]  steer;
  logic [7:0]       align_window;
  logic [7:0]       misalign;
  logic [9:0]       period_requested;
  logic [9:0]       period_active;
  logic [7:0]       switch_pending;
  logic [3:0]       mf_count;
  logic             error_period_low;
  logic             error_pending;
  logic             period_write;
  logic             switch_write;
  logic             misalign_write;
  logic             register_bist_start;
  logic [7:0]       bist_done;
  logic [7:0]       bist_fail;

  logic [7:0]       refuse;
  logic [7:0]       in_use;
  logic [7:0]       datapath_enable;
  logic [7:0]       datapath_hold;
  logic [7:0]       start;
  logic [7:0][3:0]  start_mf;
  logic [7:0][7:0]  start_index;
  logic [7:0]       feed;
  logic [7:0]       running;
  logic [7:0]       busy;
  logic [7:0]       group_participate;
  logic [7:0]       group_running;
  logic [7:0]       group_active;
  logic [7:0]       count_strobe;

  fxs_top_registers u_registers (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata[7:0]),
    .access_done       (access_done),
    .access_rdata      (access_rdata),
    .config_request    (config_request),
    .config_ack        (config_ack),
    .config_rdata      (config_rdata),
    .phy_enable        (enable_request),
    .steer             (steer),
    .refuse            (refuse),
    .in_use            (in_use),
    .running           (running),
    .busy              (busy),
    .align_window      (align_window),
    .misalign          (misalign),
    .period_requested  (period_requested),
    .period_active     (period_active),
    .switch_pending    (switch_pending),
    .mf_count          (mf_count),
    .error_period_low (error_period_low),
    .error_pending     (error_pending),
    .period_write      (period_write),
    .switch_write      (switch_write),
    .misalign_write    (misalign_write),
    .bist_start        (register_bist_start),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail)
  );

  // Group multiframe timer
  logic [7:0]       overhead_strobe;
  logic [3:0]       next_mf;
  logic [7:0]       next_index;
  logic             group_open;
  logic [3:0]       open_mf;
  logic [7:0]       open_index;
  logic [7:0]       command_valid;
  logic [7:0]       command_switch;
  logic [3:0]       command_mf;
  logic             command_set_period;
  logic [9:0]       command_period;

  fxs_top_group_timer u_group_timer (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .overhead_strobe    (overhead_strobe),
    .count_strobe       (count_strobe),
    .participate        (group_participate),
    .running            (group_running),
    .group_active       (|group_active),
    .start              (start),
    .align_window       (align_window),
    .period_write       (period_write),
    .period_value       (access_wdata[9:0]),
    .switch_write       (switch_write),
    .switch_value       (access_wdata[7:0]),
    .misalign_write     (misalign_write),
    .misalign_clear     (access_wdata[7:0]),
    .next_mf            (next_mf),
    .next_index         (next_index),
    .group_open         (group_open),
    .open_mf            (open_mf),
    .open_index         (open_index),
    .mf_count           (mf_count),
    .misalign           (misalign),
    .period_requested   (period_requested),
    .period_active      (period_active),
    .switch_pending     (switch_pending),
    .error_period_low  (error_period_low),
    .error_pending      (error_pending),
    .command_valid      (command_valid),
    .command_switch     (command_switch),
    .command_mf         (command_mf),
    .command_set_period (command_set_period),
    .command_period     (command_period)
  );

  // Lane ownership
  // An enable is refused when its lane is held by another PHY, or by a
  // lower-numbered PHY whose enable starts in the same cycle.
  logic [7:0] start_try;
  logic [7:0] conflict;

  assign start_try = enable_request & ~in_use;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      conflict[p] = 1'b0;
      for (int q = 0; q < 8; q++) begin
        if (q != p && steer[q] == steer[p] && (in_use[q] || (q < p && start_try[q]))) begin
          conflict[p] = 1'b1;
        end
      end
    end
  end

  // Group activity
  // This view is a cycle old. Two PHYs that start at once a cycle apart still
  // get the same block number, because the count moves only on strobes.
  logic [7:0] others_active;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      others_active[p] = |(group_active & ~(8'b1 << p));
    end
  end

  // PHY sequencers
  for (genvar p = 0; p < 8; p++) begin : sequencer
    fxs_top_sequencer u_sequencer (
      .clk               (clk),
      .rst_n             (core_rst_n),
      .enable_request    (enable_request[p]),
      .conflict          (conflict[p]),
      .others_active     (others_active[p]),
      .group_open        (group_open),
      .open_mf           (open_mf),
      .open_index        (open_index),
      .next_mf           (next_mf),
      .next_index        (next_index),
      .overhead_strobe   (overhead_strobe[p]),
      .refuse            (refuse[p]),
      .in_use            (in_use[p]),
      .phy_enable        (datapath_enable[p]),
      .phy_hold          (datapath_hold[p]),
      .start             (start[p]),
      .start_mf          (start_mf[p]),
      .start_index       (start_index[p]),
      .feed              (feed[p]),
      .running           (running[p]),
      .busy              (busy[p]),
      .group_participate (group_participate[p]),
      .group_running     (group_running[p]),
      .group_active      (group_active[p]),
      .count_strobe      (count_strobe[p])
    );
  end

  // BIST
  logic bist_mode;
  logic bist_start;

  fxs_top_bist u_bist (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mbist     (test_mbist),
    .register_start (register_bist_start),
    .done           (bist_done),
    .fail           (bist_fail),
    .bist_mode      (bist_mode),
    .bist_start     (bist_start),
    .test_bist_done (test_bist_done),
    .test_bist_fail (test_bist_fail)
  );

  // MAC lanes
  logic [7:0][1:0]  lane_valid;
  logic [7:0][4:0]  lane_client;
  logic [7:0][65:0] lane_block0;
  logic [7:0][65:0] lane_block1;
  logic [7:0][2:0]  column_credit_valid;
  logic [7:0][14:0] column_credit_client;
  logic [7:0]       column_credit_revoke;
  logic [7:0]       column_credit_ready;
  logic [7:0][7:0]  credit_select;
  logic [7:0][7:0]  init_select;
  logic [7:0]       lane_in_use;

  // Lane l returns the credits of the PHY it feeds, and releases
  // mac_credit_init only for a running PHY.
  always_comb begin
    for (int l = 0; l < 8; l++) begin
      for (int p = 0; p < 8; p++) begin
        credit_select[l][p] = steer[p] == 3'(l) && feed[p];
        init_select[l][p] = steer[p] == 3'(l) && running[p];
      end
      lane_in_use[l] = 1'b0;
      for (int p = 0; p < 8; p++) begin
        lane_in_use[l] = lane_in_use[l] || (steer[p] == 3'(l) && in_use[p]);
      end
    end
  end

  for (genvar l = 0; l < 8; l++) begin : lane
    fxs_top_lane u_lane (
      .clk                  (clk),
      .rst_n                (core_rst_n),
      .scan_en              (scan_en),
      .lane_in_use          (lane_in_use[l]),
      .mac_valid            (mac_valid[2*l +: 2]),
      .mac_client           (mac_client[5*l +: 5]),
      .mac_block0           (mac_block0[66*l +: 66]),
      .mac_block1           (mac_block1[66*l +: 66]),
      .lane_valid           (lane_valid[l]),
      .lane_client          (lane_client[l]),
      .lane_block0          (lane_block0[l]),
      .lane_block1          (lane_block1[l]),
      .credit_select        (credit_select[l]),
      .init_select          (init_select[l]),
      .column_credit_valid  (column_credit_valid),
      .column_credit_client (column_credit_client),
      .column_credit_revoke (column_credit_revoke),
      .column_credit_ready  (column_credit_ready),
      .mac_credit_valid     (mac_credit_valid[3*l +: 3]),
      .mac_credit_client    (mac_credit_client[15*l +: 15]),
      .mac_credit_revoke    (mac_credit_revoke[l]),
      .mac_credit_init      (mac_credit_init[l])
    );
  end

  // Partition ports
  logic [7:0][1:0]  phy_in_valid;
  logic [7:0][4:0]  phy_in_client;
  logic [7:0][65:0] phy_in_block0;
  logic [7:0][65:0] phy_in_block1;
  logic [7:0][2:0]  phy_cr_valid;
  logic [7:0][4:0]  phy_cr_client0;
  logic [7:0][4:0]  phy_cr_client1;
  logic [7:0][4:0]  phy_cr_client2;
  logic [7:0]       phy_cr_revoke;
  logic [7:0]       phy_cr_ready;
  logic [7:0]       phy_cfg_valid;
  logic [7:0]       phy_cfg_write;
  logic [7:0][11:0] phy_cfg_addr;
  logic [7:0][31:0] phy_cfg_wdata;
  logic [7:0]       phy_cfg_ack;
  logic [7:0][31:0] phy_cfg_rdata;
  logic [7:0]       phy_cfg_enable;
  logic [7:0]       phy_cfg_hold;
  logic [7:0][9:0]  phy_grp_period;
  logic [7:0]       phy_grp_start;
  logic [7:0][3:0]  phy_grp_start_mf;
  logic [7:0][7:0]  phy_grp_start_index;
  logic [7:0]       phy_grp_cmd_valid;
  logic [7:0][3:0]  phy_grp_cmd_mf;
  logic [7:0]       phy_grp_cmd_switch;
  logic [7:0]       phy_grp_cmd_set_period;
  logic [7:0][9:0]  phy_grp_cmd_period;
  logic [7:0]       phy_grp_oh;
  logic [7:0]       phy_test_mbist;
  logic [7:0]       phy_mbist_start;
  logic [7:0]       phy_mbist_done;
  logic [7:0]       phy_mbist_fail;
  logic [7:0]       phy_pcs_valid;
  logic [7:0][65:0] phy_pcs_block0;
  logic [7:0][65:0] phy_pcs_block1;
  logic [7:0]       pcs_enable;

  // The sequencer knows when it started each PHY, so grp_running is not read.
  logic [7:0]       unused_grp_running;
  logic [1:0]       unused_scan_in;

  assign unused_scan_in = scan_in[33:32];

  // The top's own chains are stitched after synthesis.
  assign scan_out[33:32] = '0;

  // PCS masking
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      pcs_valid[p] = phy_pcs_valid[p] & pcs_enable[p];
      pcs_block0[66*p +: 66] = phy_pcs_block0[p] & {66{pcs_enable[p]}};
      pcs_block1[66*p +: 66] = phy_pcs_block1[p] & {66{pcs_enable[p]}};
    end
  end

  // PHY 0
  fxs_top_column u_col0 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .phy_in_use         (in_use[0]),
    .phy_feed           (feed[0]),
    .phy_enable         (datapath_enable[0]),
    .phy_hold           (datapath_hold[0]),
    .steer              (steer[0]),
    .lane_valid         (lane_valid),
    .lane_client        (lane_client),
    .lane_block0        (lane_block0),
    .lane_block1        (lane_block1),
    .credit_valid       (column_credit_valid[0]),
    .credit_client      (column_credit_client[0]),
    .credit_revoke      (column_credit_revoke[0]),
    .credit_ready       (column_credit_ready[0]),
    .config_request     (config_request[0]),
    .config_write       (access_write),
    .config_addr        (access_addr[11:0]),
    .config_wdata       (access_wdata),
    .config_ack         (config_ack[0]),
    .config_rdata       (config_rdata[0]),
    .group_period       (period_active),
    .group_start        (start[0]),
    .group_start_mf     (start_mf[0]),
    .group_start_index  (start_index[0]),
    .command_valid      (command_valid[0]),
    .command_mf         (command_mf),
    .command_switch     (command_switch[0]),
    .command_set_period (command_set_period),
    .command_period     (command_period),
    .overhead_strobe    (overhead_strobe[0]),
    .bist_mode          (bist_mode),
    .bist_start         (bist_start),
    .bist_done          (bist_done[0]),
    .bist_fail          (bist_fail[0]),
    .pcs_enable         (pcs_enable[0]),
    .in_valid           (phy_in_valid[0]),
    .in_client          (phy_in_client[0]),
    .in_block0          (phy_in_block0[0]),
    .in_block1          (phy_in_block1[0]),
    .cr_valid           (phy_cr_valid[0]),
    .cr_client0         (phy_cr_client0[0]),
    .cr_client1         (phy_cr_client1[0]),
    .cr_client2         (phy_cr_client2[0]),
    .cr_revoke          (phy_cr_revoke[0]),
    .cr_ready           (phy_cr_ready[0]),
    .cfg_valid          (phy_cfg_valid[0]),
    .cfg_write          (phy_cfg_write[0]),
    .cfg_addr           (phy_cfg_addr[0]),
    .cfg_wdata          (phy_cfg_wdata[0]),
    .cfg_ack            (phy_cfg_ack[0]),
    .cfg_rdata          (phy_cfg_rdata[0]),
    .cfg_enable         (phy_cfg_enable[0]),
    .cfg_hold           (phy_cfg_hold[0]),
    .grp_period         (phy_grp_period[0]),
    .grp_start          (phy_grp_start[0]),
    .grp_start_mf       (phy_grp_start_mf[0]),
    .grp_start_index    (phy_grp_start_index[0]),
    .grp_cmd_valid      (phy_grp_cmd_valid[0]),
    .grp_cmd_mf         (phy_grp_cmd_mf[0]),
    .grp_cmd_switch     (phy_grp_cmd_switch[0]),
    .grp_cmd_set_period (phy_grp_cmd_set_period[0]),
    .grp_cmd_period     (phy_grp_cmd_period[0]),
    .grp_oh             (phy_grp_oh[0]),
    .test_mbist         (phy_test_mbist[0]),
    .mbist_start        (phy_mbist_start[0]),
    .mbist_done         (phy_mbist_done[0]),
    .mbist_fail         (phy_mbist_fail[0])
  );

  fxs_phy u_phy0 (
    .clk                (clk),
    .rst_n              (rst_n),
    .in_valid           (phy_in_valid[0]),
    .in_client          (phy_in_client[0]),
    .in_block0          (phy_in_block0[0]),
    .in_block1          (phy_in_block1[0]),
    .cr_valid           (phy_cr_valid[0]),
    .cr_client0         (phy_cr_client0[0]),
    .cr_client1         (phy_cr_client1[0]),
    .cr_client2         (phy_cr_client2[0]),
    .cr_revoke          (phy_cr_revoke[0]),
    .cr_ready           (phy_cr_ready[0]),
    .cfg_valid          (phy_cfg_valid[0]),
    .cfg_write          (phy_cfg_write[0]),
    .cfg_addr           (phy_cfg_addr[0]),
    .cfg_wdata          (phy_cfg_wdata[0]),
    .cfg_ack            (phy_cfg_ack[0]),
    .cfg_rdata          (phy_cfg_rdata[0]),
    .cfg_enable         (phy_cfg_enable[0]),
    .cfg_hold           (phy_cfg_hold[0]),
    .cfg_phy_id         (3'd0),
    .grp_period         (phy_grp_period[0]),
    .grp_start          (phy_grp_start[0]),
    .grp_start_mf       (phy_grp_start_mf[0]),
    .grp_start_index    (phy_grp_start_index[0]),
    .grp_cmd_valid      (phy_grp_cmd_valid[0]),
    .grp_cmd_mf         (phy_grp_cmd_mf[0]),
    .grp_cmd_switch     (phy_grp_cmd_switch[0]),
    .grp_cmd_set_period (phy_grp_cmd_set_period[0]),
    .grp_cmd_period     (phy_grp_cmd_period[0]),
    .grp_oh             (phy_grp_oh[0]),
    .grp_running        (unused_grp_running[0]),
    .test_mbist         (phy_test_mbist[0]),
    .mbist_start        (phy_mbist_start[0]),
    .mbist_done         (phy_mbist_done[0]),
    .mbist_fail         (phy_mbist_fail[0]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[0 +: 4]),
    .scan_out           (scan_out[0 +: 4]),
    .pcs_ready          (pcs_ready[0]),
    .pcs_valid          (phy_pcs_valid[0]),
    .pcs_block0         (phy_pcs_block0[0]),
    .pcs_block1         (phy_pcs_block1[0])
  );

  // PHY 1
  fxs_top_column u_col1 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .phy_in_use         (in_use[1]),
    .phy_feed           (feed[1]),
    .phy_enable         (datapath_enable[1]),
    .phy_hold           (datapath_hold[1]),
    .steer              (steer[1]),
    .lane_valid         (lane_valid),
    .lane_client        (lane_client),
    .lane_block0        (lane_block0),
    .lane_block1        (lane_block1),
    .credit_valid       (column_credit_valid[1]),
    .credit_client      (column_credit_client[1]),
    .credit_revoke      (column_credit_revoke[1]),
    .credit_ready       (column_credit_ready[1]),
    .config_request     (config_request[1]),
    .config_write       (access_write),
    .config_addr        (access_addr[11:0]),
    .config_wdata       (access_wdata),
    .config_ack         (config_ack[1]),
    .config_rdata       (config_rdata[1]),
    .group_period       (period_active),
    .group_start        (start[1]),
    .group_start_mf     (start_mf[1]),
    .group_start_index  (start_index[1]),
    .command_valid      (command_valid[1]),
    .command_mf         (command_mf),
    .command_switch     (command_switch[1]),
    .command_set_period (command_set_period),
    .command_period     (command_period),
    .overhead_strobe    (overhead_strobe[1]),
    .bist_mode          (bist_mode),
    .bist_start         (bist_start),
    .bist_done          (bist_done[1]),
    .bist_fail          (bist_fail[1]),
    .pcs_enable         (pcs_enable[1]),
    .in_valid           (phy_in_valid[1]),
    .in_client          (phy_in_client[1]),
    .in_block0          (phy_in_block0[1]),
    .in_block1          (phy_in_block1[1]),
    .cr_valid           (phy_cr_valid[1]),
    .cr_client0         (phy_cr_client0[1]),
    .cr_client1         (phy_cr_client1[1]),
    .cr_client2         (phy_cr_client2[1]),
    .cr_revoke          (phy_cr_revoke[1]),
    .cr_ready           (phy_cr_ready[1]),
    .cfg_valid          (phy_cfg_valid[1]),
    .cfg_write          (phy_cfg_write[1]),
    .cfg_addr           (phy_cfg_addr[1]),
    .cfg_wdata          (phy_cfg_wdata[1]),
    .cfg_ack            (phy_cfg_ack[1]),
    .cfg_rdata          (phy_cfg_rdata[1]),
    .cfg_enable         (phy_cfg_enable[1]),
    .cfg_hold           (phy_cfg_hold[1]),
    .grp_period         (phy_grp_period[1]),
    .grp_start          (phy_grp_start[1]),
    .grp_start_mf       (phy_grp_start_mf[1]),
    .grp_start_index    (phy_grp_start_index[1]),
    .grp_cmd_valid      (phy_grp_cmd_valid[1]),
    .grp_cmd_mf         (phy_grp_cmd_mf[1]),
    .grp_cmd_switch     (phy_grp_cmd_switch[1]),
    .grp_cmd_set_period (phy_grp_cmd_set_period[1]),
    .grp_cmd_period     (phy_grp_cmd_period[1]),
    .grp_oh             (phy_grp_oh[1]),
    .test_mbist         (phy_test_mbist[1]),
    .mbist_start        (phy_mbist_start[1]),
    .mbist_done         (phy_mbist_done[1]),
    .mbist_fail         (phy_mbist_fail[1])
  );

  fxs_phy u_phy1 (
    .clk                (clk),
    .rst_n              (rst_n),
    .in_valid           (phy_in_valid[1]),
    .in_client          (phy_in_client[1]),
    .in_block0          (phy_in_block0[1]),
    .in_block1          (phy_in_block1[1]),
    .cr_valid           (phy_cr_valid[1]),
    .cr_client0         (phy_cr_client0[1]),
    .cr_client1         (phy_cr_client1[1]),
    .cr_client2         (phy_cr_client2[1]),
    .cr_revoke          (phy_cr_revoke[1]),
    .cr_ready           (phy_cr_ready[1]),
    .cfg_valid          (phy_cfg_valid[1]),
    .cfg_write          (phy_cfg_write[1]),
    .cfg_addr           (phy_cfg_addr[1]),
    .cfg_wdata          (phy_cfg_wdata[1]),
    .cfg_ack            (phy_cfg_ack[1]),
    .cfg_rdata          (phy_cfg_rdata[1]),
    .cfg_enable         (phy_cfg_enable[1]),
    .cfg_hold           (phy_cfg_hold[1]),
    .cfg_phy_id         (3'd1),
    .grp_period         (phy_grp_period[1]),
    .grp_start          (phy_grp_start[1]),
    .grp_start_mf       (phy_grp_start_mf[1]),
    .grp_start_index    (phy_grp_start_index[1]),
    .grp_cmd_valid      (phy_grp_cmd_valid[1]),
    .grp_cmd_mf         (phy_grp_cmd_mf[1]),
    .grp_cmd_switch     (phy_grp_cmd_switch[1]),
    .grp_cmd_set_period (phy_grp_cmd_set_period[1]),
    .grp_cmd_period     (phy_grp_cmd_period[1]),
    .grp_oh             (phy_grp_oh[1]),
    .grp_running        (unused_grp_running[1]),
    .test_mbist         (phy_test_mbist[1]),
    .mbist_start        (phy_mbist_start[1]),
    .mbist_done         (phy_mbist_done[1]),
    .mbist_fail         (phy_mbist_fail[1]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[4 +: 4]),
    .scan_out           (scan_out[4 +: 4]),
    .pcs_ready          (pcs_ready[1]),
    .pcs_valid          (phy_pcs_valid[1]),
    .pcs_block0         (phy_pcs_block0[1]),
    .pcs_block1         (phy_pcs_block1[1])
  );

  // PHY 2
  fxs_top_column u_col2 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .phy_in_use         (in_use[2]),
    .phy_feed           (feed[2]),
    .phy_enable         (datapath_enable[2]),
    .phy_hold           (datapath_hold[2]),
    .steer              (steer[2]),
    .lane_valid         (lane_valid),
    .lane_client        (lane_client),
    .lane_block0        (lane_block0),
    .lane_block1        (lane_block1),
    .credit_valid       (column_credit_valid[2]),
    .credit_client      (column_credit_client[2]),
    .credit_revoke      (column_credit_revoke[2]),
    .credit_ready       (column_credit_ready[2]),
    .config_request     (config_request[2]),
    .config_write       (access_write),
    .config_addr        (access_addr[11:0]),
    .config_wdata       (access_wdata),
    .config_ack         (config_ack[2]),
    .config_rdata       (config_rdata[2]),
    .group_period       (period_active),
    .group_start        (start[2]),
    .group_start_mf     (start_mf[2]),
    .group_start_index  (start_index[2]),
    .command_valid      (command_valid[2]),
    .command_mf         (command_mf),
    .command_switch     (command_switch[2]),
    .command_set_period (command_set_period),
    .command_period     (command_period),
    .overhead_strobe    (overhead_strobe[2]),
    .bist_mode          (bist_mode),
    .bist_start         (bist_start),
    .bist_done          (bist_done[2]),
    .bist_fail          (bist_fail[2]),
    .pcs_enable         (pcs_enable[2]),
    .in_valid           (phy_in_valid[2]),
    .in_client          (phy_in_client[2]),
    .in_block0          (phy_in_block0[2]),
    .in_block1          (phy_in_block1[2]),
    .cr_valid           (phy_cr_valid[2]),
    .cr_client0         (phy_cr_client0[2]),
    .cr_client1         (phy_cr_client1[2]),
    .cr_client2         (phy_cr_client2[2]),
    .cr_revoke          (phy_cr_revoke[2]),
    .cr_ready           (phy_cr_ready[2]),
    .cfg_valid          (phy_cfg_valid[2]),
    .cfg_write          (phy_cfg_write[2]),
    .cfg_addr           (phy_cfg_addr[2]),
    .cfg_wdata          (phy_cfg_wdata[2]),
    .cfg_ack            (phy_cfg_ack[2]),
    .cfg_rdata          (phy_cfg_rdata[2]),
    .cfg_enable         (phy_cfg_enable[2]),
    .cfg_hold           (phy_cfg_hold[2]),
    .grp_period         (phy_grp_period[2]),
    .grp_start          (phy_grp_start[2]),
    .grp_start_mf       (phy_grp_start_mf[2]),
    .grp_start_index    (phy_grp_start_index[2]),
    .grp_cmd_valid      (phy_grp_cmd_valid[2]),
    .grp_cmd_mf         (phy_grp_cmd_mf[2]),
    .grp_cmd_switch     (phy_grp_cmd_switch[2]),
    .grp_cmd_set_period (phy_grp_cmd_set_period[2]),
    .grp_cmd_period     (phy_grp_cmd_period[2]),
    .grp_oh             (phy_grp_oh[2]),
    .test_mbist         (phy_test_mbist[2]),
    .mbist_start        (phy_mbist_start[2]),
    .mbist_done         (phy_mbist_done[2]),
    .mbist_fail         (phy_mbist_fail[2])
  );

  fxs_phy u_phy2 (
    .clk                (clk),
    .rst_n              (rst_n),
    .in_valid           (phy_in_valid[2]),
    .in_client          (phy_in_client[2]),
    .in_block0          (phy_in_block0[2]),
    .in_block1          (phy_in_block1[2]),
    .cr_valid           (phy_cr_valid[2]),
    .cr_client0         (phy_cr_client0[2]),
    .cr_client1         (phy_cr_client1[2]),
    .cr_client2         (phy_cr_client2[2]),
    .cr_revoke          (phy_cr_revoke[2]),
    .cr_ready           (phy_cr_ready[2]),
    .cfg_valid          (phy_cfg_valid[2]),
    .cfg_write          (phy_cfg_write[2]),
    .cfg_addr           (phy_cfg_addr[2]),
    .cfg_wdata          (phy_cfg_wdata[2]),
    .cfg_ack            (phy_cfg_ack[2]),
    .cfg_rdata          (phy_cfg_rdata[2]),
    .cfg_enable         (phy_cfg_enable[2]),
    .cfg_hold           (phy_cfg_hold[2]),
    .cfg_phy_id         (3'd2),
    .grp_period         (phy_grp_period[2]),
    .grp_start          (phy_grp_start[2]),
    .grp_start_mf       (phy_grp_start_mf[2]),
    .grp_start_index    (phy_grp_start_index[2]),
    .grp_cmd_valid      (phy_grp_cmd_valid[2]),
    .grp_cmd_mf         (phy_grp_cmd_mf[2]),
    .grp_cmd_switch     (phy_grp_cmd_switch[2]),
    .grp_cmd_set_period (phy_grp_cmd_set_period[2]),
    .grp_cmd_period     (phy_grp_cmd_period[2]),
    .grp_oh             (phy_grp_oh[2]),
    .grp_running        (unused_grp_running[2]),
    .test_mbist         (phy_test_mbist[2]),
    .mbist_start        (phy_mbist_start[2]),
    .mbist_done         (phy_mbist_done[2]),
    .mbist_fail         (phy_mbist_fail[2]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[8 +: 4]),
    .scan_out           (scan_out[8 +: 4]),
    .pcs_ready          (pcs_ready[2]),
    .pcs_valid          (phy_pcs_valid[2]),
    .pcs_block0         (phy_pcs_block0[2]),
    .pcs_block1         (phy_pcs_block1[2])
  );

  // PHY 3
  fxs_top_column u_col3 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .phy_in_use         (in_use[3]),
    .phy_feed           (feed[3]),
    .phy_enable         (datapath_enable[3]),
    .phy_hold           (datapath_hold[3]),
    .steer              (steer[3]),
    .lane_valid         (lane_valid),
    .lane_client        (lane_client),
    .lane_block0        (lane_block0),
    .lane_block1        (lane_block1),
    .credit_valid       (column_credit_valid[3]),
    .credit_client      (column_credit_client[3]),
    .credit_revoke      (column_credit_revoke[3]),
    .credit_ready       (column_credit_ready[3]),
    .config_request     (config_request[3]),
    .config_write       (access_write),
    .config_addr        (access_addr[11:0]),
    .config_wdata       (access_wdata),
    .config_ack         (config_ack[3]),
    .config_rdata       (config_rdata[3]),
    .group_period       (period_active),
    .group_start        (start[3]),
    .group_start_mf     (start_mf[3]),
    .group_start_index  (start_index[3]),
    .command_valid      (command_valid[3]),
    .command_mf         (command_mf),
    .command_switch     (command_switch[3]),
    .command_set_period (command_set_period),
    .command_period     (command_period),
    .overhead_strobe    (overhead_strobe[3]),
    .bist_mode          (bist_mode),
    .bist_start         (bist_start),
    .bist_done          (bist_done[3]),
    .bist_fail          (bist_fail[3]),
    .pcs_enable         (pcs_enable[3]),
    .in_valid           (phy_in_valid[3]),
    .in_client          (phy_in_client[3]),
    .in_block0          (phy_in_block0[3]),
    .in_block1          (phy_in_block1[3]),
    .cr_valid           (phy_cr_valid[3]),
    .cr_client0         (phy_cr_client0[3]),
    .cr_client1         (phy_cr_client1[3]),
    .cr_client2         (phy_cr_client2[3]),
    .cr_revoke          (phy_cr_revoke[3]),
    .cr_ready           (phy_cr_ready[3]),
    .cfg_valid          (phy_cfg_valid[3]),
    .cfg_write          (phy_cfg_write[3]),
    .cfg_addr           (phy_cfg_addr[3]),
    .cfg_wdata          (phy_cfg_wdata[3]),
    .cfg_ack            (phy_cfg_ack[3]),
    .cfg_rdata          (phy_cfg_rdata[3]),
    .cfg_enable         (phy_cfg_enable[3]),
    .cfg_hold           (phy_cfg_hold[3]),
    .grp_period         (phy_grp_period[3]),
    .grp_start          (phy_grp_start[3]),
    .grp_start_mf       (phy_grp_start_mf[3]),
    .grp_start_index    (phy_grp_start_index[3]),
    .grp_cmd_valid      (phy_grp_cmd_valid[3]),
    .grp_cmd_mf         (phy_grp_cmd_mf[3]),
    .grp_cmd_switch     (phy_grp_cmd_switch[3]),
    .grp_cmd_set_period (phy_grp_cmd_set_period[3]),
    .grp_cmd_period     (phy_grp_cmd_period[3]),
    .grp_oh             (phy_grp_oh[3]),
    .test_mbist         (phy_test_mbist[3]),
    .mbist_start        (phy_mbist_start[3]),
    .mbist_done         (phy_mbist_done[3]),
    .mbist_fail         (phy_mbist_fail[3])
  );

  fxs_phy u_phy3 (
    .clk                (clk),
    .rst_n              (rst_n),
    .in_valid           (phy_in_valid[3]),
    .in_client          (phy_in_client[3]),
    .in_block0          (phy_in_block0[3]),
    .in_block1          (phy_in_block1[3]),
    .cr_valid           (phy_cr_valid[3]),
    .cr_client0         (phy_cr_client0[3]),
    .cr_client1         (phy_cr_client1[3]),
    .cr_client2         (phy_cr_client2[3]),
    .cr_revoke          (phy_cr_revoke[3]),
    .cr_ready           (phy_cr_ready[3]),
    .cfg_valid          (phy_cfg_valid[3]),
    .cfg_write          (phy_cfg_write[3]),
    .cfg_addr           (phy_cfg_addr[3]),
    .cfg_wdata          (phy_cfg_wdata[3]),
    .cfg_ack            (phy_cfg_ack[3]),
    .cfg_rdata          (phy_cfg_rdata[3]),
    .cfg_enable         (phy_cfg_enable[3]),
    .cfg_hold           (phy_cfg_hold[3]),
    .cfg_phy_id         (3'd3),
    .grp_period         (phy_grp_period[3]),
    .grp_start          (phy_grp_start[3]),
    .grp_start_mf       (phy_grp_start_mf[3]),
    .grp_start_index    (phy_grp_start_index[3]),
    .grp_cmd_valid      (phy_grp_cmd_valid[3]),
    .grp_cmd_mf         (phy_grp_cmd_mf[3]),
    .grp_cmd_switch     (phy_grp_cmd_switch[3]),
    .grp_cmd_set_period (phy_grp_cmd_set_period[3]),
    .grp_cmd_period     (phy_grp_cmd_period[3]),
    .grp_oh             (phy_grp_oh[3]),
    .grp_running        (unused_grp_running[3]),
    .test_mbist         (phy_test_mbist[3]),
    .mbist_start        (phy_mbist_start[3]),
    .mbist_done         (phy_mbist_done[3]),
    .mbist_fail         (phy_mbist_fail[3]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[12 +: 4]),
    .scan_out           (scan_out[12 +: 4]),
    .pcs_ready          (pcs_ready[3]),
    .pcs_valid          (phy_pcs_valid[3]),
    .pcs_block0         (phy_pcs_block0[3]),
    .pcs_block1         (phy_pcs_block1[3])
  );

  // PHY 4
  fxs_top_column u_col4 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .phy_in_use         (in_use[4]),
    .phy_feed           (feed[4]),
    .phy_enable         (datapath_enable[4]),
    .phy_hold           (datapath_hold[4]),
    .steer              (steer[4]),
    .lane_valid         (lane_valid),
    .lane_client        (lane_client),
    .lane_block0        (lane_block0),
    .lane_block1        (lane_block1),
    .credit_valid       (column_credit_valid[4]),
    .credit_client      (column_credit_client[4]),
    .credit_revoke      (column_credit_revoke[4]),
    .credit_ready       (column_credit_ready[4]),
    .config_request     (config_request[4]),
    .config_write       (access_write),
    .config_addr        (access_addr[11:0]),
    .config_wdata       (access_wdata),
    .config_ack         (config_ack[4]),
    .config_rdata       (config_rdata[4]),
    .group_period       (period_active),
    .group_start        (start[4]),
    .group_start_mf     (start_mf[4]),
    .group_start_index  (start_index[4]),
    .command_valid      (command_valid[4]),
    .command_mf         (command_mf),
    .command_switch     (command_switch[4]),
    .command_set_period (command_set_period),
    .command_period     (command_period),
    .overhead_strobe    (overhead_strobe[4]),
    .bist_mode          (bist_mode),
    .bist_start         (bist_start),
    .bist_done          (bist_done[4]),
    .bist_fail          (bist_fail[4]),
    .pcs_enable         (pcs_enable[4]),
    .in_valid           (phy_in_valid[4]),
    .in_client          (phy_in_client[4]),
    .in_block0          (phy_in_block0[4]),
    .in_block1          (phy_in_block1[4]),
    .cr_valid           (phy_cr_valid[4]),
    .cr_client0         (phy_cr_client0[4]),
    .cr_client1         (phy_cr_client1[4]),
    .cr_client2         (phy_cr_client2[4]),
    .cr_revoke          (phy_cr_revoke[4]),
    .cr_ready           (phy_cr_ready[4]),
    .cfg_valid          (phy_cfg_valid[4]),
    .cfg_write          (phy_cfg_write[4]),
    .cfg_addr           (phy_cfg_addr[4]),
    .cfg_wdata          (phy_cfg_wdata[4]),
    .cfg_ack            (phy_cfg_ack[4]),
    .cfg_rdata          (phy_cfg_rdata[4]),
    .cfg_enable         (phy_cfg_enable[4]),
    .cfg_hold           (phy_cfg_hold[4]),
    .grp_period         (phy_grp_period[4]),
    .grp_start          (phy_grp_start[4]),
    .grp_start_mf       (phy_grp_start_mf[4]),
    .grp_start_index    (phy_grp_start_index[4]),
    .grp_cmd_valid      (phy_grp_cmd_valid[4]),
    .grp_cmd_mf         (phy_grp_cmd_mf[4]),
    .grp_cmd_switch     (phy_grp_cmd_switch[4]),
    .grp_cmd_set_period (phy_grp_cmd_set_period[4]),
    .grp_cmd_period     (phy_grp_cmd_period[4]),
    .grp_oh             (phy_grp_oh[4]),
    .test_mbist         (phy_test_mbist[4]),
    .mbist_start        (phy_mbist_start[4]),
    .mbist_done         (phy_mbist_done[4]),
    .mbist_fail         (phy_mbist_fail[4])
  );

  fxs_phy u_phy4 (
    .clk                (clk),
    .rst_n              (rst_n),
    .in_valid           (phy_in_valid[4]),
    .in_client          (phy_in_client[4]),
    .in_block0          (phy_in_block0[4]),
    .in_block1          (phy_in_block1[4]),
    .cr_valid           (phy_cr_valid[4]),
    .cr_client0         (phy_cr_client0[4]),
    .cr_client1         (phy_cr_client1[4]),
    .cr_client2         (phy_cr_client2[4]),
    .cr_revoke          (phy_cr_revoke[4]),
    .cr_ready           (phy_cr_ready[4]),
    .cfg_valid          (phy_cfg_valid[4]),
    .cfg_write          (phy_cfg_write[4]),
    .cfg_addr           (phy_cfg_addr[4]),
    .cfg_wdata          (phy_cfg_wdata[4]),
    .cfg_ack            (phy_cfg_ack[4]),
    .cfg_rdata          (phy_cfg_rdata[4]),
    .cfg_enable         (phy_cfg_enable[4]),
    .cfg_hold           (phy_cfg_hold[4]),
    .cfg_phy_id         (3'd4),
    .grp_period         (phy_grp_period[4]),
    .grp_start          (phy_grp_start[4]),
    .grp_start_mf       (phy_grp_start_mf[4]),
    .grp_start_index    (phy_grp_start_index[4]),
    .grp_cmd_valid      (phy_grp_cmd_valid[4]),
    .grp_cmd_mf         (phy_grp_cmd_mf[4]),
    .grp_cmd_switch     (phy_grp_cmd_switch[4]),
    .grp_cmd_set_period (phy_grp_cmd_set_period[4]),
    .grp_cmd_period     (phy_grp_cmd_period[4]),
    .grp_oh             (phy_grp_oh[4]),
    .grp_running        (unused_grp_running[4]),
    .test_mbist         (phy_test_mbist[4]),
    .mbist_start        (phy_mbist_start[4]),
    .mbist_done         (phy_mbist_done[4]),
    .mbist_fail         (phy_mbist_fail[4]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[16 +: 4]),
    .scan_out           (scan_out[16 +: 4]),
    .pcs_ready          (pcs_ready[4]),
    .pcs_valid          (phy_pcs_valid[4]),
    .pcs_block0         (phy_pcs_block0[4]),
    .pcs_block1         (phy_pcs_block1[4])
  );

  // PHY 5
  fxs_top_column u_col5 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .phy_in_use         (in_use[5]),
    .phy_feed           (feed[5]),
    .phy_enable         (datapath_enable[5]),
    .phy_hold           (datapath_hold[5]),
    .steer              (steer[5]),
    .lane_valid         (lane_valid),
    .lane_client        (lane_client),
    .lane_block0        (lane_block0),
    .lane_block1        (lane_block1),
    .credit_valid       (column_credit_valid[5]),
    .credit_client      (column_credit_client[5]),
    .credit_revoke      (column_credit_revoke[5]),
    .credit_ready       (column_credit_ready[5]),
    .config_request     (config_request[5]),
    .config_write       (access_write),
    .config_addr        (access_addr[11:0]),
    .config_wdata       (access_wdata),
    .config_ack         (config_ack[5]),
    .config_rdata       (config_rdata[5]),
    .group_period       (period_active),
    .group_start        (start[5]),
    .group_start_mf     (start_mf[5]),
    .group_start_index  (start_index[5]),
    .command_valid      (command_valid[5]),
    .command_mf         (command_mf),
    .command_switch     (command_switch[5]),
    .command_set_period (command_set_period),
    .command_period     (command_period),
    .overhead_strobe    (overhead_strobe[5]),
    .bist_mode          (bist_mode),
    .bist_start         (bist_start),
    .bist_done          (bist_done[5]),
    .bist_fail          (bist_fail[5]),
    .pcs_enable         (pcs_enable[5]),
    .in_valid           (phy_in_valid[5]),
    .in_client          (phy_in_client[5]),
    .in_block0          (phy_in_block0[5]),
    .in_block1          (phy_in_block1[5]),
    .cr_valid           (phy_cr_valid[5]),
    .cr_client0         (phy_cr_client0[5]),
    .cr_client1         (phy_cr_client1[5]),
    .cr_client2         (phy_cr_client2[5]),
    .cr_revoke          (phy_cr_revoke[5]),
    .cr_ready           (phy_cr_ready[5]),
    .cfg_valid          (phy_cfg_valid[5]),
    .cfg_write          (phy_cfg_write[5]),
    .cfg_addr           (phy_cfg_addr[5]),
    .cfg_wdata          (phy_cfg_wdata[5]),
    .cfg_ack            (phy_cfg_ack[5]),
    .cfg_rdata          (phy_cfg_rdata[5]),
    .cfg_enable         (phy_cfg_enable[5]),
    .cfg_hold           (phy_cfg_hold[5]),
    .grp_period         (phy_grp_period[5]),
    .grp_start          (phy_grp_start[5]),
    .grp_start_mf       (phy_grp_start_mf[5]),
    .grp_start_index    (phy_grp_start_index[5]),
    .grp_cmd_valid      (phy_grp_cmd_valid[5]),
    .grp_cmd_mf         (phy_grp_cmd_mf[5]),
    .grp_cmd_switch     (phy_grp_cmd_switch[5]),
    .grp_cmd_set_period (phy_grp_cmd_set_period[5]),
    .grp_cmd_period     (phy_grp_cmd_period[5]),
    .grp_oh             (phy_grp_oh[5]),
    .test_mbist         (phy_test_mbist[5]),
    .mbist_start        (phy_mbist_start[5]),
    .mbist_done         (phy_mbist_done[5]),
    .mbist_fail         (phy_mbist_fail[5])
  );

  fxs_phy u_phy5 (
    .clk                (clk),
    .rst_n              (rst_n),
    .in_valid           (phy_in_valid[5]),
    .in_client          (phy_in_client[5]),
    .in_block0          (phy_in_block0[5]),
    .in_block1          (phy_in_block1[5]),
    .cr_valid           (phy_cr_valid[5]),
    .cr_client0         (phy_cr_client0[5]),
    .cr_client1         (phy_cr_client1[5]),
    .cr_client2         (phy_cr_client2[5]),
    .cr_revoke          (phy_cr_revoke[5]),
    .cr_ready           (phy_cr_ready[5]),
    .cfg_valid          (phy_cfg_valid[5]),
    .cfg_write          (phy_cfg_write[5]),
    .cfg_addr           (phy_cfg_addr[5]),
    .cfg_wdata          (phy_cfg_wdata[5]),
    .cfg_ack            (phy_cfg_ack[5]),
    .cfg_rdata          (phy_cfg_rdata[5]),
    .cfg_enable         (phy_cfg_enable[5]),
    .cfg_hold           (phy_cfg_hold[5]),
    .cfg_phy_id         (3'd5),
    .grp_period         (phy_grp_period[5]),
    .grp_start          (phy_grp_start[5]),
    .grp_start_mf       (phy_grp_start_mf[5]),
    .grp_start_index    (phy_grp_start_index[5]),
    .grp_cmd_valid      (phy_grp_cmd_valid[5]),
    .grp_cmd_mf         (phy_grp_cmd_mf[5]),
    .grp_cmd_switch     (phy_grp_cmd_switch[5]),
    .grp_cmd_set_period (phy_grp_cmd_set_period[5]),
    .grp_cmd_period     (phy_grp_cmd_period[5]),
    .grp_oh             (phy_grp_oh[5]),
    .grp_running        (unused_grp_running[5]),
    .test_mbist         (phy_test_mbist[5]),
    .mbist_start        (phy_mbist_start[5]),
    .mbist_done         (phy_mbist_done[5]),
    .mbist_fail         (phy_mbist_fail[5]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[20 +: 4]),
    .scan_out           (scan_out[20 +: 4]),
    .pcs_ready          (pcs_ready[5]),
    .pcs_valid          (phy_pcs_valid[5]),
    .pcs_block0         (phy_pcs_block0[5]),
    .pcs_block1         (phy_pcs_block1[5])
  );

  // PHY 6
  fxs_top_column u_col6 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .phy_in_use         (in_use[6]),
    .phy_feed           (feed[6]),
    .phy_enable         (datapath_enable[6]),
    .phy_hold           (datapath_hold[6]),
    .steer              (steer[6]),
    .lane_valid         (lane_valid),
    .lane_client        (lane_client),
    .lane_block0        (lane_block0),
    .lane_block1        (lane_block1),
    .credit_valid       (column_credit_valid[6]),
    .credit_client      (column_credit_client[6]),
    .credit_revoke      (column_credit_revoke[6]),
    .credit_ready       (column_credit_ready[6]),
    .config_request     (config_request[6]),
    .config_write       (access_write),
    .config_addr        (access_addr[11:0]),
    .config_wdata       (access_wdata),
    .config_ack         (config_ack[6]),
    .config_rdata       (config_rdata[6]),
    .group_period       (period_active),
    .group_start        (start[6]),
    .group_start_mf     (start_mf[6]),
    .group_start_index  (start_index[6]),
    .command_valid      (command_valid[6]),
    .command_mf         (command_mf),
    .command_switch     (command_switch[6]),
    .command_set_period (command_set_period),
    .command_period     (command_period),
    .overhead_strobe    (overhead_strobe[6]),
    .bist_mode          (bist_mode),
    .bist_start         (bist_start),
    .bist_done          (bist_done[6]),
    .bist_fail          (bist_fail[6]),
    .pcs_enable         (pcs_enable[6]),
    .in_valid           (phy_in_valid[6]),
    .in_client          (phy_in_client[6]),
    .in_block0          (phy_in_block0[6]),
    .in_block1          (phy_in_block1[6]),
    .cr_valid           (phy_cr_valid[6]),
    .cr_client0         (phy_cr_client0[6]),
    .cr_client1         (phy_cr_client1[6]),
    .cr_client2         (phy_cr_client2[6]),
    .cr_revoke          (phy_cr_revoke[6]),
    .cr_ready           (phy_cr_ready[6]),
    .cfg_valid          (phy_cfg_valid[6]),
    .cfg_write          (phy_cfg_write[6]),
    .cfg_addr           (phy_cfg_addr[6]),
    .cfg_wdata          (phy_cfg_wdata[6]),
    .cfg_ack            (phy_cfg_ack[6]),
    .cfg_rdata          (phy_cfg_rdata[6]),
    .cfg_enable         (phy_cfg_enable[6]),
    .cfg_hold           (phy_cfg_hold[6]),
    .grp_period         (phy_grp_period[6]),
    .grp_start          (phy_grp_start[6]),
    .grp_start_mf       (phy_grp_start_mf[6]),
    .grp_start_index    (phy_grp_start_index[6]),
    .grp_cmd_valid      (phy_grp_cmd_valid[6]),
    .grp_cmd_mf         (phy_grp_cmd_mf[6]),
    .grp_cmd_switch     (phy_grp_cmd_switch[6]),
    .grp_cmd_set_period (phy_grp_cmd_set_period[6]),
    .grp_cmd_period     (phy_grp_cmd_period[6]),
    .grp_oh             (phy_grp_oh[6]),
    .test_mbist         (phy_test_mbist[6]),
    .mbist_start        (phy_mbist_start[6]),
    .mbist_done         (phy_mbist_done[6]),
    .mbist_fail         (phy_mbist_fail[6])
  );

  fxs_phy u_phy6 (
    .clk                (clk),
    .rst_n              (rst_n),
    .in_valid           (phy_in_valid[6]),
    .in_client          (phy_in_client[6]),
    .in_block0          (phy_in_block0[6]),
    .in_block1          (phy_in_block1[6]),
    .cr_valid           (phy_cr_valid[6]),
    .cr_client0         (phy_cr_client0[6]),
    .cr_client1         (phy_cr_client1[6]),
    .cr_client2         (phy_cr_client2[6]),
    .cr_revoke          (phy_cr_revoke[6]),
    .cr_ready           (phy_cr_ready[6]),
    .cfg_valid          (phy_cfg_valid[6]),
    .cfg_write          (phy_cfg_write[6]),
    .cfg_addr           (phy_cfg_addr[6]),
    .cfg_wdata          (phy_cfg_wdata[6]),
    .cfg_ack            (phy_cfg_ack[6]),
    .cfg_rdata          (phy_cfg_rdata[6]),
    .cfg_enable         (phy_cfg_enable[6]),
    .cfg_hold           (phy_cfg_hold[6]),
    .cfg_phy_id         (3'd6),
    .grp_period         (phy_grp_period[6]),
    .grp_start          (phy_grp_start[6]),
    .grp_start_mf       (phy_grp_start_mf[6]),
    .grp_start_index    (phy_grp_start_index[6]),
    .grp_cmd_valid      (phy_grp_cmd_valid[6]),
    .grp_cmd_mf         (phy_grp_cmd_mf[6]),
    .grp_cmd_switch     (phy_grp_cmd_switch[6]),
    .grp_cmd_set_period (phy_grp_cmd_set_period[6]),
    .grp_cmd_period     (phy_grp_cmd_period[6]),
    .grp_oh             (phy_grp_oh[6]),
    .grp_running        (unused_grp_running[6]),
    .test_mbist         (phy_test_mbist[6]),
    .mbist_start        (phy_mbist_start[6]),
    .mbist_done         (phy_mbist_done[6]),
    .mbist_fail         (phy_mbist_fail[6]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[24 +: 4]),
    .scan_out           (scan_out[24 +: 4]),
    .pcs_ready          (pcs_ready[6]),
    .pcs_valid          (phy_pcs_valid[6]),
    .pcs_block0         (phy_pcs_block0[6]),
    .pcs_block1         (phy_pcs_block1[6])
  );

  // PHY 7
  fxs_top_column u_col7 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .phy_in_use         (in_use[7]),
    .phy_feed           (feed[7]),
    .phy_enable         (datapath_enable[7]),
    .phy_hold           (datapath_hold[7]),
    .steer              (steer[7]),
    .lane_valid         (lane_valid),
    .lane_client        (lane_client),
    .lane_block0        (lane_block0),
    .lane_block1        (lane_block1),
    .credit_valid       (column_credit_valid[7]),
    .credit_client      (column_credit_client[7]),
    .credit_revoke      (column_credit_revoke[7]),
    .credit_ready       (column_credit_ready[7]),
    .config_request     (config_request[7]),
    .config_write       (access_write),
    .config_addr        (access_addr[11:0]),
    .config_wdata       (access_wdata),
    .config_ack         (config_ack[7]),
    .config_rdata       (config_rdata[7]),
    .group_period       (period_active),
    .group_start        (start[7]),
    .group_start_mf     (start_mf[7]),
    .group_start_index  (start_index[7]),
    .command_valid      (command_valid[7]),
    .command_mf         (command_mf),
    .command_switch     (command_switch[7]),
    .command_set_period (command_set_period),
    .command_period     (command_period),
    .overhead_strobe    (overhead_strobe[7]),
    .bist_mode          (bist_mode),
    .bist_start         (bist_start),
    .bist_done          (bist_done[7]),
    .bist_fail          (bist_fail[7]),
    .pcs_enable         (pcs_enable[7]),
    .in_valid           (phy_in_valid[7]),
    .in_client          (phy_in_client[7]),
    .in_block0          (phy_in_block0[7]),
    .in_block1          (phy_in_block1[7]),
    .cr_valid           (phy_cr_valid[7]),
    .cr_client0         (phy_cr_client0[7]),
    .cr_client1         (phy_cr_client1[7]),
    .cr_client2         (phy_cr_client2[7]),
    .cr_revoke          (phy_cr_revoke[7]),
    .cr_ready           (phy_cr_ready[7]),
    .cfg_valid          (phy_cfg_valid[7]),
    .cfg_write          (phy_cfg_write[7]),
    .cfg_addr           (phy_cfg_addr[7]),
    .cfg_wdata          (phy_cfg_wdata[7]),
    .cfg_ack            (phy_cfg_ack[7]),
    .cfg_rdata          (phy_cfg_rdata[7]),
    .cfg_enable         (phy_cfg_enable[7]),
    .cfg_hold           (phy_cfg_hold[7]),
    .grp_period         (phy_grp_period[7]),
    .grp_start          (phy_grp_start[7]),
    .grp_start_mf       (phy_grp_start_mf[7]),
    .grp_start_index    (phy_grp_start_index[7]),
    .grp_cmd_valid      (phy_grp_cmd_valid[7]),
    .grp_cmd_mf         (phy_grp_cmd_mf[7]),
    .grp_cmd_switch     (phy_grp_cmd_switch[7]),
    .grp_cmd_set_period (phy_grp_cmd_set_period[7]),
    .grp_cmd_period     (phy_grp_cmd_period[7]),
    .grp_oh             (phy_grp_oh[7]),
    .test_mbist         (phy_test_mbist[7]),
    .mbist_start        (phy_mbist_start[7]),
    .mbist_done         (phy_mbist_done[7]),
    .mbist_fail         (phy_mbist_fail[7])
  );

  fxs_phy u_phy7 (
    .clk                (clk),
    .rst_n              (rst_n),
    .in_valid           (phy_in_valid[7]),
    .in_client          (phy_in_client[7]),
    .in_block0          (phy_in_block0[7]),
    .in_block1          (phy_in_block1[7]),
    .cr_valid           (phy_cr_valid[7]),
    .cr_client0         (phy_cr_client0[7]),
    .cr_client1         (phy_cr_client1[7]),
    .cr_client2         (phy_cr_client2[7]),
    .cr_revoke          (phy_cr_revoke[7]),
    .cr_ready           (phy_cr_ready[7]),
    .cfg_valid          (phy_cfg_valid[7]),
    .cfg_write          (phy_cfg_write[7]),
    .cfg_addr           (phy_cfg_addr[7]),
    .cfg_wdata          (phy_cfg_wdata[7]),
    .cfg_ack            (phy_cfg_ack[7]),
    .cfg_rdata          (phy_cfg_rdata[7]),
    .cfg_enable         (phy_cfg_enable[7]),
    .cfg_hold           (phy_cfg_hold[7]),
    .cfg_phy_id         (3'd7),
    .grp_period         (phy_grp_period[7]),
    .grp_start          (phy_grp_start[7]),
    .grp_start_mf       (phy_grp_start_mf[7]),
    .grp_start_index    (phy_grp_start_index[7]),
    .grp_cmd_valid      (phy_grp_cmd_valid[7]),
    .grp_cmd_mf         (phy_grp_cmd_mf[7]),
    .grp_cmd_switch     (phy_grp_cmd_switch[7]),
    .grp_cmd_set_period (phy_grp_cmd_set_period[7]),
    .grp_cmd_period     (phy_grp_cmd_period[7]),
    .grp_oh             (phy_grp_oh[7]),
    .grp_running        (unused_grp_running[7]),
    .test_mbist         (phy_test_mbist[7]),
    .mbist_start        (phy_mbist_start[7]),
    .mbist_done         (phy_mbist_done[7]),
    .mbist_fail         (phy_mbist_fail[7]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[28 +: 4]),
    .scan_out           (scan_out[28 +: 4]),
    .pcs_ready          (pcs_ready[7]),
    .pcs_valid          (phy_pcs_valid[7]),
    .pcs_block0         (phy_pcs_block0[7]),
    .pcs_block1         (phy_pcs_block1[7])
  );

endmodule
