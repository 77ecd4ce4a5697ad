// One 100G FlexE PHY of the shim. Client pairs from the spine go through
// ingress and the writer into the slot-time buffer of four banks, the reader
// walks the active calendar on PCS requests, and the overhead inserter adds
// the overhead blocks. The datapath sits behind one clock gate; the reset
// synchronizer, the register block and the boundary output registers do not.
module fxs_phy
  import fxs_phy_pkg::*;
#(
  parameter int N_CLIENTS = 10
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [1:0]  in_valid,
  input  logic [4:0]  in_client,
  input  logic [65:0] in_block0,
  input  logic [65:0] in_block1,

  output logic [2:0]  cr_valid,
  output logic [4:0]  cr_client0,
  output logic [4:0]  cr_client1,
  output logic [4:0]  cr_client2,
  output logic        cr_revoke,
  output logic        cr_ready,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        cfg_enable,
  input  logic        cfg_hold,
  input  logic [2:0]  cfg_phy_id,

  input  logic [9:0]  grp_period,
  input  logic        grp_start,
  input  logic [3:0]  grp_start_mf,
  input  logic [7:0]  grp_start_index,
  input  logic        grp_cmd_valid,
  input  logic [3:0]  grp_cmd_mf,
  input  logic        grp_cmd_switch,
  input  logic        grp_cmd_set_period,
  input  logic [9:0]  grp_cmd_period,
  output logic        grp_oh,
  output logic        grp_running,

  input  logic        test_mbist,
  input  logic        mbist_start,
  output logic        mbist_done,
  output logic        mbist_fail,

  input  logic        scan_en,
  // The scan flow stitches the chains and uses these
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out,

  input  logic        pcs_ready,
  output logic        pcs_valid,
  output logic [65:0] pcs_block0,
  output logic [65:0] pcs_block1
);

  // Reset, clock gate and control on the ungated branch
  logic       core_rst_n;
  logic       core_reset;
  logic       enable;
  logic       hold;
  logic [2:0] phy_id;
  logic       mbist_mode;
  logic       gate_enable;
  logic       reset;
  logic       gclk;

  fxs_reset_sync #(
    .STAGES (3)
  ) u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  assign core_reset = !core_rst_n;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      enable <= 1'b0;
      hold <= 1'b0;
      mbist_mode <= 1'b0;
      gate_enable <= 1'b1;
      reset <= 1'b1;
    end else begin
      enable <= cfg_enable;
      hold <= cfg_hold;
      mbist_mode <= test_mbist;
      gate_enable <= enable || mbist_mode;
      reset <= hold;
    end
  end

  always_ff @(posedge clk) begin
    phy_id <= cfg_phy_id;
  end

  fxs_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = 4'd0;

  // Configuration
  entry_t      table_a [SLOTS];
  entry_t      table_b [SLOTS];
  logic        active_b;
  logic [4:0]  count_a [N_CLIENTS];
  logic [4:0]  count_b [N_CLIENTS];
  logic [4:0]  high_mark;
  logic [19:0] group_number;
  logic [9:0]  fill [N_CLIENTS];

  // Datapath signals
  logic [1:0]   ingress_valid;
  logic [4:0]   ingress_client;
  logic [65:0]  ingress_block [2];
  logic [1:0]   ingress_idle;
  logic [1:0]   ingress_start;
  logic [1:0]   ingress_terminate;
  logic [1:0]   write_valid;
  logic [4:0]   write_slot [2];
  logic [4:0]   write_round [2];
  logic [65:0]  write_block [2];
  logic [4:0]   event_client;
  logic [1:0]   written_count;
  logic [1:0]   deleted_count;
  logic [1:0]   dropped_count;
  logic [4:0]   write_client;
  logic [1:0]   queue_dropped;
  logic [3:0]   queue_write;
  logic [6:0]   queue_row [BANKS];
  logic [65:0]  queue_block [BANKS];
  logic [1:0]   queue_header [BANKS];
  logic [63:0]  queue_data [BANKS];
  logic [6:0]   header_row [BANKS];
  logic [3:0]   header_clear;
  logic [1:0]   header [BANKS];
  logic [3:0]   bank_read;
  logic [6:0]   bank_row [BANKS];
  logic [63:0]  bank_data [BANKS];
  logic [1:0]   return_valid;
  logic [4:0]   return_client [2];
  reader_view_t reader_view;
  logic         switch_now;
  logic         running;
  logic         switch_pending;
  logic         oh_go;
  logic [1:0]   oh_item;
  logic [7:0]   oh_index;
  logic [3:0]   oh_mf;
  logic         oh_table_b;
  logic         oh_request;
  logic         item_go;
  logic [1:0]   item_kind [2];
  logic [65:0]  item_block [2];
  logic [1:0]   underrun_count;
  logic [1:0]   inserted_count;
  logic [3:0]   sram_wen;
  logic [6:0]   sram_waddr [BANKS];
  logic [63:0]  sram_wdata [BANKS];
  logic [3:0]   sram_ren;
  logic [6:0]   sram_raddr [BANKS];
  logic         bist_done;
  logic         bist_fail;

  // Register block
  fxs_phy_regs #(
    .N_CLIENTS (N_CLIENTS)
  ) u_regs (
    .clk            (clk),
    .reset          (core_reset),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .phy_id         (phy_id),
    .switch_now     (switch_now),
    .switch_pending (switch_pending),
    .running        (running),
    .fill           (fill),
    .underrun_count (underrun_count),
    .inserted_count (inserted_count),
    .dropped_count  (dropped_count),
    .queue_dropped  (queue_dropped),
    .deleted_count  (deleted_count),
    .table_a        (table_a),
    .table_b        (table_b),
    .active_b       (active_b),
    .count_a        (count_a),
    .count_b        (count_b),
    .high_mark      (high_mark),
    .group_number   (group_number)
  );

  // Ingress
  fxs_phy_ingress u_ingress (
    .clk       (gclk),
    .reset     (reset),
    .in_valid  (in_valid),
    .in_client (in_client),
    .in_block0 (in_block0),
    .in_block1 (in_block1),
    .valid     (ingress_valid),
    .client    (ingress_client),
    .block     (ingress_block),
    .idle      (ingress_idle),
    .start     (ingress_start),
    .terminate (ingress_terminate)
  );

  // Rate adaptation
  fxs_phy_writer #(
    .N_CLIENTS (N_CLIENTS)
  ) u_writer (
    .clk           (gclk),
    .reset         (reset),
    .in_valid      (ingress_valid),
    .in_client     (ingress_client),
    .in_block      (ingress_block),
    .in_idle       (ingress_idle),
    .in_start      (ingress_start),
    .in_terminate  (ingress_terminate),
    .table_a       (table_a),
    .table_b       (table_b),
    .high_mark     (high_mark),
    .reader        (reader_view),
    .write_valid   (write_valid),
    .write_slot    (write_slot),
    .write_round   (write_round),
    .write_block   (write_block),
    .write_client  (write_client),
    .event_client  (event_client),
    .written_count (written_count),
    .deleted_count (deleted_count),
    .dropped_count (dropped_count)
  );

  fxs_phy_write_queue u_write_queue (
    .clk         (gclk),
    .reset       (reset),
    .rst_n       (rst_n),
    .write_valid (write_valid),
    .write_slot  (write_slot),
    .write_round (write_round),
    .write_block (write_block),
    .bank_write  (queue_write),
    .bank_row    (queue_row),
    .bank_block  (queue_block),
    .dropped_count (queue_dropped)
  );

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      queue_header[b] = queue_block[b][65:64];
      queue_data[b] = queue_block[b][63:0];
    end
  end

  fxs_phy_header_store u_header_store (
    .clk         (gclk),
    .reset       (reset),
    .set_valid   (queue_write),
    .set_row     (queue_row),
    .set_header  (queue_header),
    .read_row    (header_row),
    .clear_valid (header_clear),
    .read_header (header)
  );

  fxs_phy_fill #(
    .N_CLIENTS (N_CLIENTS)
  ) u_fill (
    .clk           (gclk),
    .reset         (reset),
    .write_client  (event_client),
    .written_count (written_count),
    .queue_client  (write_client),
    .queue_dropped (queue_dropped),
    .read_valid    (return_valid),
    .read_client   (return_client),
    .fill          (fill)
  );

  // Calendar distributor
  fxs_phy_reader #(
    .N_CLIENTS (N_CLIENTS)
  ) u_reader (
    .clk                (gclk),
    .reset              (reset),
    .rst_n              (rst_n),
    .pcs_ready          (pcs_ready),
    .grp_period         (grp_period),
    .grp_start          (grp_start),
    .grp_start_mf       (grp_start_mf),
    .grp_start_index    (grp_start_index),
    .grp_cmd_valid      (grp_cmd_valid),
    .grp_cmd_mf         (grp_cmd_mf),
    .grp_cmd_switch     (grp_cmd_switch),
    .grp_cmd_set_period (grp_cmd_set_period),
    .grp_cmd_period     (grp_cmd_period),
    .table_a            (table_a),
    .table_b            (table_b),
    .active_b           (active_b),
    .header_row         (header_row),
    .header_clear       (header_clear),
    .header             (header),
    .bank_read          (bank_read),
    .bank_row           (bank_row),
    .bank_data          (bank_data),
    .return_valid       (return_valid),
    .return_client      (return_client),
    .view               (reader_view),
    .switch_now         (switch_now),
    .running            (running),
    .switch_pending     (switch_pending),
    .oh_go              (oh_go),
    .oh_item            (oh_item),
    .oh_index           (oh_index),
    .oh_mf              (oh_mf),
    .oh_table_b         (oh_table_b),
    .oh_request         (oh_request),
    .item_go            (item_go),
    .item_kind          (item_kind),
    .item_block         (item_block),
    .underrun_count     (underrun_count),
    .inserted_count     (inserted_count)
  );

  // Overhead inserter and PCS output registers
  fxs_phy_overhead u_overhead (
    .clk          (gclk),
    .clk_free     (clk),
    .reset        (reset),
    .oh_go        (oh_go),
    .oh_item      (oh_item),
    .oh_index     (oh_index),
    .oh_mf        (oh_mf),
    .oh_table_b   (oh_table_b),
    .oh_request   (oh_request),
    .table_a      (table_a),
    .table_b      (table_b),
    .group_number (group_number),
    .phy_id       (phy_id),
    .item_go      (item_go),
    .item_kind    (item_kind),
    .item_block   (item_block),
    .pcs_valid    (pcs_valid),
    .pcs_block0   (pcs_block0),
    .pcs_block1   (pcs_block1),
    .grp_oh       (grp_oh)
  );

  // Credit unit
  fxs_phy_credit #(
    .N_CLIENTS (N_CLIENTS)
  ) u_credit (
    .clk            (gclk),
    .clk_free       (clk),
    .reset          (reset),
    .enable         (running),
    .return_valid   (return_valid),
    .return_client  (return_client),
    .event_client   (event_client),
    .deleted_count  (deleted_count),
    .count_a        (count_a),
    .count_b        (count_b),
    .active_b       (active_b),
    .switch_pending (switch_pending),
    .cr_valid       (cr_valid),
    .cr_client0     (cr_client0),
    .cr_client1     (cr_client1),
    .cr_client2     (cr_client2),
    .cr_revoke      (cr_revoke),
    .cr_ready       (cr_ready)
  );

  // Memory BIST and the banks
  fxs_phy_mbist u_mbist (
    .clk          (gclk),
    .reset        (reset),
    .test_mbist   (mbist_mode),
    .mbist_start  (mbist_start),
    .write_enable (queue_write),
    .write_row    (queue_row),
    .write_data   (queue_data),
    .read_enable  (bank_read),
    .read_row     (bank_row),
    .sram_wen     (sram_wen),
    .sram_waddr   (sram_waddr),
    .sram_wdata   (sram_wdata),
    .sram_ren     (sram_ren),
    .sram_raddr   (sram_raddr),
    .sram_rdata   (bank_data),
    .done         (bist_done),
    .fail         (bist_fail)
  );

  for (genvar b = 0; b < BANKS; b++) begin : bank
    fxs_sram_128x64 u_sram (
      .clk   (gclk),
      .wen   (sram_wen[b]),
      .waddr (sram_waddr[b]),
      .wdata (sram_wdata[b]),
      .ren   (sram_ren[b]),
      .raddr (sram_raddr[b]),
      .rdata (bank_data[b])
    );
  end

  // Boundary output registers on the ungated branch
  always_ff @(posedge clk) begin
    if (reset) begin
      grp_running <= 1'b0;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      grp_running <= running;
      mbist_done <= bist_done;
      mbist_fail <= bist_fail;
    end
  end

endmodule
