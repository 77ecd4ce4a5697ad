// Netlist checks of fxs_top: scan shift, unknown control outputs and memory BIST
`timescale 1ns/1ps

module top_netlist_tb;

  localparam int CHAINS = 34;
  localparam int MAX_SHIFT = 16384;
  localparam logic [11:0] TOP_PHY_ENABLE = 12'h001;
  localparam logic [11:0] TOP_PHY_STATE = 12'h002;
  localparam logic [11:0] TOP_BIST = 12'h009;
  localparam logic [11:0] PHY_CAL_A = 12'h040;

  string test_name;
  real period_ns;
  int failures = 0;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic scan_en;
  logic test_mode;
  logic test_mbist;

  // Scan shift runs both clocks at 100 MHz and in phase. Otherwise the register clock
  // starts 3.3 ns in, so that its edges drift against clk.
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "scan";
    period_ns = test_name == "scan" ? 10.0 : 0.941;
    scan_en = test_name == "scan";
    test_mode = test_name == "scan";
    test_mbist = test_name == "bist";
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    if (test_name != "scan") #3.3;
    forever #5.0 reg_clk = ~reg_clk;
  end

  // design ports
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic         test_bist_done;
  logic         test_bist_fail;
  logic [15:0]  mac_valid = '0;
  logic [39:0]  mac_client = '0;
  logic [527:0] mac_block0 = '0;
  logic [527:0] mac_block1 = '0;
  logic [23:0]  mac_credit_valid;
  logic [119:0] mac_credit_client;
  logic [7:0]   mac_credit_revoke;
  logic [7:0]   mac_credit_init;
  logic [7:0]   pcs_ready = '0;
  logic [7:0]   pcs_valid;
  logic [527:0] pcs_block0;
  logic [527:0] pcs_block1;
  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;

  fxs_top dut (.*);

  task automatic check(input bit ok, input string item, input string text);
    $display("%s %s %s", ok ? "PASS" : "FAIL", item, text);
    if (!ok) failures++;
  endtask

  // Register port, four-phase on reg_clk
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited = 0;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    while (reg_ack !== 1'b1 && waited < 200) begin
      @(negedge reg_clk);
      waited++;
    end
    read_data = reg_rdata;
    if (reg_ack !== 1'b1) check(0, "register_port", $sformatf("no acknowledge for address %04h", address));
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 200) begin
      @(negedge reg_clk);
      waited++;
    end
  endtask

  task automatic reg_write_word(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  // Both resets at their least lengths, released together
  task automatic reset_both();
    @(negedge clk);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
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
    // X until the pattern reaches it. Sample t is taken after t edges, and pattern bit t is
    // taken by edge t + 1.
    shifted_out[0] = scan_out;
    shifted_in[0] = {$urandom, $urandom};
    scan_in = shifted_in[0];
    for (int t = 1; t < cycles; t++) begin
      @(negedge clk);
      shifted_out[t] = scan_out;
      shifted_in[t] = {$urandom, $urandom};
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
              $sformatf("not traced in the netlist; scan_out known from edge %0d", known_from));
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
    $display("FIGURE fxs_top_scan_chains_passed %0d", passed);
    $display("FIGURE fxs_top_scan_shift_cycles %0d", cycles);
  endtask

  // Unknown control outputs, watched on both clocks

  bit watching = 1'b0;
  int unknown_cycles = 0;
  int watched_cycles = 0;
  string first_unknown = "";

  function automatic void watch(input string clock_name);
    watched_cycles++;
    if ($isunknown({mac_credit_valid, mac_credit_init, mac_credit_revoke, pcs_valid, reg_ack,
                    test_bist_done, test_bist_fail})) begin
      unknown_cycles++;
      if (first_unknown == "") begin
        first_unknown = $sformatf("at %.1f ns (%s): mac_credit_valid %h mac_credit_init %b mac_credit_revoke %b pcs_valid %b reg_ack %b test_bist_done %b test_bist_fail %b",
                                  $realtime, clock_name, mac_credit_valid, mac_credit_init, mac_credit_revoke,
                                  pcs_valid, reg_ack, test_bist_done, test_bist_fail);
      end
    end
  endfunction

  always @(negedge clk) if (watching) watch("clk");
  always @(negedge reg_clk) if (watching) watch("reg_clk");

  // Every control output is registered behind the reset, so the reset has acted from the
  // fourth clk edge after its assertion and the second reg_clk edge.
  task automatic reset_watched();
    @(negedge clk);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (2) @(negedge reg_clk);
    repeat (4) @(negedge clk);
    watching = 1'b1;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
  endtask

  task automatic run_unknown(input bit enabled);
    string run = enabled ? "enabled" : "disabled";
    logic [31:0] state;
    int waited = 0;
    reset_watched();
    repeat (40) @(negedge clk);
    pcs_ready = 8'hFF;
    if (enabled) begin
      // Calendar A of every PHY: slot s to client s mod 10
      for (int phy = 0; phy < 8; phy++) begin
        for (int slot = 0; slot < 20; slot++) begin
          reg_write_word({4'(phy + 1), PHY_CAL_A + 12'(slot)}, 32'h100 | (slot % 10));
        end
      end
      reg_write_word({4'h0, TOP_PHY_ENABLE}, 32'hFF);
      do begin
        repeat (50) @(negedge clk);
        reg_access(1'b0, {4'h0, TOP_PHY_STATE}, 0, state);
        waited++;
      end while (state[7:0] !== 8'hFF && waited < 100);
      check(state[7:0] === 8'hFF, $sformatf("running_%s", run), $sformatf("PHY_STATE reads %h", state[15:0]));
      repeat (3000) @(negedge clk);
    end else begin
      reg_access(1'b0, {4'h0, TOP_PHY_STATE}, 0, state);
      repeat (3000) @(negedge clk);
    end
    watching = 1'b0;
    check(watched_cycles > 0 && unknown_cycles == 0, $sformatf("unknown_fxs_top_%s", run),
          unknown_cycles == 0 ? $sformatf("no control output unknown in %0d clock edges from reset", watched_cycles)
                              : $sformatf("unknown at %0d of %0d clock edges, first %s", unknown_cycles, watched_cycles, first_unknown));
    $display("FIGURE fxs_top_%s_unknown_cycles %0d", run, unknown_cycles);
  endtask

  // Memory BIST from reset: test_mbist is high through the reset, so the top starts the run
  // on its own when the reset ends.

  task automatic run_bist();
    bit fault_expected = $test$plusargs("sram_fault");
    logic [31:0] value;
    int waited = 0;
    reset_both();
    while (test_bist_done !== 1'b1 && waited < 40000) begin
      @(negedge clk);
      waited++;
    end
    $display("FIGURE fxs_top_bist_cycles %0d", waited);
    check(test_bist_done === 1'b1, "bist_done", $sformatf("test_bist_done %b after %0d cycles", test_bist_done, waited));
    reg_access(1'b0, {4'h0, TOP_BIST}, 0, value);
    check(value[15:8] === 8'hFF, "bist_register_done", $sformatf("BIST register done bits %h", value[15:8]));
    if (fault_expected) begin
      check(test_bist_fail === 1'b1, "bist_fail_found", $sformatf("test_bist_fail %b with one bit flipped in the SRAM model", test_bist_fail));
      check(value[23:16] === 8'hFF, "bist_register_fail", $sformatf("BIST register fail bits %h, every bank has the flipped bit", value[23:16]));
    end else begin
      check(test_bist_fail === 1'b0, "bist_fail_clear", $sformatf("test_bist_fail %b with the SRAM model", test_bist_fail));
      check(value[23:16] === 8'h00, "bist_register_fail", $sformatf("BIST register fail bits %h", value[23:16]));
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
