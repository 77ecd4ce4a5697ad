// Netlist checks of fxs_phy: scan shift, unknown control outputs and memory BIST
`timescale 1ns/1ps

module phy_netlist_tb;

  localparam int CHAINS = 4;
  localparam int MAX_SHIFT = 8192;

  string test_name;
  real period_ns;
  int failures = 0;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en;
  logic test_mode;

  // Scan shift runs at 100 MHz, the other runs at the functional clock.
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "scan";
    period_ns = test_name == "scan" ? 10.0 : 0.941;
    scan_en = test_name == "scan";
    test_mode = test_name == "scan";
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // design ports
  logic [1:0]  in_valid = '0;
  logic [4:0]  in_client = '0;
  logic [65:0] in_block0 = '0;
  logic [65:0] in_block1 = '0;
  logic [2:0]  cr_valid;
  logic [4:0]  cr_client0;
  logic [4:0]  cr_client1;
  logic [4:0]  cr_client2;
  logic        cr_revoke;
  logic        cr_ready;
  logic        cfg_valid = 1'b0;
  logic        cfg_write = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        cfg_enable = 1'b0;
  logic        cfg_hold = 1'b0;
  logic [2:0]  cfg_phy_id = 3'd5;
  logic [9:0]  grp_period = 10'd8;
  logic        grp_start = 1'b0;
  logic [3:0]  grp_start_mf = '0;
  logic [7:0]  grp_start_index = '0;
  logic        grp_cmd_valid = 1'b0;
  logic [3:0]  grp_cmd_mf = '0;
  logic        grp_cmd_switch = 1'b0;
  logic        grp_cmd_set_period = 1'b0;
  logic [9:0]  grp_cmd_period = '0;
  logic        grp_oh;
  logic        grp_running;
  logic        test_mbist = 1'b0;
  logic        mbist_start = 1'b0;
  logic        mbist_done;
  logic        mbist_fail;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic        pcs_ready = 1'b0;
  logic        pcs_valid;
  logic [65:0] pcs_block0;
  logic [65:0] pcs_block1;

  fxs_phy dut (.*);

  task automatic check(input bit ok, input string item, input string text);
    $display("%s %s %s", ok ? "PASS" : "FAIL", item, text);
    if (!ok) failures++;
  endtask

  // Reset at the specified least length of 16 cycles
  task automatic reset_core();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Scan shift

  logic [31:0] chain_words [CHAINS];
  logic [CHAINS-1:0] shifted_in [MAX_SHIFT];
  logic [CHAINS-1:0] shifted_out [MAX_SHIFT];

  task automatic run_scan();
    string table_file;
    int longest = 0;
    int cycles;
    int passed = 0;
    if (!$value$plusargs("chains=%s", table_file)) begin
      check(0, "scan", "no chain table given (+chains=FILE)");
      return;
    end
    for (int c = 0; c < CHAINS; c++) chain_words[c] = 'x;
    $readmemh(table_file, chain_words);
    for (int c = 0; c < CHAINS; c++) begin
      if ($isunknown(chain_words[c])) chain_words[c] = 0;
      if (chain_words[c][31:1] > longest) longest = chain_words[c][31:1];
    end
    cycles = longest + 256;
    if (cycles > MAX_SHIFT) begin
      check(0, "scan", $sformatf("a chain of %0d flops is longer than the bench shifts", longest));
      return;
    end

    // Shift from the first edge, without a reset, so that every flop of a chain still holds
    // X until the pattern reaches it and scan_out turns known exactly at the chain's length.
    // Sample t is taken after t edges, and pattern bit t is taken by edge t + 1.
    shifted_out[0] = scan_out;
    shifted_in[0] = $urandom;
    scan_in = shifted_in[0];
    for (int t = 1; t < cycles; t++) begin
      @(negedge clk);
      shifted_out[t] = scan_out;
      shifted_in[t] = $urandom;
      scan_in = shifted_in[t];
    end

    for (int c = 0; c < CHAINS; c++) begin
      int length = chain_words[c][31:1];
      bit inverted = chain_words[c][0];
      int known_from = -1;
      int mismatches = 0;
      for (int t = 0; t < cycles; t++) begin
        if (known_from < 0 && !$isunknown(shifted_out[t][c])) known_from = t;
      end
      if (length == 0) begin
        check(0, $sformatf("scan_chain_%0d", c),
              $sformatf("not traced in the netlist; scan_out first known after %0d edges", known_from));
        continue;
      end
      for (int t = length; t < cycles; t++) begin
        if (shifted_out[t][c] !== (shifted_in[t - length][c] ^ inverted)) mismatches++;
      end
      check(mismatches == 0 && known_from == length, $sformatf("scan_chain_%0d", c),
            $sformatf("%0d flops, %s, %0d of %0d bits differ, scan_out known from edge %0d",
                      length, inverted ? "inverting" : "not inverting", mismatches, cycles - length, known_from));
      if (mismatches == 0 && known_from == length) passed++;
    end
    $display("FIGURE fxs_phy_scan_chains_passed %0d", passed);
    $display("FIGURE fxs_phy_scan_shift_cycles %0d", cycles);
  endtask

  // Unknown control outputs

  bit watching = 1'b0;
  int unknown_cycles = 0;
  int watched_cycles = 0;
  string first_unknown = "";

  always @(negedge clk) begin
    if (watching) begin
      logic [11:0] controls;
      controls = {cr_valid, cr_revoke, cr_ready, cfg_ack, pcs_valid, grp_oh, grp_running, mbist_done, mbist_fail};
      watched_cycles++;
      if ($isunknown(controls)) begin
        unknown_cycles++;
        if (first_unknown == "") begin
          first_unknown = $sformatf("at %.1f ns: cr_valid %b cr_revoke %b cr_ready %b cfg_ack %b pcs_valid %b grp_oh %b grp_running %b mbist_done %b mbist_fail %b",
                                    $realtime, cr_valid, cr_revoke, cr_ready, cfg_ack, pcs_valid, grp_oh,
                                    grp_running, mbist_done, mbist_fail);
        end
      end
    end
  end

  task automatic cfg_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    int waited = 0;
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    @(negedge clk);
    cfg_valid = 1'b0;
    while (cfg_ack !== 1'b1 && waited < 20) begin
      @(negedge clk);
      waited++;
    end
  endtask

  // The reset has acted on every boundary register from the fourth edge after its assertion.
  task automatic reset_watched();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    watching = 1'b1;
    repeat (12) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic run_unknown(input bit enabled);
    string run = enabled ? "enabled" : "disabled";
    reset_watched();
    repeat (20) @(negedge clk);
    if (enabled) begin
      // Calendar A: slot s to client s mod 10, then the enable sequence of the top
      for (int slot = 0; slot < 20; slot++) cfg_access(1'b1, 12'h040 + 12'(slot), 32'h100 | (slot % 10));
      cfg_enable = 1'b1;
      cfg_hold = 1'b1;
      repeat (8) @(negedge clk);
      cfg_hold = 1'b0;
      repeat (4) @(negedge clk);
      grp_period = 10'd8;
      grp_start = 1'b1;
      @(negedge clk);
      grp_start = 1'b0;
      pcs_ready = 1'b1;
      for (int k = 0; k < 1500; k++) begin
        @(negedge clk);
        in_valid = (k % 3 == 0) ? 2'b11 : 2'b00;
        in_client = 5'(k % 10);
        in_block0 = {2'b10, 64'h1E};
        in_block1 = {2'b01, 64'(k)};
        if (k % 100 == 50) cfg_access(1'b0, 12'h003, 0);
      end
      in_valid = 2'b00;
    end else begin
      for (int slot = 0; slot < 4; slot++) cfg_access(1'b0, 12'h040 + 12'(slot), 0);
      pcs_ready = 1'b1;
      repeat (1500) @(negedge clk);
    end
    watching = 1'b0;
    check(watched_cycles > 0 && unknown_cycles == 0, $sformatf("unknown_fxs_phy_%s", run),
          unknown_cycles == 0 ? $sformatf("no control output unknown in %0d cycles from reset", watched_cycles)
                              : $sformatf("unknown in %0d of %0d cycles, first %s", unknown_cycles, watched_cycles, first_unknown));
    $display("FIGURE fxs_phy_%s_unknown_cycles %0d", run, unknown_cycles);
  endtask

  // Memory BIST from reset, as the top starts it

  task automatic run_bist();
    bit fault_expected = $test$plusargs("sram_fault");
    int cycle;
    test_mbist = 1'b1;
    reset_core();
    repeat (6) @(negedge clk);

    // Cycle 0 holds mbist_start, and the figure is the first cycle with mbist_done high.
    mbist_start = 1'b1;
    @(negedge clk);
    mbist_start = 1'b0;
    cycle = 1;
    while (mbist_done !== 1'b1 && cycle < 40000) begin
      @(negedge clk);
      cycle++;
    end
    $display("FIGURE fxs_phy_bist_done_cycle %0d", cycle);
    check(mbist_done === 1'b1, "bist_done", $sformatf("mbist_done %b in cycle %0d", mbist_done, cycle));
    if (fault_expected) begin
      check(mbist_fail === 1'b1, "bist_fail_found", $sformatf("mbist_fail %b with one bit flipped in the SRAM model", mbist_fail));
    end else begin
      check(mbist_fail === 1'b0, "bist_fail_clear", $sformatf("mbist_fail %b with the SRAM model", mbist_fail));
    end
  endtask

  initial begin
    real limit_us;
    void'($urandom(7));
    if (!$value$plusargs("limit_us=%f", limit_us)) limit_us = 400.0;
    #(limit_us * 1000.0);
    check(0, "watchdog", $sformatf("run %s still going after %.0f us", test_name, limit_us));
    $display("END %s", test_name);
    $finish;
  end

  initial begin
    #0.1;
    case (test_name)
      "scan":     run_scan();
      "disabled": run_unknown(1'b0);
      "enabled":  run_unknown(1'b1);
      "bist":     run_bist();
      default:    check(0, "test", $sformatf("unknown run %s", test_name));
    endcase
    $display("END %s", test_name);
    $finish;
  end

endmodule
