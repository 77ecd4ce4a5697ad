// Self-checking top-level testbench of fxs_top
`timescale 1ns/1ps

module fxs_tb;

  localparam int LANES = 8;
  localparam int PHYS = 8;
  localparam int SLOTS = 20;
  localparam int CLIENTS = 10;
  localparam int POOL_ROUNDS = 20;
  localparam int PENDING_ROUNDS = 19;
  localparam int CREDIT_DEADLINE = 6;
  localparam int READ_TO_PCS = 3;
  localparam int START_CREDITS = 8;
  localparam int INIT_AFTER_RESET = 4;
  localparam int SMALL_PERIOD = 8;
  localparam int SMALL_POOL = 100;
  localparam int FOLLOW_LAG = 13;
  localparam int LEAD_SLOTS = 80;

  // Loops run to these variables rather than to the constants, so the
  // simulator keeps them as loops instead of unrolling every call site.
  int lane_count = LANES;
  int phy_count = PHYS;
  int slot_count = SLOTS;
  int client_count = CLIENTS;
  int table_count = 2;

  localparam logic [65:0] IDLE_BLOCK = {2'b10, 64'h1E};
  localparam logic [65:0] ERROR_BLOCK = {2'b10, {8{7'h1E}}, 8'h1E};
  localparam logic [31:0] DESIGN_ID = 32'h4658_0001;

  // top register addresses
  localparam logic [11:0] TOP_ID = 12'h000;
  localparam logic [11:0] TOP_PHY_ENABLE = 12'h001;
  localparam logic [11:0] TOP_PHY_STATE = 12'h002;
  localparam logic [11:0] TOP_MISALIGN = 12'h003;
  localparam logic [11:0] TOP_ALIGN_WINDOW = 12'h004;
  localparam logic [11:0] TOP_OH_PERIOD = 12'h005;
  localparam logic [11:0] TOP_OH_PERIOD_ACTIVE = 12'h006;
  localparam logic [11:0] TOP_CAL_SWITCH = 12'h007;
  localparam logic [11:0] TOP_MF_COUNT = 12'h008;
  localparam logic [11:0] TOP_BIST = 12'h009;
  localparam logic [11:0] TOP_ERROR = 12'h00A;
  localparam logic [11:0] TOP_STEER = 12'h010;

  // PHY register addresses
  localparam logic [11:0] PHY_ID = 12'h000;
  localparam logic [11:0] PHY_ERROR = 12'h001;
  localparam logic [11:0] PHY_MARKS = 12'h002;
  localparam logic [11:0] PHY_STATUS = 12'h003;
  localparam logic [11:0] PHY_UNDERRUN = 12'h004;
  localparam logic [11:0] PHY_OVERFLOW = 12'h005;
  localparam logic [11:0] PHY_IDLE_DELETED = 12'h006;
  localparam logic [11:0] PHY_IDLE_INSERTED = 12'h007;
  localparam logic [11:0] PHY_GROUP = 12'h008;
  localparam logic [11:0] PHY_CAL_A = 12'h040;
  localparam logic [11:0] PHY_CAL_B = 12'h060;
  localparam logic [11:0] PHY_FILL = 12'h080;

  // clocks and resets
  real period_ns;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The register clock starts 3.3 ns in, so its edges drift against clk.
  initial begin
    #3.3;
    forever #5.0 reg_clk = ~reg_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // design ports
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic        test_mbist = 1'b0;
  logic [33:0] scan_in = '0;
  logic [33:0] scan_out;
  logic        test_bist_done;
  logic        test_bist_fail;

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

  logic        reg_req = 1'b0;
  logic        reg_ack;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;

  fxs_top dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .test_mbist        (test_mbist),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .test_bist_done    (test_bist_done),
    .test_bist_fail    (test_bist_fail),
    .mac_valid         (mac_valid),
    .mac_client        (mac_client),
    .mac_block0        (mac_block0),
    .mac_block1        (mac_block1),
    .mac_credit_valid  (mac_credit_valid),
    .mac_credit_client (mac_credit_client),
    .mac_credit_revoke (mac_credit_revoke),
    .mac_credit_init   (mac_credit_init),
    .pcs_ready         (pcs_ready),
    .pcs_valid         (pcs_valid),
    .pcs_block0        (pcs_block0),
    .pcs_block1        (pcs_block1),
    .reg_req           (reg_req),
    .reg_ack           (reg_ack),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata)
  );

  // ---------------------------------------------------------------------------
  // Errors and figures

  string test_name;
  int trace_phy = -1;
  int seed;
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("BENCH ERROR %.1f ns cycle %0d: %s", $realtime, cycle, message);
    end
    if (errors == 200) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endtask

  function automatic string hex66(input logic [65:0] value);
    return $sformatf("%017h", value);
  endfunction

  // ---------------------------------------------------------------------------
  // Test inputs written by the model

  logic [31:0] calendar_words [0:2047];
  logic [65:0] overhead_vectors [0:16383];
  logic [15:0] crc_columns [0:128];

  initial begin
    $readmemh("tests/cases/calendars.hex", calendar_words);
    $readmemh("tests/cases/overhead_main.hex", overhead_vectors);
    $readmemh("tests/cases/crc16_columns.hex", crc_columns);
  end

  function automatic logic [31:0] calendar_word(input int set, input int phy, input int table_b, input int slot);
    return calendar_words[((set * PHYS + phy) * 2 + table_b) * 32 + slot];
  endfunction

  // ---------------------------------------------------------------------------
  // Bench view of the configuration

  logic [8:0]  table_shadow [PHYS][2][SLOTS];
  logic [19:0] group_shadow [PHYS];
  bit          main_tables [PHYS];
  int          table_source [PHYS];
  int          steer [PHYS];
  int          period_now;
  int          block_count = 16;
  bit          phy_enabled [PHYS];

  function automatic int slot_owner(input int phy, input int table_b, input int slot);
    logic [8:0] word = table_shadow[phy][table_b][slot];
    if (word[8] && word[4:0] < CLIENTS) begin
      return int'(word[4:0]);
    end
    return -1;
  endfunction

  function automatic int slots_of(input int phy, input int table_b, input int client);
    int count = 0;
    for (int s = 0; s < slot_count; s++) begin
      if (slot_owner(phy, table_b, s) == client) count++;
    end
    return count;
  endfunction

  function automatic int pool_of(input int phy, input int table_b, input int client);
    return POOL_ROUNDS * slots_of(phy, table_b, client);
  endfunction

  function automatic int phy_of_lane(input int lane);
    for (int p = 0; p < phy_count; p++) begin
      if (phy_enabled[p] && steer[p] == lane) return p;
    end
    return -1;
  endfunction

  // ---------------------------------------------------------------------------
  // Register port host

  int host_transfer_cycles;

  // A reset of the register side drops the request at once, as it resets the
  // host's own flops too.
  always @(negedge reg_rst_n) begin
    reg_req <= 1'b0;
  end

  // One process makes every access, so the many callers stay small.
  bit          host_request = 1'b0;
  bit          host_after_reset;
  bit          host_write;
  logic [15:0] host_address;
  logic [31:0] host_wdata;
  logic [31:0] host_rdata;
  bit          host_completed;
  real         host_request_time;
  bit          host_through = 1'b0;
  bit          host_late = 1'b0;

  initial begin
    int waited;
    forever begin
      wait (host_request);
      host_completed = 1'b0;
      host_rdata = '0;
      host_transfer_cycles = 0;
      if (host_after_reset) begin
        reg_write <= host_write;
        reg_addr <= host_address;
        reg_wdata <= host_wdata;
        if (host_through) begin
          @(posedge reg_clk);
          reg_req <= 1'b1;
        end
        while (!(rst_n && reg_rst_n)) @(posedge reg_clk);
      end else begin
        @(posedge reg_clk);
        while (!reg_rst_n) @(posedge reg_clk);
        reg_write <= host_write;
        reg_addr <= host_address;
        reg_wdata <= host_wdata;
        @(posedge reg_clk);
        if (host_late) #1.0;
      end
      reg_req <= 1'b1;
      host_request_time = $realtime;

      waited = 0;
      while (reg_rst_n && waited <= 20000) begin
        @(posedge reg_clk);
        host_transfer_cycles++;
        waited++;
        if (!reg_rst_n || reg_ack) break;
      end
      if (waited > 20000) fail($sformatf("no reg_ack for address %04h", host_address));
      if (reg_rst_n && reg_ack) begin
        host_rdata = reg_rdata;
        reg_req <= 1'b0;
        waited = 0;
        while (reg_rst_n && reg_ack && waited <= 20000) begin
          @(posedge reg_clk);
          host_transfer_cycles++;
          waited++;
        end
        if (waited > 20000) fail($sformatf("reg_ack stays high for address %04h", host_address));
        host_completed = 1'b1;
      end else begin
        reg_req <= 1'b0;
      end
      host_request = 1'b0;
    end
  end

  task automatic host_call(input bit after_reset, input bit write, input logic [15:0] address,
                           input logic [31:0] wdata, output logic [31:0] rdata, output bit completed);
    host_after_reset = after_reset;
    host_write = write;
    host_address = address;
    host_wdata = wdata;
    host_request = 1'b1;
    wait (!host_request);
    rdata = host_rdata;
    completed = host_completed;
  endtask

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit completed);
    host_call(1'b0, write, address, wdata, rdata, completed);
  endtask

  function automatic logic [15:0] address_of(input int block, input logic [11:0] offset);
    return {4'(block), offset};
  endfunction

  task automatic top_write(input logic [11:0] offset, input logic [31:0] data);
    logic [31:0] unused;
    bit completed;
    reg_access(1'b1, address_of(0, offset), data, unused, completed);
  endtask

  task automatic top_read(input logic [11:0] offset, output logic [31:0] data);
    bit completed;
    reg_access(1'b0, address_of(0, offset), '0, data, completed);
  endtask

  task automatic phy_write(input int phy, input logic [11:0] offset, input logic [31:0] data);
    logic [31:0] unused;
    bit completed;
    reg_access(1'b1, address_of(phy + 1, offset), data, unused, completed);
  endtask

  task automatic phy_read(input int phy, input logic [11:0] offset, output logic [31:0] data);
    bit completed;
    reg_access(1'b0, address_of(phy + 1, offset), '0, data, completed);
  endtask

  task automatic expect_read(input int block, input logic [11:0] offset, input logic [31:0] mask,
                             input logic [31:0] value, input string what);
    logic [31:0] data;
    bit completed;
    reg_access(1'b0, address_of(block, offset), '0, data, completed);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: block %0d register %03h reads %08h, expected %08h under mask %08h",
                     what, block, offset, data, value, mask));
    end
  endtask

  // ---------------------------------------------------------------------------
  // MAC lanes

  localparam int MAC_OFF = 0;
  localparam int MAC_RUN = 1;
  localparam int MAC_STOP = 2;

  int  credit_count [LANES][CLIENTS];
  int  credit_reserve [LANES][CLIENTS];
  int  pool_expect [LANES][CLIENTS];
  int  pool_ceiling [LANES][CLIENTS];
  bit  client_hold [LANES][CLIENTS];
  bit  latency_exempt [LANES][CLIENTS];
  bit  ceiling_reported [LANES][CLIENTS];
  int  stray_client [LANES];
  int  trickle_every [LANES][CLIENTS];
  bit  underrun_exempt [LANES][CLIENTS];
  bit  junk_headers = 1'b0;
  int  mac_mode [LANES];
  int  current_client [LANES];
  bit  flush_on_init [LANES];
  bit  balance_watch [LANES];
  int  credit_balance [LANES][CLIENTS];
  bit  balance_reported [LANES][CLIENTS];
  bit  init_seen [LANES];
  longint startup_until [LANES];

  // Directed steps of a lane, one a cycle: a client (-1 for none), its
  // block count and the positions where the bench expects the blocks (-1
  // for any). They take the place of the lane's own choice.
  localparam int PLAN_DEPTH = 96;
  int     plan_client [LANES][PLAN_DEPTH];
  int     plan_count [LANES][PLAN_DEPTH];
  longint plan_position [LANES][PLAN_DEPTH][2];
  int     plan_length [LANES];
  int     plan_next [LANES];

  bit  in_packet [LANES][CLIENTS];
  int  data_left [LANES][CLIENTS];
  int  gap_left [LANES][CLIENTS];
  int  next_length [LANES][CLIENTS];
  int  packet_min = 4;
  int  packet_max = 40;
  int  gap_max = 3;

  // Ring buffers stand in for queues, because the simulator loses pushes to
  // a queue in an array indexed by a variable inside a task.
  localparam int EXPECT_DEPTH = 2048;
  localparam int OWED_DEPTH = 256;
  logic [65:0] expect_ring [LANES * CLIENTS * EXPECT_DEPTH];
  int          expect_head [LANES * CLIENTS];
  int          expect_count [LANES * CLIENTS];
  longint      owed_ring [LANES * CLIENTS * OWED_DEPTH];
  int          owed_head [LANES * CLIENTS];
  int          owed_count [LANES * CLIENTS];
  bit          ring_overflow = 1'b0;

  function automatic void expect_push(input int lane, input int client, input logic [65:0] block);
    int q = lane * CLIENTS + client;
    if (expect_count[q] == EXPECT_DEPTH) begin
      ring_overflow = 1'b1;
      return;
    end
    expect_ring[q * EXPECT_DEPTH + (expect_head[q] + expect_count[q]) % EXPECT_DEPTH] = block;
    expect_count[q]++;
  endfunction

  function automatic int expect_size(input int lane, input int client);
    return expect_count[lane * CLIENTS + client];
  endfunction

  function automatic logic [65:0] expect_at(input int lane, input int client, input int k);
    int q = lane * CLIENTS + client;
    return expect_ring[q * EXPECT_DEPTH + (expect_head[q] + k) % EXPECT_DEPTH];
  endfunction

  function automatic void expect_drop(input int lane, input int client, input int k);
    int q = lane * CLIENTS + client;
    expect_head[q] = (expect_head[q] + k) % EXPECT_DEPTH;
    expect_count[q] -= k;
  endfunction

  function automatic void expect_clear(input int lane, input int client);
    expect_count[lane * CLIENTS + client] = 0;
  endfunction

  function automatic void owed_push(input int lane, input int client, input longint read_cycle);
    int q = lane * CLIENTS + client;
    if (owed_count[q] == OWED_DEPTH) begin
      ring_overflow = 1'b1;
      return;
    end
    owed_ring[q * OWED_DEPTH + (owed_head[q] + owed_count[q]) % OWED_DEPTH] = read_cycle;
    owed_count[q]++;
  endfunction

  function automatic int owed_size(input int lane, input int client);
    return owed_count[lane * CLIENTS + client];
  endfunction

  function automatic longint owed_front(input int lane, input int client);
    int q = lane * CLIENTS + client;
    return owed_ring[q * OWED_DEPTH + owed_head[q]];
  endfunction

  function automatic void owed_pop(input int lane, input int client);
    int q = lane * CLIENTS + client;
    owed_head[q] = (owed_head[q] + 1) % OWED_DEPTH;
    owed_count[q]--;
  endfunction

  function automatic void owed_clear(input int lane, input int client);
    owed_count[lane * CLIENTS + client] = 0;
  endfunction

  bit     window_open = 1'b0;
  longint accepted [LANES];
  int     latency_max = 0;
  longint latency_total = 0;
  longint latency_count = 0;
  int     init_holdoff = 0;

  function automatic logic [63:0] random64();
    return {$urandom, $urandom};
  endfunction

  function automatic logic [65:0] next_block(input int lane, input int client);
    logic [7:0] terminate_types [8] = '{8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF};
    if (!in_packet[lane][client]) begin
      if (gap_left[lane][client] > 0) begin
        gap_left[lane][client]--;
        return IDLE_BLOCK;
      end
      in_packet[lane][client] = 1'b1;
      data_left[lane][client] = next_length[lane][client];
      return {2'b10, random64() & 64'hFFFF_FFFF_FFFF_FF00 | 64'h78};
    end
    if (data_left[lane][client] > 0) begin
      data_left[lane][client]--;
      if (junk_headers && $urandom_range(15, 0) == 0) return {2'b00, random64()};
      return {2'b01, random64()};
    end
    in_packet[lane][client] = 1'b0;
    gap_left[lane][client] = $urandom_range(gap_max, 0);
    next_length[lane][client] = $urandom_range(packet_max, packet_min);
    return {2'b10, random64() & 64'hFFFF_FFFF_FFFF_FF00 | 64'(terminate_types[$urandom_range(7, 0)])};
  endfunction

  // A block with header 00 is stored and sent with header 11.
  function automatic logic [65:0] as_stored(input logic [65:0] block);
    if (block[65:64] == 2'b00) block[65:64] = 2'b11;
    return block;
  endfunction

  // A client with a reserve leaves that many credits unspent, which is how
  // the bench tries a pool smaller than the one the PHY grants.
  function automatic int spendable(input int lane, input int client);
    return credit_count[lane][client] - credit_reserve[lane][client];
  endfunction

  // A trickled client sends one block every few cycles, slower than its slots
  // are read, so its fill runs down inside a packet.
  function automatic bit can_send(input int lane, input int client);
    if (trickle_every[lane][client] > 0 && cycle % trickle_every[lane][client] != 0) return 1'b0;
    return !client_hold[lane][client] && mac_mode[lane] != MAC_OFF && spendable(lane, client) > 0;
  endfunction

  function automatic bit can_start(input int lane, input int client);
    int needed;
    if (mac_mode[lane] != MAC_RUN || !can_send(lane, client)) return 1'b0;
    needed = next_length[lane][client] + 2 + gap_left[lane][client];
    if (needed > START_CREDITS) needed = START_CREDITS;
    return spendable(lane, client) >= needed;
  endfunction

  // With mix_clients the lane may change client in any cycle, inside a
  // packet or not, so the blocks of many clients interleave.
  bit mix_clients = 1'b0;

  // The lane keeps a client inside its packet for three cycles in four, and
  // otherwise draws one weighted by spendable credits, so that a client with
  // a low fill is served more often and its packets are not starved.
  function automatic int choose_mixed(input int lane);
    int weight [CLIENTS];
    int total = 0;
    int draw;
    int current = current_client[lane];
    if (current >= 0 && in_packet[lane][current] && can_send(lane, current) && $urandom_range(3, 0) != 0) begin
      return current;
    end
    for (int c = 0; c < client_count; c++) begin
      weight[c] = 0;
      if (in_packet[lane][c] ? can_send(lane, c) : can_start(lane, c)) weight[c] = spendable(lane, c);
      total += weight[c];
    end
    if (total == 0) return -1;
    draw = $urandom_range(total - 1, 0);
    for (int c = 0; c < client_count; c++) begin
      if (draw < weight[c]) return c;
      draw -= weight[c];
    end
    return -1;
  endfunction

  // The lane stays with one client for a whole packet while it has credits,
  // so one client's blocks come in bursts, and turns to the others in order.
  // A client that can fill both blocks of the cycle goes first, because a
  // lane that sends single blocks cannot keep its PHY at full rate.
  function automatic int choose_client(input int lane);
    int current = current_client[lane];
    int client;
    if (mix_clients) return choose_mixed(lane);
    for (int least = 2; least >= 1; least--) begin
      if (current >= 0 && in_packet[lane][current] && can_send(lane, current) && spendable(lane, current) >= least) begin
        return current;
      end
      for (int step = 1; step <= client_count; step++) begin
        client = (current + step + CLIENTS) % CLIENTS;
        if (in_packet[lane][client] && can_send(lane, client) && spendable(lane, client) >= least) return client;
      end
      for (int step = 1; step <= client_count; step++) begin
        client = (current + step + CLIENTS) % CLIENTS;
        if (!in_packet[lane][client] && can_start(lane, client)) return client;
      end
    end
    return -1;
  endfunction

  task automatic take_credit(input int lane, input int client, input bit revoke);
    if (client >= CLIENTS) begin
      fail($sformatf("lane %0d: credit for client %0d, which no calendar names", lane, client));
      return;
    end
    if (trace_phy == lane) $display("TRACE %0d lane %0d credit client %0d revoke %0d count %0d", cycle, lane, client, revoke, credit_count[lane][client]);
    if (balance_watch[lane]) begin
      credit_balance[lane][client] += revoke ? -1 : 1;
      if (credit_balance[lane][client] > pool_ceiling[lane][client] && !balance_reported[lane][client]) begin
        fail($sformatf("lane %0d client %0d: credits out reach %0d, above its pool of %0d",
                       lane, client, credit_balance[lane][client], pool_ceiling[lane][client]));
        balance_reported[lane][client] = 1'b1;
      end
    end
    if (revoke) begin
      credit_count[lane][client]--;
      return;
    end
    credit_count[lane][client]++;
    if (owed_size(lane, client) > 0 && owed_front(lane, client) < cycle) begin
      int latency = int'(cycle - owed_front(lane, client));
      owed_pop(lane, client);
      if (latency > latency_max) latency_max = latency;
      latency_total += latency;
      latency_count++;
    end
  endtask

  task automatic mac_lane_cycle(input int lane);
    logic [1:0]  valid = 2'b00;
    logic [4:0]  client_id = '0;
    logic [65:0] block0 = '0;
    logic [65:0] block1 = '0;
    int chosen;
    int count;
    bit planned;
    int step;

    // Until a lane's pools are first granted, a packet can outrun its credits.
    if (mac_credit_init[lane]) init_seen[lane] = 1'b1;
    else if (init_seen[lane]) begin
      init_seen[lane] = 1'b0;
      startup_until[lane] = cycle + 600;
    end

    if (mac_credit_init[lane]) begin
      for (int c = 0; c < client_count; c++) begin
        credit_count[lane][c] = 0;
        credit_balance[lane][c] = 0;
        owed_clear(lane, c);
        if (flush_on_init[lane]) expect_clear(lane, c);
      end
    end else begin
      for (int k = 0; k < 3; k++) begin
        if (mac_credit_valid[3 * lane + k]) begin
          take_credit(lane, int'(mac_credit_client[15 * lane + 5 * k +: 5]), k == 2 && mac_credit_revoke[lane]);
        end
      end
      for (int c = 0; c < client_count; c++) begin
        if (init_holdoff == 0 && credit_count[lane][c] > pool_ceiling[lane][c] && !ceiling_reported[lane][c]) begin
          fail($sformatf("lane %0d client %0d holds %0d credits, above its pool of %0d",
                         lane, c, credit_count[lane][c], pool_ceiling[lane][c]));
          ceiling_reported[lane][c] = 1'b1;
        end
      end

      planned = plan_next[lane] < plan_length[lane];
      if (planned) begin
        step = plan_next[lane];
        plan_next[lane]++;
        chosen = plan_client[lane][step];
      end else begin
        chosen = stray_client[lane] >= 0 ? -1 : choose_client(lane);
      end
      if (!planned && stray_client[lane] >= 0) begin
        // one block that no credit covers and no scoreboard expects
        valid = 2'b01;
        client_id = 5'(stray_client[lane]);
        block0 = {2'b01, random64()};
        stray_client[lane] = -1;
      end
      if (chosen >= 0) begin
        if (planned) begin
          count = plan_count[lane][step];
          if (spendable(lane, chosen) < count) begin
            fail($sformatf("lane %0d client %0d: directed step %0d without credits", lane, chosen, step));
          end
        end else begin
          count = spendable(lane, chosen) >= 2 && trickle_every[lane][chosen] == 0 ? 2 : 1;
        end
        block0 = next_block(lane, chosen);
        if (!planned && count == 2 && mac_mode[lane] == MAC_STOP && !in_packet[lane][chosen]) count = 1;
        if (count == 2) block1 = next_block(lane, chosen);
        if (planned) begin
          watch_add(phy_of_lane(lane), as_stored(block0), plan_position[lane][step][0]);
          if (count == 2) watch_add(phy_of_lane(lane), as_stored(block1), plan_position[lane][step][1]);
        end
        valid = count == 2 ? 2'b11 : 2'b01;
        client_id = 5'(chosen);
        credit_count[lane][chosen] -= count;
        current_client[lane] = chosen;
        if (trace_phy == lane) $display("TRACE %0d lane %0d sends client %0d %s %s %0d size %0d", cycle, lane, chosen, hex66(block0), hex66(block1), count, expect_size(lane, chosen));
        expect_push(lane, chosen, as_stored(block0));
        if (count == 2) expect_push(lane, chosen, as_stored(block1));
        if (window_open) accepted[lane] += count;
      end
    end

    mac_valid[2 * lane +: 2] <= valid;
    mac_client[5 * lane +: 5] <= client_id;
    mac_block0[66 * lane +: 66] <= block0;
    mac_block1[66 * lane +: 66] <= block1;

    for (int c = 0; c < client_count; c++) begin
      while (owed_size(lane, c) > 0 && owed_front(lane, c) + CREDIT_DEADLINE < cycle) begin
        if (!latency_exempt[lane][c]) begin
          fail($sformatf("lane %0d client %0d: no credit within %0d cycles of the read in cycle %0d",
                         lane, c, CREDIT_DEADLINE, owed_front(lane, c)));
        end
        owed_pop(lane, c);
      end
    end
  endtask

  // Each lane that feeds no enabled PHY must hold mac_credit_init high.
  task automatic check_init(input int lane);
    if (init_holdoff == 0 && phy_of_lane(lane) < 0 && !mac_credit_init[lane]) begin
      fail($sformatf("lane %0d feeds no running PHY but mac_credit_init is low", lane));
    end
  endtask


  task automatic mac_configure(input int lane, input int phy, input int table_b);
    for (int c = 0; c < client_count; c++) begin
      pool_expect[lane][c] = phy < 0 ? 0 : pool_of(phy, table_b, c);
      pool_ceiling[lane][c] = pool_expect[lane][c];
      ceiling_reported[lane][c] = 1'b0;
      client_hold[lane][c] = 1'b0;
      credit_reserve[lane][c] = 0;
      latency_exempt[lane][c] = 1'b0;
      trickle_every[lane][c] = 0;
      underrun_exempt[lane][c] = 1'b0;
    end
  endtask

  task automatic mac_reset_generators();
    for (int lane = 0; lane < lane_count; lane++) begin
      current_client[lane] = -1;
      mac_mode[lane] = MAC_OFF;
      plan_length[lane] = 0;
      plan_next[lane] = 0;
      init_seen[lane] = 1'b0;
      startup_until[lane] = 0;
      for (int c = 0; c < client_count; c++) begin
        in_packet[lane][c] = 1'b0;
        gap_left[lane][c] = 0;
        next_length[lane][c] = $urandom_range(packet_max, packet_min);
        expect_head[lane * CLIENTS + c] = 0;
        owed_head[lane * CLIENTS + c] = 0;
        expect_clear(lane, c);
        owed_clear(lane, c);
      end
    end
  endtask

  task automatic mac_set_mode(input int mode);
    for (int lane = 0; lane < lane_count; lane++) mac_mode[lane] = mode;
  endtask

  // ---------------------------------------------------------------------------
  // PCS lanes and the stream checker

  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_PATTERN = 2;
  localparam int READY_RANDOM = 3;
  localparam int READY_CATCH_UP = 4;
  localparam int READY_COUNT = 5;
  localparam int READY_FROM = 6;

  int     ready_mode [PHYS];
  int     ready_phase [PHYS];
  int     catch_up_reference;
  int     ready_budget [PHYS];
  longint ready_from [PHYS];
  bit     ready_history [PHYS][8];
  longint ready_total [PHYS];

  bit     running [PHYS];
  bit     expect_start [PHYS];
  int     settling [PHYS];
  bit     releasing [PHYS];

  int     items_to_overhead [PHYS];
  int     slot_next [PHYS];
  int     active_table [PHYS];
  int     phy_period [PHYS];
  bit     synced [PHYS];
  int     oh_index [PHYS];
  int     oh_multiframe [PHYS];
  bit     frame_pending [PHYS];
  bit     reader_inside [PHYS][CLIENTS];
  longint read_count [PHYS];

  bit     switch_requested [PHYS];
  int     switch_first [PHYS];
  int     switch_last [PHYS];
  longint switch_sure [PHYS];
  bit     period_due [PHYS];
  int     period_multiframe;
  int     period_next;

  longint pcs_client_blocks [PHYS];
  longint overhead_seen [PHYS];
  longint overhead_from_vectors = 0;
  int     underruns [PHYS];
  int     idles_inserted [PHYS];
  bit     underrun_allowed = 1'b0;

  // A PHY started at a group strobe presents its first overhead block
  // FOLLOW_LAG cycles after its leader's strobe, while both have pcs_ready
  // high. The follower's first block is block 0 of its pair, so counted in
  // items (two a cycle) it runs 2 FOLLOW_LAG or one less behind, and the
  // distance then stays the same.
  int     follow_leader [PHYS];
  int     follow_items [PHYS];

  // cycle of the first overhead block of strobe_phy once armed
  int     strobe_phy = -1;
  longint strobe_cycle = -1;
  longint oh_item_time [PHYS][4096];
  int     item_position;

  function automatic bit ready_value(input int phy);
    longint position = cycle + longint'(ready_phase[phy]);
    case (ready_mode[phy])
      READY_HIGH: return 1'b1;
      READY_PATTERN: return (position % 34) < 25 && (position % 680) >= 2;
      READY_RANDOM: return ($urandom_range(3, 0) != 0);
      READY_CATCH_UP: return ready_total[phy] < ready_total[catch_up_reference];
      READY_COUNT: return ready_budget[phy] > 0;
      READY_FROM: return cycle + 1 >= ready_from[phy];
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic [15:0] crc_of(input logic [63:0] word0, input logic [63:0] word1);
    logic [15:0] crc = crc_columns[0];
    for (int bit_number = 0; bit_number < 64; bit_number++) begin
      if (word0[bit_number]) crc ^= crc_columns[1 + bit_number];
      if (word1[bit_number]) crc ^= crc_columns[65 + bit_number];
    end
    return crc;
  endfunction

  function automatic logic [63:0] overhead_word0(input int phy, input int multiframe, input int frame,
                                                  input int table_b, input bit pending);
    logic [63:0] word = 64'h4B;
    word[8] = 1'(table_b);
    word[9] = frame < 16;
    word[11] = pending;
    word[12] = pending;
    word[35:16] = group_shadow[phy];
    word[39:36] = 4'h5;
    word[47:40] = 8'(phy);
    word[51:48] = 4'(multiframe);
    word[56:52] = 5'(frame);
    return word;
  endfunction

  function automatic logic [63:0] overhead_word1(input int phy, input int frame);
    logic [8:0] entry_a = table_shadow[phy][0][frame % SLOTS];
    logic [8:0] entry_b = table_shadow[phy][1][frame % SLOTS];
    logic [63:0] word = '0;
    word[4:0] = entry_a[4:0];
    word[5] = entry_a[8];
    word[12:8] = entry_b[4:0];
    word[13] = entry_b[8];
    return word;
  endfunction

  function automatic logic [65:0] expected_overhead(input int phy, input int multiframe, input int index,
                                                     input int table_b, input bit pending);
    int frame = index / 8;
    int position = index % 8;
    logic [63:0] word0 = overhead_word0(phy, multiframe, frame, table_b, pending);
    logic [63:0] word1 = overhead_word1(phy, frame);
    if (main_tables[phy] && multiframe < 4 && position < 4) begin
      overhead_from_vectors++;
      return overhead_vectors[{3'(phy), 1'(table_b), pending, 2'(multiframe), 5'(frame), 2'(position)}];
    end
    case (position)
      0: return {2'b10, word0};
      1: return {2'b01, word1};
      2: return {2'b01, 48'h0, crc_of(word0, word1)};
      default: return {2'b01, 64'h0};
    endcase
  endfunction

  task automatic frame_start_fields(input int phy, input logic [65:0] block);
    int multiframe = oh_multiframe[phy];
    bit table_bit = block[8];
    bit pending = block[11];
    int pending_rule;

    if (block[12] != block[11]) fail($sformatf("PHY %0d: CR and CA differ in %s", phy, hex66(block)));

    // pending must be 1 once the request has surely arrived, 0 with none, free at the boundary
    // The command reaches the PHY at least one multiframe before its
    // boundary, so CR must be set within that multiframe and is free before.
    if (!switch_requested[phy]) pending_rule = 0;
    else if (cycle >= switch_sure[phy] && switch_first[phy] == switch_last[phy]
             && multiframe == (switch_first[phy] + 15) % 16 && oh_index[phy] >= 8) pending_rule = 1;
    else pending_rule = 2;

    if (oh_index[phy] == 0) begin
      if (period_due[phy] && multiframe == period_multiframe) begin
        phy_period[phy] = period_next;
        period_due[phy] = 1'b0;
      end
      if (int'(table_bit) != active_table[phy]) begin
        if (switch_requested[phy] && (multiframe == switch_first[phy] || multiframe == switch_last[phy])) begin
          active_table[phy] = table_bit;
          switch_requested[phy] = 1'b0;
          pending_rule = 2;
        end else begin
          fail($sformatf("PHY %0d: table %0d in force from multiframe %0d without a switch due there",
                         phy, table_bit, multiframe));
          active_table[phy] = table_bit;
        end
      end else if (switch_requested[phy] && multiframe == switch_last[phy]) begin
        fail($sformatf("PHY %0d: the switch due at multiframe %0d did not happen", phy, multiframe));
        switch_requested[phy] = 1'b0;
      end
    end else if (int'(table_bit) != active_table[phy]) begin
      fail($sformatf("PHY %0d: table bit changed at overhead block %0d", phy, oh_index[phy]));
    end

    if (pending_rule != 2 && pending != pending_rule[0]) begin
      fail($sformatf("PHY %0d: CR is %0d at multiframe %0d block %0d, expected %0d",
                     phy, pending, multiframe, oh_index[phy], pending_rule));
    end
    frame_pending[phy] = pending;
  endtask

  task automatic overhead_item(input int phy, input logic [65:0] block);
    logic [65:0] expect_block;
    int number;
    longint distance;
    overhead_seen[phy]++;
    if (phy == strobe_phy && strobe_cycle < 0) strobe_cycle = cycle;
    if (!synced[phy]) begin
      if (block[65:64] == 2'b10 && block[7:0] == 8'h4B) begin
        synced[phy] = 1'b1;
        oh_multiframe[phy] = int'(block[51:48]);
        oh_index[phy] = int'(block[56:52]) * 8;
      end else begin
        if (block[65:64] != 2'b01) begin
          fail($sformatf("PHY %0d: first overhead block %s is neither a frame start nor data", phy, hex66(block)));
        end
        return;
      end
    end

    if (oh_index[phy] % 8 == 0) frame_start_fields(phy, block);
    expect_block = expected_overhead(phy, oh_multiframe[phy], oh_index[phy], active_table[phy], frame_pending[phy]);
    if (block !== expect_block) begin
      fail($sformatf("PHY %0d: overhead block %0d of multiframe %0d is %s, expected %s",
                     phy, oh_index[phy], oh_multiframe[phy], hex66(block), hex66(expect_block)));
    end

    // lockstep with the leader
    number = oh_multiframe[phy] * 256 + oh_index[phy];
    oh_item_time[phy][number] = 2 * cycle + item_position;
    if (follow_leader[phy] >= 0) begin
      distance = oh_item_time[phy][number] - oh_item_time[follow_leader[phy]][number];
      if (follow_items[phy] < 0 && (distance == 2 * FOLLOW_LAG || distance == 2 * FOLLOW_LAG - 1)) begin
        follow_items[phy] = int'(distance);
      end
      if (distance != longint'(follow_items[phy])) begin
        fail($sformatf("PHY %0d: overhead block %0d of multiframe %0d comes %0d items after PHY %0d's, expected %0d",
                       phy, oh_index[phy], oh_multiframe[phy], distance, follow_leader[phy],
                       follow_items[phy] < 0 ? 2 * FOLLOW_LAG : follow_items[phy]));
        follow_items[phy] = int'(distance);
      end
    end

    oh_index[phy]++;
    if (oh_index[phy] == 256) begin
      oh_index[phy] = 0;
      oh_multiframe[phy] = (oh_multiframe[phy] + 1) % 16;
    end
  endtask

  // Blocks whose position the bench predicts. The tracker counts positions
  // from the first slot after the start, so they match the reader's count
  // up to whole rounds.
  localparam int WATCH_DEPTH = 64;
  logic [65:0] watch_block [PHYS][WATCH_DEPTH];
  longint      watch_position [PHYS][WATCH_DEPTH];
  bit          watch_seen [PHYS][WATCH_DEPTH];
  int          watch_count [PHYS];
  int          watch_placed = 0;

  function automatic string position_text(input longint position);
    return $sformatf("(%0d, %0d)", position / SLOTS, position % SLOTS);
  endfunction

  function automatic void watch_add(input int phy, input logic [65:0] block, input longint position);
    if (phy < 0 || position < 0) return;
    if (watch_count[phy] == WATCH_DEPTH) begin
      ring_overflow = 1'b1;
      return;
    end
    watch_block[phy][watch_count[phy]] = block;
    watch_position[phy][watch_count[phy]] = position;
    watch_seen[phy][watch_count[phy]] = 1'b0;
    watch_count[phy]++;
  endfunction

  task automatic watch_item(input int phy, input int client, input logic [65:0] block);
    longint position = read_count[phy] - 1;
    for (int k = 0; k < watch_count[phy]; k++) begin
      if (watch_seen[phy][k] || watch_block[phy][k] != block) continue;
      watch_seen[phy][k] = 1'b1;
      if (position == watch_position[phy][k]) watch_placed++;
      else begin
        fail($sformatf("PHY %0d client %0d: block %s came out at position %s, expected at %s", phy, client,
                       hex66(block), position_text(position), position_text(watch_position[phy][k])));
      end
      return;
    end
  endtask

  task automatic client_item(input int phy, input int client, input logic [65:0] block);
    int lane = steer[phy];
    int found;
    if (block == IDLE_BLOCK) begin
      if (expect_size(lane, client) > 0 && expect_at(lane, client, 0) == IDLE_BLOCK) begin
        expect_drop(lane, client, 1);
        return;
      end
      if (reader_inside[phy][client]) begin
        fail($sformatf("PHY %0d: idle inserted inside a packet of client %0d", phy, client));
      end
      idles_inserted[phy]++;
      return;
    end
    if (block == ERROR_BLOCK && reader_inside[phy][client]) begin
      underruns[phy]++;
      if (!underrun_allowed && !underrun_exempt[lane][client] && cycle >= startup_until[lane]) begin
        fail($sformatf("PHY %0d: underrun of client %0d", phy, client));
      end
      return;
    end

    while (expect_size(lane, client) > 0 && expect_at(lane, client, 0) == IDLE_BLOCK) begin
      expect_drop(lane, client, 1);
    end
    if (expect_size(lane, client) == 0 || expect_at(lane, client, 0) != block) begin
      found = -1;
      for (int k = 0; k < expect_size(lane, client) && k < 256; k++) begin
        if (expect_at(lane, client, k) == block) begin
          found = k;
          break;
        end
      end
      fail($sformatf("PHY %0d client %0d (lane %0d): %s out of order, expected %s, found %0d blocks later",
                     phy, client, lane, hex66(block),
                     expect_size(lane, client) > 0 ? hex66(expect_at(lane, client, 0)) : "nothing", found));
      if (found > 0) expect_drop(lane, client, found);
      if (found < 0) return;
    end
    expect_drop(lane, client, 1);
    if (watch_count[phy] > 0) watch_item(phy, client, block);

    if (block[65:64] == 2'b10 && block[7:0] == 8'h78) reader_inside[phy][client] = 1'b1;
    if (block[65:64] == 2'b10 && block[7:0] inside {8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF}) begin
      reader_inside[phy][client] = 1'b0;
    end
    owed_push(lane, client, cycle - READ_TO_PCS);
    credit_balance[lane][client]--;
    pcs_client_blocks[phy]++;
  endtask

  task automatic pcs_item(input int phy, input logic [65:0] block);
    int owner;
    int slot;
    if (trace_phy == phy) begin
      $display("TRACE %0d PHY %0d item %s to_overhead %0d slot %0d", cycle, phy, hex66(block), items_to_overhead[phy], slot_next[phy]);
    end
    if (items_to_overhead[phy] == 0) begin
      overhead_item(phy, block);
      items_to_overhead[phy] = phy_period[phy] * SLOTS;
      return;
    end
    items_to_overhead[phy]--;
    slot = slot_next[phy];
    slot_next[phy] = (slot + 1) % SLOTS;
    read_count[phy]++;
    owner = slot_owner(phy, active_table[phy], slot);
    if (owner < 0) begin
      if (block != ERROR_BLOCK) fail($sformatf("PHY %0d: unused slot %0d carries %s", phy, slot, hex66(block)));
      return;
    end
    client_item(phy, owner, block);
  endtask

  task automatic tracker_start(input int phy);
    items_to_overhead[phy] = 0;
    slot_next[phy] = 0;
    read_count[phy] = 0;
    synced[phy] = 1'b0;
    for (int c = 0; c < client_count; c++) reader_inside[phy][c] = 1'b0;
  endtask

  task automatic pcs_cycle(input int phy);
    bit valid = pcs_valid[phy];
    logic [65:0] block0 = pcs_block0[66 * phy +: 66];
    logic [65:0] block1 = pcs_block1[66 * phy +: 66];
    bit requested = ready_history[phy][(cycle - 4) & 7];

    if (settling[phy] > 0) begin
      settling[phy]--;
      return;
    end
    if (valid && !requested) fail($sformatf("PHY %0d: pcs_valid without a request four cycles before", phy));
    if (running[phy] && !releasing[phy] && requested && !valid) begin
      fail($sformatf("PHY %0d: no blocks for the request four cycles before", phy));
    end
    if (valid && !running[phy]) begin
      if (expect_start[phy]) begin
        running[phy] = 1'b1;
        expect_start[phy] = 1'b0;
        tracker_start(phy);
      end else if (!releasing[phy]) begin
        fail($sformatf("PHY %0d: pcs_valid while the PHY is not running", phy));
      end
    end
    if (!running[phy] && !releasing[phy] && (block0 != '0 || block1 != '0)) begin
      fail($sformatf("PHY %0d: blocks %s %s presented while not running", phy, hex66(block0), hex66(block1)));
    end
    if (valid && running[phy]) begin
      item_position = 0;
      pcs_item(phy, block0);
      item_position = 1;
      pcs_item(phy, block1);
    end
  endtask

  // One process per edge, so the PCS side has logged each read before the
  // MAC side takes the credits of the same cycle.
  // Nothing is driven or judged before the first reset has acted, because a
  // netlist starts from random flops.
  bit bench_armed = 1'b0;

  always @(posedge clk) begin
    if (!bench_armed) begin
      mac_valid <= '0;
      pcs_ready <= '0;
    end else begin
      bench_cycle();
    end
  end

  task automatic bench_cycle();
    bit ready;
    for (int phy = 0; phy < phy_count; phy++) begin
      pcs_cycle(phy);
      ready = ready_value(phy);
      pcs_ready[phy] <= ready;
      ready_history[phy][(cycle + 1) & 7] = ready;
      if (ready) ready_total[phy]++;
      if (ready && ready_mode[phy] == READY_COUNT) ready_budget[phy]--;
    end
    if (init_holdoff > 0) init_holdoff--;
    for (int lane = 0; lane < lane_count; lane++) begin
      check_init(lane);
      mac_lane_cycle(lane);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Resets and bring-up

  int reset_age_reg = 0;

  // No access may complete while either reset is low.
  always @(posedge reg_clk) begin
    if (!rst_n || !reg_rst_n) reset_age_reg <= reset_age_reg + 1;
    else reset_age_reg <= 0;
    if (reset_age_reg >= 3 && reg_ack) fail("reg_ack high during a reset");
  end

  task automatic bench_core_reset_state();
    for (int p = 0; p < phy_count; p++) begin
      running[p] = 1'b0;
      expect_start[p] = 1'b0;
      releasing[p] = 1'b0;
      follow_leader[p] = -1;
      follow_items[p] = -1;
      table_source[p] = p;
      settling[p] = 4;
      phy_enabled[p] = 1'b0;
      steer[p] = p;
      active_table[p] = 0;
      phy_period[p] = 1023;
      switch_requested[p] = 1'b0;
      period_due[p] = 1'b0;
      main_tables[p] = 1'b0;
      group_shadow[p] = '0;
      underruns[p] = 0;
      for (int t = 0; t < table_count; t++) begin
        for (int s = 0; s < slot_count; s++) table_shadow[p][t][s] = '0;
      end
    end
    period_now = 1023;
    init_holdoff = INIT_AFTER_RESET;
    for (int lane = 0; lane < lane_count; lane++) begin
      flush_on_init[lane] = 1'b1;
      mac_configure(lane, -1, 0);
    end
  endtask

  longint reset_start_cycle = -1;
  int     init_latency_max = 0;

  always @(posedge clk) begin
    if (reset_start_cycle >= 0 && mac_credit_init == 8'hFF) begin
      if (int'(cycle - reset_start_cycle) > init_latency_max) init_latency_max = int'(cycle - reset_start_cycle);
      reset_start_cycle = -1;
    end
  end

  // Reset process. The sequencer asks for a reset after a delay and may make
  // a register access meanwhile. Each reset lasts its least length, 16 clk or
  // 4 reg_clk edges, and is released a fraction of a cycle after an edge.
  bit     reset_request = 1'b0;
  bit     reset_core_wanted;
  bit     reset_register_wanted;
  real    reset_delay_ns;
  real    reset_end_ns;
  bit     request_at_release;
  longint reg_cycle = 0;

  always @(posedge reg_clk) reg_cycle <= reg_cycle + 1;

  initial begin
    longint reg_start;
    forever begin
      wait (reset_request);
      #(reset_delay_ns);
      if (reset_core_wanted) begin
        rst_n = 1'b0;
        reset_start_cycle = cycle;
        bench_core_reset_state();
      end
      if (reset_register_wanted) reg_rst_n = 1'b0;
      reg_start = reg_cycle;
      if (reset_core_wanted) begin
        repeat (16) @(posedge clk);
        #(period_ns * 0.3);
        request_at_release = reg_req;
        rst_n = 1'b1;
      end
      if (reset_register_wanted) begin
        repeat (4 - int'(reg_cycle - reg_start)) @(posedge reg_clk);
        #1.7;
        reg_rst_n = 1'b1;
      end
      reset_end_ns = $realtime;
      reset_request = 1'b0;
    end
  end

  task automatic start_reset(input bit core, input bit register, input real delay_ns);
    reset_core_wanted = core;
    reset_register_wanted = register;
    reset_delay_ns = delay_ns;
    reset_request = 1'b1;
  endtask

  task automatic wait_reset_done();
    wait (!reset_request);
  endtask

  task automatic reset_both();
    start_reset(1'b1, 1'b1, 0.0);
    wait_reset_done();
  endtask

  // A PHY may take the tables of another PHY of the set (table_source).
  task automatic program_phy(input int set, input int phy, input bit rewrite);
    logic [31:0] word;
    for (int t = 0; t < table_count; t++) begin
      for (int s = 0; s < slot_count; s++) begin
        word = calendar_word(set, table_source[phy], t, s);
        if (rewrite || word != 0) phy_write(phy, (t == 0 ? PHY_CAL_A : PHY_CAL_B) + 12'(s), word);
        table_shadow[phy][t][s] = {word[8], 3'b000, word[4:0]};
      end
    end
    word = calendar_word(set, phy, 0, 20);
    phy_write(phy, PHY_GROUP, word);
    group_shadow[phy] = word[19:0];
    main_tables[phy] = set == 0 && table_source[phy] == phy;
  endtask

  task automatic rewrite_table(input int set, input int phy, input int table_b);
    logic [31:0] word;
    for (int s = 0; s < slot_count; s++) begin
      word = calendar_word(set, phy, table_b, s);
      phy_write(phy, (table_b == 0 ? PHY_CAL_A : PHY_CAL_B) + 12'(s), word);
      table_shadow[phy][table_b][s] = {word[8], 3'b000, word[4:0]};
    end
    main_tables[phy] = 1'b0;
  endtask

  task automatic set_period_at_rest(input int period);
    logic [31:0] value;
    top_write(TOP_OH_PERIOD, period);
    top_read(TOP_OH_PERIOD_ACTIVE, value);
    if (value[9:0] != 10'(period)) begin
      fail($sformatf("OH_PERIOD %0d written with no PHY running, OH_PERIOD_ACTIVE reads %0d", period, value[9:0]));
    end
    period_now = int'(value[9:0]);
    for (int p = 0; p < phy_count; p++) phy_period[p] = period_now;
  endtask

  task automatic wait_lanes_ready(input logic [7:0] phys);
    int waited = 0;
    bit all_ready;
    do begin
      @(posedge clk);
      all_ready = 1'b1;
      for (int p = 0; p < phy_count; p++) begin
        if (phys[p] && phy_enabled[p] && mac_credit_init[steer[p]]) all_ready = 1'b0;
      end
      waited++;
    end while (!all_ready && waited < 20000);
    if (!all_ready) fail($sformatf("mac_credit_init stays high for PHYs %02h", phys));
  endtask

  // Writes PHY_ENABLE with the whole mask; the bench expects a start from each newly set bit.
  task automatic write_enable(input logic [7:0] mask, input logic [7:0] starting);
    for (int p = 0; p < phy_count; p++) begin
      if (starting[p]) begin
        expect_start[p] = 1'b1;
        phy_enabled[p] = 1'b1;
        phy_period[p] = period_now;
        mac_configure(steer[p], p, active_table[p]);
        flush_on_init[steer[p]] = 1'b0;
      end
    end
    init_holdoff = 1 << 30;
    top_write(TOP_PHY_ENABLE, mask);
    init_holdoff = 200;
  endtask

  task automatic bring_up(input int set, input logic [7:0] phys, input int period, input int ready);
    for (int p = 0; p < phy_count; p++) begin
      if (phys[p]) program_phy(set, p, 1'b0);
      ready_mode[p] = ready;
      ready_phase[p] = 5 * p;
    end
    if (period != 1023) set_period_at_rest(period);
    write_enable(phys, phys);
    for (int p = 0; p < phy_count; p++) begin
      if (phys[p]) mac_mode[steer[p]] = MAC_RUN;
    end
    wait_lanes_ready(phys);
  endtask

  task automatic wait_running(input logic [7:0] phys);
    int waited = 0;
    bit all;
    do begin
      @(posedge clk);
      all = 1'b1;
      for (int p = 0; p < phy_count; p++) if (phys[p] && !running[p]) all = 1'b0;
      waited++;
    end while (!all && waited < 50000);
    if (!all) fail($sformatf("PHYs %02h never started their overhead sequence", phys));
  endtask

  // ---------------------------------------------------------------------------
  // Quiescence, windows and counters

  task automatic wait_drained(input int cycles_count);
    int waited = 0;
    bit busy;
    mac_set_mode(MAC_STOP);
    do begin
      @(posedge clk);
      busy = 1'b0;
      for (int lane = 0; lane < lane_count; lane++) begin
        for (int c = 0; c < client_count; c++) begin
          if (in_packet[lane][c] && !client_hold[lane][c] && pool_expect[lane][c] > 0) busy = 1'b1;
        end
      end
      waited++;
    end while (busy && waited < 20000);
    if (busy) fail("MACs could not finish their packets");
    repeat (cycles_count) @(posedge clk);
  endtask

  // With every MAC at rest and the buffers read out, each sent block has come
  // out and each lane holds exactly its clients' pools.
  task automatic check_at_rest(input bit read_counters);
    logic [31:0] value;
    int lane;
    int blocks_left;
    for (int p = 0; p < phy_count; p++) begin
      if (!phy_enabled[p] || !running[p]) continue;
      lane = steer[p];
      for (int c = 0; c < client_count; c++) begin
        blocks_left = 0;
        for (int k = 0; k < expect_size(lane, c); k++) if (expect_at(lane, c, k) != IDLE_BLOCK) blocks_left++;
        if (blocks_left > 0) fail($sformatf("PHY %0d client %0d: %0d sent blocks never came out", p, c, blocks_left));
        expect_clear(lane, c);
        if (owed_size(lane, c) > 0) fail($sformatf("lane %0d client %0d: %0d credits owed at rest", lane, c, owed_size(lane, c)));
        if (credit_count[lane][c] != pool_expect[lane][c]) begin
          fail($sformatf("lane %0d client %0d holds %0d credits at rest, its pool is %0d",
                         lane, c, credit_count[lane][c], pool_expect[lane][c]));
        end
        pool_ceiling[lane][c] = pool_expect[lane][c];
        latency_exempt[lane][c] = 1'b0;
      end
      if (read_counters) begin
        phy_read(p, PHY_OVERFLOW, value);
        if (value[15:0] != 0) fail($sformatf("PHY %0d: OVERFLOW reads %0d", p, value[15:0]));
        phy_read(p, PHY_UNDERRUN, value);
        if (int'(value[15:0]) != underruns[p]) begin
          fail($sformatf("PHY %0d: UNDERRUN reads %0d, the bench saw %0d", p, value[15:0], underruns[p]));
        end
        underruns[p] = 0;
      end
    end
  endtask

  task automatic check_misalign(input logic [7:0] mask, input logic [7:0] value, input string what);
    logic [31:0] data;
    top_read(TOP_MISALIGN, data);
    if ((data[7:0] & mask) != (value & mask)) begin
      fail($sformatf("%s: MISALIGN reads %02h, expected %02h under mask %02h", what, data[7:0], value, mask));
    end
  endtask

  task automatic measure_window(input int length, input string prefix, output real lowest);
    real start_ns;
    real rate;
    longint start_cycle;
    for (int lane = 0; lane < lane_count; lane++) accepted[lane] = 0;
    start_ns = $realtime;
    start_cycle = cycle;
    window_open = 1'b1;
    repeat (length) @(posedge clk);
    window_open = 1'b0;
    lowest = 2.0;
    for (int p = 0; p < phy_count; p++) begin
      if (!phy_enabled[p]) continue;
      rate = real'(accepted[steer[p]]) / real'(cycle - start_cycle);
      $display("PHY %0d accepted %0d blocks in %0d cycles, %.4f a cycle", p, accepted[steer[p]], cycle - start_cycle, rate);
      if (rate < lowest) lowest = rate;
    end
    $display("FIGURE %swindow_start_ns %.1f", prefix, start_ns);
    $display("FIGURE %swindow_end_ns %.1f", prefix, $realtime);
  endtask

  task automatic wait_oh_index(input int phy, input int index);
    int waited = 0;
    while (!(synced[phy] && oh_index[phy] == index) && waited < 200000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 200000) fail($sformatf("PHY %0d never reached overhead block %0d", phy, index));
  endtask

  // Pool from the switch command to the boundary
  function automatic int pending_pool(input int phy, input int client);
    int old_slots = slots_of(phy, active_table[phy], client);
    int new_slots = slots_of(phy, 1 - active_table[phy], client);
    return PENDING_ROUNDS * (old_slots < new_slots ? old_slots : new_slots);
  endfunction

  // Marks the PHYs of mask as switching and lets their clients hold the larger
  // of their two pools, because the bench cannot tell when the command
  // arrives and its revokes end.
  task automatic request_switch(input logic [7:0] mask);
    logic [31:0] before_count;
    logic [31:0] after_count;
    int lane;
    top_read(TOP_MF_COUNT, before_count);
    for (int p = 0; p < phy_count; p++) begin
      if (!mask[p] || !running[p]) continue;
      switch_requested[p] = 1'b1;
      switch_sure[p] = 64'h7FFF_FFFF_FFFF_FFFF;
      switch_first[p] = -1;
      switch_last[p] = -1;
      lane = steer[p];
      for (int c = 0; c < client_count; c++) begin
        int old_pool = pool_of(p, active_table[p], c);
        int new_pool = pool_of(p, 1 - active_table[p], c);
        pool_ceiling[lane][c] = old_pool > new_pool ? old_pool : new_pool;
        if (old_pool != new_pool) latency_exempt[lane][c] = 1'b1;
      end
    end
    top_write(TOP_CAL_SWITCH, mask);
    top_read(TOP_MF_COUNT, after_count);
    $display("switch of PHYs %02h written by cycle %0d, MF_COUNT %0d before and %0d after, PHY 0 at block %0d of multiframe %0d",
             mask, cycle, before_count[3:0], after_count[3:0], oh_index[0], oh_multiframe[0]);
    for (int p = 0; p < phy_count; p++) begin
      if (!mask[p] || !switch_requested[p]) continue;
      switch_first[p] = (before_count[3:0] + 2) % 16;
      switch_last[p] = (after_count[3:0] + 2) % 16;
      switch_sure[p] = cycle + 64;
    end
  endtask

  task automatic wait_switched(input logic [7:0] mask);
    int waited = 0;
    bit busy;
    do begin
      @(posedge clk);
      busy = 1'b0;
      for (int p = 0; p < phy_count; p++) if (mask[p] && switch_requested[p]) busy = 1'b1;
      waited++;
    end while (busy && waited < 400000);
    if (busy) fail($sformatf("switch of PHYs %02h never reached its boundary", mask));
    for (int p = 0; p < phy_count; p++) begin
      if (mask[p] && phy_enabled[p]) begin
        for (int c = 0; c < client_count; c++) pool_expect[steer[p]][c] = pool_of(p, active_table[p], c);
      end
    end
  endtask

  task automatic wait_multiframe(input int phy, input int multiframe, input int index);
    int waited = 0;
    while (!(synced[phy] && oh_multiframe[phy] == multiframe && oh_index[phy] >= index) && waited < 400000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 400000) fail($sformatf("PHY %0d never reached multiframe %0d", phy, multiframe));
  endtask

  task automatic request_period(input int period);
    logic [31:0] before_count;
    logic [31:0] after_count;
    top_read(TOP_MF_COUNT, before_count);
    top_write(TOP_OH_PERIOD, period);
    top_read(TOP_MF_COUNT, after_count);
    if (before_count != after_count) fail("period request straddled a multiframe boundary; the bench cannot place it");
    period_multiframe = (before_count[3:0] + 2) % 16;
    period_next = period;
    for (int p = 0; p < phy_count; p++) period_due[p] = running[p];
  endtask

  task automatic wait_period_applied();
    int waited = 0;
    bit busy;
    do begin
      @(posedge clk);
      busy = 1'b0;
      for (int p = 0; p < phy_count; p++) if (period_due[p]) busy = 1'b1;
      waited++;
    end while (busy && waited < 400000);
    if (busy) fail("period change never applied");
    period_now = period_next;
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  task automatic report_latency();
    $display("FIGURE credit_latency_max %0d", latency_max);
    if (latency_count > 0) begin
      $display("FIGURE credit_latency_mean %.2f", real'(latency_total) / real'(latency_count));
    end
    $display("FIGURE credits_measured %0d", latency_count);
    if (latency_count == 0) fail("no credit latency was measured");
  endtask

  task automatic run_workload();
    real lowest;
    bring_up(0, 8'hFF, 1023, READY_HIGH);
    wait_running(8'hFF);
    request_switch(8'hFF);
    repeat (800) @(posedge clk);
    measure_window(4000, "", lowest);
    $display("FIGURE phy_blocks_per_cycle %.4f", lowest);
    if (lowest < 1.99) fail($sformatf("a PHY accepted only %.4f blocks a cycle at full rate", lowest));
    report_latency();
    wait_drained(400);
    check_at_rest(1'b0);
  endtask

  task automatic run_idle();
    real lowest;
    logic [31:0] value;
    for (int p = 0; p < phy_count; p++) begin
      expect_read(p + 1, PHY_ID, 32'h7, p, "PHY_ID of a disabled PHY");
      expect_read(p + 1, PHY_STATUS, 32'h7, 0, "STATUS of a disabled PHY");
    end
    phy_write(3, PHY_CAL_A + 12'd4, 32'h103);
    expect_read(4, PHY_CAL_A + 12'd4, 32'h11F, 32'h103, "CAL_A of a disabled PHY");
    phy_write(3, PHY_CAL_A + 12'd4, 32'h0);
    if ($isunknown({mac_credit_init, mac_credit_valid, pcs_valid, reg_ack, test_bist_done, test_bist_fail})) begin
      fail("a control output is unknown after reset");
    end
    if (mac_credit_init != 8'hFF) fail($sformatf("mac_credit_init is %02h with every PHY disabled", mac_credit_init));
    measure_window(4000, "", lowest);
    if (pcs_valid != 0 || mac_credit_valid != 0) fail("idle group shows traffic");
    top_read(TOP_PHY_STATE, value);
    if (value[15:0] != 0) fail($sformatf("PHY_STATE reads %04h in the idle group", value[15:0]));
  endtask

  // A PHY shows CR only once its command has arrived, and its revokes then
  // end within a few hundred cycles. The lanes are brought to rest while the
  // switch is still pending and must hold exactly the pending pools, which
  // then bound them until widen_ceilings.
  int pending_rests = 0;

  task automatic check_pending_rest(input logic [7:0] mask);
    int waited = 0;
    bit waiting;
    do begin
      @(posedge clk);
      waiting = 1'b0;
      for (int p = 0; p < phy_count; p++) begin
        if (mask[p] && switch_requested[p] && !frame_pending[p]) waiting = 1'b1;
      end
      waited++;
    end while (waiting && waited < 50000);
    if (waiting) begin
      fail($sformatf("PHYs %02h never showed the switch pending", mask));
      return;
    end

    for (int p = 0; p < phy_count; p++) begin
      if (!mask[p] || !switch_requested[p]) continue;
      for (int c = 0; c < client_count; c++) pool_expect[steer[p]][c] = pending_pool(p, c);
    end
    wait_drained(600);
    for (int p = 0; p < phy_count; p++) begin
      if (mask[p] && phy_enabled[p] && !switch_requested[p]) begin
        fail($sformatf("PHY %0d reached its boundary before the lanes were at rest", p));
      end
    end
    // A client that loses its whole pool inside a packet underruns until the
    // boundary, so UNDERRUN is left for the check after it.
    check_at_rest(1'b0);
    for (int p = 0; p < phy_count; p++) begin
      if (mask[p] && phy_enabled[p]) expect_read(p + 1, PHY_OVERFLOW, 32'hFFFF, 0, "OVERFLOW at rest with a switch pending");
    end
    pending_rests++;
  endtask

  // Grants for a growing pool can reach the MAC before the bench sees the
  // boundary's overhead block, so the bound is raised to the new pool first.
  task automatic widen_ceilings(input logic [7:0] mask);
    int new_pool;
    for (int p = 0; p < phy_count; p++) begin
      if (!mask[p] || !phy_enabled[p]) continue;
      for (int c = 0; c < client_count; c++) begin
        new_pool = pool_of(p, 1 - active_table[p], c);
        if (new_pool > pool_ceiling[steer[p]][c]) pool_ceiling[steer[p]][c] = new_pool;
      end
    end
  endtask

  // Owner of a position while the reader is within 24 rounds of the boundary
  function automatic int owner_across(input int phy, input longint position, input longint boundary);
    int table_b = position < boundary ? active_table[phy] : 1 - active_table[phy];
    return slot_owner(phy, table_b, int'(position % SLOTS));
  endfunction

  // Holds every running reader with the given PHY's count the given number
  // of slots before its switch boundary, or one slot less where the pairs of
  // items need it, and returns the boundary and the count reached.
  task automatic hold_before_boundary(input int phy, input int slots_before, output longint boundary,
                                      output longint reader, output bit held);
    int boundary_multiframe = switch_last[phy];
    int group = phy_period[phy] * SLOTS;
    longint target;
    longint distance;
    int overhead_before;
    int overhead_at;
    int items;

    held = 1'b0;
    if (switch_first[phy] != switch_last[phy]) begin
      fail($sformatf("PHY %0d: the switch may take multiframe %0d or %0d, so the readers cannot be placed",
                     phy, switch_first[phy], switch_last[phy]));
      return;
    end
    wait_oh_index(phy, 254);
    freeze_readers(1'b1);

    // reader count to stop at, with the overhead blocks on the way
    boundary = read_count[phy] + longint'(items_to_overhead[phy])
               + longint'(((boundary_multiframe - oh_multiframe[phy] + 16) % 16) * 256 - oh_index[phy]) * group;
    target = boundary - slots_before;
    do begin
      distance = target - read_count[phy];
      overhead_before = distance > items_to_overhead[phy] ? 1 + int'((distance - items_to_overhead[phy] - 1) / group) : 0;
      overhead_at = distance >= items_to_overhead[phy] ? 1 + int'((distance - items_to_overhead[phy]) / group) : 0;
      items = int'(distance) + ((distance + overhead_before) % 2 == 0 ? overhead_before : overhead_at);
      if (items % 2 != 0) target++;
    end while (items % 2 != 0);

    for (int p = 0; p < phy_count; p++) begin
      if (!running[p]) continue;
      ready_budget[p] = items / 2;
      ready_mode[p] = READY_COUNT;
    end
    repeat (items / 2 + 12) @(posedge clk);
    reader = read_count[phy];
    if (reader != target) begin
      fail($sformatf("PHY %0d: reader held at %s, the bench aimed at %s", phy, position_text(reader),
                     position_text(target)));
    end
    $display("PHY %0d: reader held at %s, %0d rounds before the boundary at %s", phy, position_text(reader),
             (boundary - reader + SLOTS - 1) / SLOTS, position_text(boundary));
    held = 1'b1;
  endtask

  // The readers are held with the given PHY's count at (Rb - 10, 1), and its
  // client, idle since the check at rest, sends all its credits in one
  // packet. On slot 0 before Rb and slot 19 from Rb the window holds 19 of
  // its positions, from (Rb - 5, 0) to (Rb + 13, 19), so a pool of 20 would
  // lose its last block.
  int burst_blocks = 0;

  task automatic pending_burst(input int phy, input int client);
    int lane = steer[phy];
    longint positions [40];
    longint boundary;
    longint position;
    longint reader;
    bit held;
    int count;

    hold_before_boundary(phy, 10 * SLOTS - 1, boundary, reader, held);
    if (!held) return;

    // the whole pool in one packet, placed from the first own position 80 ahead
    count = credit_count[lane][client];
    if (count != pending_pool(phy, client)) begin
      fail($sformatf("PHY %0d client %0d holds %0d credits before the burst, its pending pool is %0d",
                     phy, client, count, pending_pool(phy, client)));
    end
    if (count < 2 || count > 40) begin
      fail($sformatf("PHY %0d client %0d: no burst of %0d blocks", phy, client, count));
      return;
    end
    position = reader + LEAD_SLOTS;
    for (int n = 0; n < count; n++) begin
      while (owner_across(phy, position, boundary) != client) position++;
      positions[n] = position < reader + 480 ? position : -1;
      position++;
    end
    gap_left[lane][client] = 0;
    next_length[lane][client] = count - 2;
    for (int n = 0; n < count; n += 2) begin
      plan_add(lane, client, n + 1 < count ? 2 : 1, positions[n], n + 1 < count ? positions[n + 1] : -1);
    end
    wait_plans();
    burst_blocks += count;

    expect_read(phy + 1, PHY_OVERFLOW, 32'hFFFF, 0, "OVERFLOW after a whole pending pool with the reader held");
    freeze_readers(1'b0);
    client_hold[lane][client] = 1'b0;
  endtask

  // The write queue case of a switch in flight, moved to bank 1 (every slot
  // one class up from the specification's tables). With the readers held 8
  // rounds before the boundary, seven clients fill their own positions from
  // the lead up to their place in the run, and then, each inside its packet,
  // put both writes of 17 cycles in a row into bank 1, which keeps 17
  // entries. Client 4 spends its whole pending pool of 19.
  localparam logic [8:0] SEVEN_TABLE_A [SLOTS] = '{
    9'h102, 9'h104, 9'h100, 9'h101, 9'h103, 9'h100, 9'h101, 9'h102, 9'h100, 9'h101,
    9'h102, 9'h103, 9'h101, 9'h102, 9'h103, 9'h100, 9'h106, 9'h103, 9'h100, 9'h105};
  localparam logic [8:0] SEVEN_TABLE_B [SLOTS] = '{
    9'h106, 9'h100, 9'h104, 9'h105, 9'h100, 9'h104, 9'h105, 9'h106, 9'h104, 9'h105,
    9'h106, 9'h100, 9'h105, 9'h106, 9'h100, 9'h104, 9'h103, 9'h100, 9'h101, 9'h102};

  task automatic program_seven(input int phy);
    for (int s = 0; s < slot_count; s++) begin
      phy_write(phy, PHY_CAL_A + 12'(s), {23'h0, SEVEN_TABLE_A[s]});
      phy_write(phy, PHY_CAL_B + 12'(s), {23'h0, SEVEN_TABLE_B[s]});
      table_shadow[phy][0][s] = SEVEN_TABLE_A[s];
      table_shadow[phy][1][s] = SEVEN_TABLE_B[s];
    end
    main_tables[phy] = 1'b0;
  endtask

  int seven_entries = 0;

  task automatic seven_client_run(input int phy);
    int order [17] = '{3, 3, 2, 2, 1, 1, 0, 0, 0, 0, 0, 6, 6, 5, 5, 4, 4};
    int clients [7] = '{3, 2, 1, 0, 6, 5, 4};
    int first_round [7] = '{-4, -3, -2, -1, 1, 2, 3};
    int first_slot [7] = '{4, 0, 3, 2, 0, 3, 2};
    int lane = steer[phy];
    longint next_position [CLIENTS];
    longint boundary;
    longint reader;
    longint position;
    longint second;
    bit held;
    int client;
    int blocks;

    hold_before_boundary(phy, 8 * SLOTS - 2, boundary, reader, held);
    if (!held) return;
    if (reader % SLOTS > 4) fail($sformatf("PHY %0d: reader held at %s, past slot 4", phy, position_text(reader)));

    // each client's own positions from the lead up to its run
    for (int k = 0; k < 7; k++) begin
      client = clients[k];
      next_position[client] = boundary + SLOTS * first_round[k] + first_slot[k];
      if (owner_across(phy, next_position[client], boundary) != client) begin
        fail($sformatf("PHY %0d: %s is not a position of client %0d", phy, position_text(next_position[client]), client));
      end
      blocks = 0;
      for (position = reader + LEAD_SLOTS; position < next_position[client]; position++) begin
        if (owner_across(phy, position, boundary) == client) blocks++;
      end
      gap_left[lane][client] = 0;
      next_length[lane][client] = blocks + (client == 0 ? 10 : 4);
      for (int n = 0; n < blocks; n += 2) plan_add(lane, client, blocks - n >= 2 ? 2 : 1, -1, -1);
    end

    // the queue drains, then the run into one bank
    for (int n = 0; n < 24; n++) plan_add(lane, -1, 0, -1, -1);
    for (int n = 0; n < 17; n++) begin
      client = order[n];
      position = next_position[client];
      second = position + 1;
      while (owner_across(phy, second, boundary) != client) second++;
      next_position[client] = second + 1;
      while (owner_across(phy, next_position[client], boundary) != client) next_position[client]++;
      if (bank_of(position) != bank_of(boundary - 4 * SLOTS + 4) || bank_of(second) != bank_of(position)) begin
        fail($sformatf("PHY %0d: run positions %s and %s are not in one bank", phy, position_text(position),
                       position_text(second)));
      end
      plan_add(lane, client, 2, position, second);
      seven_entries += 2;
    end
    wait_plans();

    expect_read(phy + 1, PHY_OVERFLOW, 32'hFFFF, 0, "OVERFLOW after 34 writes into one bank");
    freeze_readers(1'b0);
  endtask

  task automatic watch_done();
    for (int p = 0; p < phy_count; p++) begin
      for (int k = 0; k < watch_count[p]; k++) begin
        if (!watch_seen[p][k]) fail($sformatf("PHY %0d: block expected at %s never came out", p, position_text(watch_position[p][k])));
      end
      watch_count[p] = 0;
    end
  endtask

  task automatic run_switch();
    int blocks_before [4] = '{4, 2, 1, 3};
    underrun_allowed = 1'b1;

    // PHY 2 has one client on slot 0 of table A and slot 19 of table B
    for (int p = 0; p < phy_count; p++) begin
      if (p < 3) program_phy(1, p, 1'b0);
      ready_mode[p] = READY_HIGH;
      ready_phase[p] = 5 * p;
    end
    phy_write(2, PHY_CAL_A, 32'h100);
    phy_write(2, PHY_CAL_B + 12'd19, 32'h100);
    table_shadow[2][0][0] = 9'h100;
    table_shadow[2][1][19] = 9'h100;
    set_period_at_rest(SMALL_PERIOD);
    write_enable(8'h07, 8'h07);
    for (int p = 0; p < 3; p++) mac_mode[steer[p]] = MAC_RUN;
    wait_lanes_ready(8'h07);
    client_hold[0][1] = 1'b1;
    wait_running(8'h07);
    repeat (1500) @(posedge clk);

    // The fourth switch is requested in multiframe 7, so its boundary falls
    // in multiframe 9 and the multiframe before it is 8, the first number
    // that needs all four bits.
    for (int step = 0; step < 4; step++) begin
      if (step == 1) begin
        rewrite_table(2, 0, 0);
        client_hold[0][1] = 1'b0;
        mac_set_mode(MAC_RUN);
        repeat (300) @(posedge clk);
      end
      if (step >= 2) begin
        mac_set_mode(MAC_RUN);
        repeat (300) @(posedge clk);
      end
      if (step == 3) wait_multiframe(0, 7, 0);
      wait_oh_index(0, 256 - blocks_before[step]);
      request_switch(8'h07);
      check_pending_rest(8'h07);
      mac_set_mode(MAC_RUN);
      if (step == 0) begin
        client_hold[2][0] = 1'b1;
        pending_burst(2, 0);
      end else begin
        wait_oh_index(0, 248);
      end
      widen_ceilings(8'h07);
      wait_switched(8'h07);
      repeat (400) @(posedge clk);
      wait_drained(600);
      check_at_rest(1'b1);
      watch_done();
      $display("switch %0d requested %0d rounds before a boundary: PHY 0 on table %0d",
               step, blocks_before[step] * SMALL_PERIOD, active_table[0]);
    end
    $display("FIGURE pending_rest_checks %0d", pending_rests);
    $display("FIGURE pending_burst_blocks %0d", burst_blocks);
    $display("FIGURE pending_burst_placed %0d", watch_placed);
    if (pending_rests != 4) fail($sformatf("%0d of 4 switches were checked at rest while pending", pending_rests));
    report_latency();
  endtask

  task automatic run_align();
    for (int p = 0; p < phy_count; p++) program_phy(0, p, 1'b0);
    set_period_at_rest(16);
    for (int p = 0; p < phy_count; p++) begin
      ready_mode[p] = READY_PATTERN;
      ready_phase[p] = 3 * p + (p % 3) * 217;
    end
    write_enable(8'hFF, 8'hFF);
    mac_set_mode(MAC_RUN);
    wait_lanes_ready(8'hFF);
    wait_running(8'hFF);
    repeat (3000) @(posedge clk);
    check_misalign(8'hFF, 8'h00, "each PHY with its own ready pattern");
    for (int p = 0; p < phy_count; p++) check_table_protection(p);

    ready_mode[5] = READY_LOW;
    repeat (100) @(posedge clk);
    ready_mode[5] = READY_PATTERN;
    repeat (1200) @(posedge clk);
    check_misalign(8'h20, 8'h20, "PHY 5 held 100 cycles out of step");

    catch_up_reference = 4;
    ready_phase[5] = ready_phase[4];
    ready_mode[5] = READY_CATCH_UP;
    while (ready_total[5] < ready_total[4]) @(posedge clk);
    ready_mode[5] = READY_PATTERN;
    repeat (400) @(posedge clk);
    top_write(TOP_MISALIGN, 32'hFF);
    repeat (1500) @(posedge clk);
    check_misalign(8'hFF, 8'h00, "after PHY 5 caught up and MISALIGN was cleared");
    wait_drained(800);
    check_at_rest(1'b1);
    report_latency();
  endtask

  task automatic run_period();
    int late_phy = 1;
    for (int p = 0; p < phy_count; p++) if (p % 2 == 0 || p == late_phy) program_phy(0, p, 1'b0);
    set_period_at_rest(SMALL_PERIOD);
    for (int p = 0; p < phy_count; p++) begin
      ready_mode[p] = READY_PATTERN;
      ready_phase[p] = 11 * p;
    end
    write_enable(8'h55, 8'h55);
    mac_set_mode(MAC_RUN);
    wait_lanes_ready(8'h55);
    wait_running(8'h55);
    wait_oh_index(0, 40);

    request_period(16);
    top_write(TOP_OH_PERIOD, 0);
    top_write(TOP_OH_PERIOD, 8);
    expect_read(0, TOP_ERROR, 32'h6, 32'h6, "ERROR after period 0 and a second request");
    expect_read(0, TOP_OH_PERIOD_ACTIVE, 32'h3FF, SMALL_PERIOD, "OH_PERIOD_ACTIVE before the boundary");

    // PHY 0 is held back just before block 0 of the multiframe before the
    // boundary until the others' window has closed, so the command reaches it
    // ahead of that block. It must still take the new period at the boundary.
    // The hold stays below one overhead period, so that its late strobe is
    // swallowed, and PHY 0 then catches up with PHY 2.
    wait_multiframe(0, (period_multiframe + 15) % 16, 0);
    while (items_to_overhead[0] > 24) @(posedge clk);
    ready_mode[0] = READY_LOW;
    for (int p = 2; p < phy_count; p += 2) begin
      while (!(oh_multiframe[p] == (period_multiframe + 15) % 16 && oh_index[p] >= 1)) @(posedge clk);
    end
    repeat (45) @(posedge clk);
    catch_up_reference = 2;
    ready_phase[0] = ready_phase[2];
    ready_mode[0] = READY_CATCH_UP;
    while (ready_total[0] < ready_total[2]) @(posedge clk);
    ready_mode[0] = READY_PATTERN;
    repeat (400) @(posedge clk);
    check_misalign(8'hFF, 8'h01, "PHY 0 held back over block 0");
    top_write(TOP_MISALIGN, 32'hFF);

    // The command has gone out once the window of block 0 of the multiframe
    // before the boundary has closed, so this PHY must get it again.
    wait_multiframe(0, (period_multiframe + 15) % 16, 16);
    write_enable(8'h55 | 8'(1 << late_phy), 8'(1 << late_phy));
    mac_mode[steer[late_phy]] = MAC_RUN;
    period_due[late_phy] = 1'b1;
    wait_lanes_ready(8'(1 << late_phy));
    wait_running(8'(1 << late_phy));
    wait_period_applied();
    expect_read(0, TOP_OH_PERIOD_ACTIVE, 32'h3FF, 16, "OH_PERIOD_ACTIVE after the boundary");
    repeat (3000) @(posedge clk);
    check_misalign(8'hFF, 8'h00, "period changed from 8 to 16 in traffic");
    top_write(TOP_ERROR, 32'h6);
    expect_read(0, TOP_ERROR, 32'hF, 32'h0, "ERROR after clearing");
    wait_drained(800);
    check_at_rest(1'b1);
    report_latency();
  endtask

  // Disable watch: when each PHY's lane raised mac_credit_init, and when the
  // PHY first left a request without blocks.
  logic [7:0] watch_phys = '0;
  longint     init_rise [PHYS];
  longint     valid_stop [PHYS];

  always @(posedge clk) begin
    for (int p = 0; p < phy_count; p++) begin
      if (watch_phys[p]) begin
        if (init_rise[p] == 0 && mac_credit_init[steer[p]]) init_rise[p] = cycle;
        if (valid_stop[p] == 0 && ready_history[p][(cycle - 4) & 7] && !pcs_valid[p]) valid_stop[p] = cycle;
      end
    end
  end

  // Disables the PHYs of leaving and keeps the rest of keep enabled. Each
  // lane's mac_credit_init must rise no later than its PHY's pcs_valid stops.
  task automatic disable_phys(input logic [7:0] keep, input logic [7:0] leaving);
    logic [31:0] value;
    int waited;
    for (int p = 0; p < phy_count; p++) begin
      if (follow_leader[p] >= 0 && leaving[follow_leader[p]]) begin
        follow_leader[p] = leader_for(p, leaving);
        follow_items[p] = -1;
      end
    end
    for (int p = 0; p < phy_count; p++) begin
      if (!leaving[p]) continue;
      init_rise[p] = 0;
      valid_stop[p] = 0;
      releasing[p] = 1'b1;
      follow_leader[p] = -1;
    end
    init_holdoff = 1 << 30;
    watch_phys = leaving;
    top_write(TOP_PHY_ENABLE, keep);
    waited = 0;
    do begin
      top_read(TOP_PHY_STATE, value);
      waited++;
    end while ((value[15:8] != 0 || (value[7:0] & leaving) != 0) && waited < 100);
    if ((value[7:0] & leaving) != 0 || value[15:8] != 0) begin
      fail($sformatf("PHY_STATE reads %04h after disabling PHYs %02h", value[15:0], leaving));
    end
    for (int p = 0; p < phy_count; p++) begin
      if (!leaving[p]) continue;
      if (init_rise[p] == 0 || valid_stop[p] == 0 || init_rise[p] > valid_stop[p]) begin
        fail($sformatf("PHY %0d: mac_credit_init rose in cycle %0d, pcs_valid stopped in cycle %0d",
                       p, init_rise[p], valid_stop[p]));
      end
      phy_enabled[p] = 1'b0;
      running[p] = 1'b0;
      releasing[p] = 1'b0;
      follow_leader[p] = -1;
      for (int c = 0; c < client_count; c++) begin
        expect_clear(steer[p], c);
        owed_clear(steer[p], c);
      end
      mac_configure(steer[p], -1, 0);
    end
    watch_phys = '0;
    init_holdoff = 64;
  endtask

  // The leader of a PHY that starts at a group strobe is a running PHY that
  // itself started at once.
  function automatic int leader_for(input int phy, input logic [7:0] leaving);
    for (int p = 0; p < phy_count; p++) begin
      if (p != phy && !leaving[p] && running[p] && phy_enabled[p] && follow_leader[p] < 0) return p;
    end
    return -1;
  endfunction

  // Enables the PHYs of starting while others run, so each starts at a group strobe.
  task automatic enable_following(input logic [7:0] mask, input logic [7:0] starting);
    for (int p = 0; p < phy_count; p++) begin
      if (!starting[p]) continue;
      follow_leader[p] = leader_for(p, 8'h00);
      follow_items[p] = -1;
    end
    write_enable(mask, starting);
    for (int p = 0; p < phy_count; p++) if (starting[p]) mac_mode[steer[p]] = MAC_RUN;
    wait_lanes_ready(starting);
    wait_running(starting);
  endtask

  task automatic run_disable();
    junk_headers = 1'b1;
    program_phy(0, 4, 1'b0);
    bring_up(0, 8'h0F, SMALL_PERIOD, READY_HIGH);
    wait_running(8'h0F);
    repeat (1000) @(posedge clk);

    // disable PHYs 2 and 3 at full fill
    disable_phys(8'h03, 8'h0C);

    // re-steer while disabled; a steer of an enabled PHY is ignored
    top_write(TOP_STEER + 12'd0, 5);
    expect_read(0, TOP_STEER + 12'd0, 32'h7, 0, "STEER of an enabled PHY");
    expect_read(0, TOP_ERROR, 32'h8, 32'h8, "ERROR after a steer of an enabled PHY");
    top_write(TOP_STEER + 12'd2, 3);
    top_write(TOP_STEER + 12'd3, 2);
    steer[2] = 3;
    steer[3] = 2;
    enable_following(8'h0F, 8'h0C);

    // a lane may feed one enabled PHY
    top_write(TOP_STEER + 12'd4, 0);
    top_write(TOP_STEER + 12'd7, 1);
    init_holdoff = 1 << 30;
    top_write(TOP_PHY_ENABLE, 32'h9F);
    init_holdoff = 64;
    repeat (40) @(posedge clk);
    expect_read(0, TOP_PHY_ENABLE, 32'hFF, 32'h0F, "PHY_ENABLE after enabling PHYs on busy lanes");
    expect_read(0, TOP_ERROR, 32'h9, 32'h9, "ERROR after a steer conflict");
    top_write(TOP_ERROR, 32'hF);
    top_write(TOP_STEER + 12'd4, 4);

    // the lower-numbered of two PHYs enabled on one free lane in one write starts
    top_write(TOP_STEER + 12'd7, 4);
    enable_following(8'h9F, 8'h10);
    expect_read(0, TOP_PHY_ENABLE, 32'hFF, 32'h1F, "PHY_ENABLE after two PHYs on one lane");
    expect_read(0, TOP_ERROR, 32'hF, 32'h1, "ERROR after two PHYs on one lane");
    top_write(TOP_ERROR, 32'hF);
    top_write(TOP_STEER + 12'd7, 7);
    expect_read(0, TOP_STEER + 12'd7, 32'h7, 7, "STEER of a refused PHY");

    // PHY 0 leaves and comes back at a group strobe of the others, with a
    // table A written while it is off that gives client 7 ten slots, so
    // its pool of 200 counts more than eight slots
    repeat (500) @(posedge clk);
    disable_phys(8'h1E, 8'h01);
    for (int s = 0; s < slot_count; s++) begin
      logic [8:0] entry = s % 2 == 1 ? 9'h107 : 9'h102;
      phy_write(0, PHY_CAL_A + 12'(s), {23'h0, entry});
      table_shadow[0][0][s] = entry;
    end
    main_tables[0] = 1'b0;
    repeat (200) @(posedge clk);
    enable_following(8'h1F, 8'h01);

    repeat (1500) @(posedge clk);
    wait_drained(600);
    check_at_rest(1'b1);
    check_misalign(8'hFF, 8'h00, "after disable and enable");
    report_latency();
  endtask

  // Host access whose address is set up now and whose request rises at the
  // first reg_clk edge after both resets have ended.
  // The request rises at the first reg_clk edge after both resets have ended.
  task automatic access_after_reset(input logic [15:0] address, input logic [31:0] expect_value, input string what);
    logic [31:0] data;
    bit completed;
    host_call(1'b1, 1'b0, address, '0, data, completed);
    if (!completed || data !== expect_value) begin
      fail($sformatf("%s: read of %04h in the first cycle after reset gave %08h, expected %08h",
                     what, address, data, expect_value));
    end
  endtask

  // One client of each PHY of phys trickles inside its packets for a while,
  // so its fill runs below the lead and the writer's rule 4 leaves gaps that
  // come out as underruns.
  task automatic trickle_phase(input logic [7:0] phys, input int client, input int cycles_count);
    for (int p = 0; p < phy_count; p++) begin
      if (!phys[p]) continue;
      trickle_every[steer[p]][client] = 3;
      underrun_exempt[steer[p]][client] = 1'b1;
    end
    repeat (cycles_count) @(posedge clk);
    for (int p = 0; p < phy_count; p++) begin
      if (!phys[p]) continue;
      trickle_every[steer[p]][client] = 0;
      $display("PHY %0d: %0d underruns seen while client %0d trickled", p, underruns[p], client);
    end
  endtask

  task automatic traffic_phase(input logic [7:0] phys, input int period);
    bring_up(0, phys, period, READY_HIGH);
    wait_running(phys);
    repeat (900) @(posedge clk);
  endtask

  // Measures one write's length in reg_clk cycles, so a sweep can cover every cycle of it.
  task automatic measure_transfer(output int length);
    top_write(TOP_ALIGN_WINDOW, 32);
    length = host_transfer_cycles + 2;
    $display("FIGURE register_transfer_cycles %0d", host_transfer_cycles);
  endtask

  task automatic run_reset_core();
    int length;
    traffic_phase(8'h21, SMALL_PERIOD);
    measure_transfer(length);

    // at full fill, in traffic, and a read in the first cycle after
    start_reset(1'b1, 1'b0, 0.0);
    #1.0;
    access_after_reset(address_of(0, TOP_ID), DESIGN_ID, "rst_n alone in traffic");
    wait_reset_done();
    expect_read(0, TOP_PHY_ENABLE, 32'hFF, 0, "PHY_ENABLE after rst_n");
    expect_read(0, TOP_PHY_STATE, 32'hFFFF, 0, "PHY_STATE after rst_n");
    repeat (100) @(posedge clk);
    if (mac_credit_init != 8'hFF) fail("mac_credit_init not high on every lane after rst_n");

    // requests held through the release
    held_read_reset(1'b1, 1'b0, "rst_n alone");
    enable_through_reset(1'b0, 2, "rst_n alone");

    // reset start swept over one register transfer
    for (int k = 0; k <= length; k++) begin
      start_reset(1'b1, 1'b0, 10.0 * k + 2.9);
      top_write(TOP_ALIGN_WINDOW, 40 + k);
      wait_reset_done();
      expect_read(0, TOP_ALIGN_WINDOW, 32'hFF, request_at_release ? 40 + k : 32,
                  $sformatf("ALIGN_WINDOW after rst_n %0d reg_clk cycles into its write", k));
    end

    // credits conserved after a reset in traffic
    mac_reset_generators();
    traffic_phase(8'h21, SMALL_PERIOD);
    trickle_phase(8'h21, 1, 2000);
    wait_drained(600);
    check_at_rest(1'b1);
    report_latency();
  endtask

  task automatic run_reset_reg();
    int length;
    logic [31:0] value;
    int previous = 32;
    traffic_phase(8'h42, SMALL_PERIOD);
    measure_transfer(length);

    for (int k = 0; k <= length; k++) begin
      start_reset(1'b0, 1'b1, 10.0 * k + 2.9);
      top_write(TOP_ALIGN_WINDOW, 40 + k);
      wait_reset_done();
      top_read(TOP_ALIGN_WINDOW, value);
      if (value[7:0] != 8'(40 + k) && value[7:0] != 8'(previous)) begin
        fail($sformatf("ALIGN_WINDOW reads %0d after reg_rst_n during a write of %0d", value[7:0], 40 + k));
      end
      previous = int'(value[7:0]);
    end

    start_reset(1'b0, 1'b1, 0.0);
    #1.0;
    access_after_reset(address_of(0, TOP_ID), DESIGN_ID, "reg_rst_n alone in traffic");
    wait_reset_done();
    held_read_reset(1'b0, 1'b1, "reg_rst_n alone");

    // a read cut off by reg_rst_n is repeated
    start_reset(1'b0, 1'b1, 25.0);
    top_read(TOP_ID, value);
    wait_reset_done();
    expect_read(0, TOP_ID, 32'hFFFF_FFFF, DESIGN_ID, "ID read repeated after reg_rst_n");

    repeat (500) @(posedge clk);
    check_misalign(8'hFF, 8'h00, "reg_rst_n alone in traffic");
    wait_drained(600);
    check_at_rest(1'b1);
    report_latency();
  endtask

  task automatic run_reset_both();
    int length;
    traffic_phase(8'h90, SMALL_PERIOD);
    measure_transfer(length);
    reset_both();
    repeat (100) @(posedge clk);
    if (mac_credit_init != 8'hFF) fail("mac_credit_init not high on every lane after both resets");
    // The write survives only when its request rose after both resets ended.
    for (int k = 0; k <= length; k++) begin
      start_reset(1'b1, 1'b1, 10.0 * k + 2.9);
      top_write(TOP_ALIGN_WINDOW, 40 + k);
      wait_reset_done();
      expect_read(0, TOP_ALIGN_WINDOW, 32'hFF, host_request_time > reset_end_ns ? 40 + k : 32,
                  $sformatf("ALIGN_WINDOW after both resets %0d reg_clk cycles into its write", k));
    end
    held_read_reset(1'b1, 1'b1, "both resets");
    enable_through_reset(1'b1, 3, "both resets");
    start_reset(1'b1, 1'b1, 0.0);
    #1.0;
    access_after_reset(address_of(0, TOP_ID), DESIGN_ID, "both resets");
    wait_reset_done();
    mac_reset_generators();
    traffic_phase(8'h90, SMALL_PERIOD);
    trickle_phase(8'h90, 1, 2000);
    wait_drained(600);
    check_at_rest(1'b1);
    report_latency();
  endtask

  task automatic run_bist();
    logic [31:0] value;
    int waited = 0;
    expect_read(0, TOP_BIST, 32'hFFFF00, 0, "BIST before start");
    top_write(TOP_BIST, 1);
    do begin
      repeat (200) @(posedge clk);
      top_read(TOP_BIST, value);
      waited++;
    end while (value[15:8] != 8'hFF && waited < 400);
    $display("FIGURE bist_cycles %0d", waited * 200);
    if (value[15:8] != 8'hFF) fail($sformatf("BIST done reads %02h", value[15:8]));
    if (value[23:16] != 8'h00) fail($sformatf("BIST fail reads %02h", value[23:16]));
    if (!test_bist_done || test_bist_fail) fail($sformatf("test_bist_done %0d test_bist_fail %0d", test_bist_done, test_bist_fail));
  endtask

  // Directed write queue pattern

  function automatic int bank_class(input int slot);
    return (slot + slot / 4) % 4;
  endfunction

  // Bank of a position, as the tracker counts positions
  function automatic int bank_of(input longint position);
    return int'((bank_class(int'(position % SLOTS)) + position / SLOTS) % 4);
  endfunction

  function automatic longint first_own(input int phy, input int client, input longint from);
    for (longint position = from; position < from + 480; position++) begin
      if (slot_owner(phy, active_table[phy], int'(position % SLOTS)) == client) return position;
    end
    return -1;
  endfunction

  function automatic void plan_add(input int lane, input int client, input int count, input longint position0,
                                   input longint position1);
    int step = plan_length[lane];
    if (step == PLAN_DEPTH) begin
      ring_overflow = 1'b1;
      return;
    end
    plan_client[lane][step] = client;
    plan_count[lane][step] = count;
    plan_position[lane][step][0] = position0;
    plan_position[lane][step][1] = position1;
    plan_length[lane]++;
  endfunction

  // Holds pcs_ready low on every running PHY until the reader's count stands
  // still, so the bench knows the count that the writer takes.
  task automatic freeze_readers(input bit frozen);
    for (int p = 0; p < phy_count; p++) begin
      if (running[p]) ready_mode[p] = frozen ? READY_LOW : READY_HIGH;
    end
    repeat (12) @(posedge clk);
  endtask

  task automatic wait_plans();
    bit busy;
    do begin
      @(posedge clk);
      busy = 1'b0;
      for (int lane = 0; lane < lane_count; lane++) if (plan_next[lane] < plan_length[lane]) busy = 1'b1;
    end while (busy);
    for (int lane = 0; lane < lane_count; lane++) begin
      plan_length[lane] = 0;
      plan_next[lane] = 0;
    end
    repeat (12) @(posedge clk);
  endtask

  // The four clients of the queue set with one bank class each write one
  // round of their own positions into one bank in turn, 16 entries in 8
  // cycles, with the readers held. Rule 3 places each client's first block,
  // padding walks it to a round whose bank is the same for all four, and the
  // slot-0 client then checks the lead of rule 4 at a second hold.
  task automatic queue_pattern(input logic [7:0] phys);
    int class_client [4];
    int single_client;
    int open_client [PHYS];
    longint open_start [PHYS];
    longint stop [PHYS];
    int lane;
    longint reader;
    longint landing;
    longint target;
    longint position;
    longint pattern [16];
    int pad;
    int slots;
    int items;
    int entries = 0;

    freeze_readers(1'b1);
    for (int p = 0; p < phy_count; p++) begin
      open_client[p] = -1;
      if (!phys[p]) continue;
      lane = steer[p];
      reader = read_count[p];

      // one-class clients and the single-slot client
      for (int k = 0; k < 4; k++) class_client[k] = -1;
      single_client = -1;
      for (int c = 0; c < client_count; c++) begin
        slots = pool_of(p, active_table[p], c) / POOL_ROUNDS;
        if (slots == 1) single_client = c;
        if (slots != 4) continue;
        for (int s = 0; s < slot_count; s++) begin
          if (slot_owner(p, active_table[p], s) == c) class_client[bank_class(s)] = c;
        end
      end
      if (single_client < 0 || class_client[0] < 0 || class_client[1] < 0 || class_client[2] < 0
          || class_client[3] < 0) begin
        fail($sformatf("PHY %0d: the tables lack the clients of the queue pattern", p));
        continue;
      end

      // a packet left open for the rule 4 check
      open_client[p] = single_client;
      landing = first_own(p, single_client, reader + LEAD_SLOTS);
      open_start[p] = landing;
      gap_left[lane][single_client] = 0;
      next_length[lane][single_client] = 2;
      plan_add(lane, single_client, 1, landing, -1);
      client_hold[lane][single_client] = 1'b1;
      underrun_exempt[lane][single_client] = 1'b1;

      // class k writes round reader / 20 + 9 - k, so all four land in one bank
      for (int k = 3; k >= 0; k--) begin
        int c = class_client[k];
        landing = first_own(p, c, reader + LEAD_SLOTS);
        target = first_own(p, c, SLOTS * (reader / SLOTS + 9 - k));
        pad = 0;
        for (position = landing; position < target; position++) begin
          if (slot_owner(p, active_table[p], int'(position % SLOTS)) == c) pad++;
        end
        gap_left[lane][c] = 0;
        next_length[lane][c] = pad + 2;
        plan_add(lane, c, pad >= 2 ? 2 : 1, landing, -1);
        pad -= 2;
        while (pad > 0) begin
          plan_add(lane, c, pad >= 2 ? 2 : 1, -1, -1);
          pad -= 2;
        end
        position = target;
        for (int n = 0; n < 4; n++) begin
          pattern[4 * (3 - k) + n] = position;
          position = first_own(p, c, position + 1);
        end
      end

      // the queue drains, then the 16 entries
      for (int n = 0; n < 24; n++) plan_add(lane, -1, 0, -1, -1);
      for (int n = 0; n < 8; n++) plan_add(lane, class_client[3 - n / 2], 2, pattern[2 * n], pattern[2 * n + 1]);
      for (int n = 0; n < 16; n++) begin
        if (bank_of(pattern[n]) != bank_of(pattern[0])) begin
          fail($sformatf("PHY %0d: pattern position %s is not in the bank of %s", p,
                         position_text(pattern[n]), position_text(pattern[0])));
        end
      end
      entries += 16;
    end
    wait_plans();

    // The reader moves on to (R, 19) with the open packet's next free
    // position at (R + 4, 0), 61 slots ahead, and rule 4 must move the next
    // block to (R + 5, 0). An odd distance stops it at (R, 18) instead.
    for (int p = 0; p < phy_count; p++) begin
      if (!phys[p] || open_client[p] < 0) continue;
      target = first_own(p, open_client[p], open_start[p] + 1);
      stop[p] = SLOTS * (target / SLOTS - 4) + 20;
      do begin
        stop[p]--;
        items = int'(stop[p] - read_count[p]) + (items_to_overhead[p] < stop[p] - read_count[p] ? 1 : 0);
      end while (items % 2 != 0);
      ready_budget[p] = items / 2;
      ready_mode[p] = READY_COUNT;
    end
    repeat (80) @(posedge clk);
    for (int p = 0; p < phy_count; p++) begin
      if (!phys[p] || open_client[p] < 0) continue;
      lane = steer[p];
      if (read_count[p] != stop[p]) begin
        fail($sformatf("PHY %0d: reader held at %s, the bench aimed at %s", p, position_text(read_count[p]),
                       position_text(stop[p])));
      end
      target = first_own(p, open_client[p], read_count[p] + LEAD_SLOTS);
      $display("PHY %0d: reader held at %s, next block of client %0d expected at %s", p,
               position_text(read_count[p]), open_client[p], position_text(target));
      plan_add(lane, open_client[p], 1, target, -1);
      client_hold[lane][open_client[p]] = 1'b0;
    end
    wait_plans();
    freeze_readers(1'b0);

    wait_drained(600);
    for (int p = 0; p < phy_count; p++) begin
      if (phys[p] && underruns[p] != 1) begin
        fail($sformatf("PHY %0d: %0d underruns after the rule 4 block, expected the one position it skipped",
                       p, underruns[p]));
      end
    end
    watch_done();
    $display("FIGURE queue_pattern_entries %0d", entries);
    $display("FIGURE queue_pattern_placed %0d", watch_placed);
    check_at_rest(1'b1);
  endtask

  // Rule 2 at the high mark, with the readers held and HIGH at 6. One client
  // with two slots s_a < s_b around the reader's slot sends idles up to
  // (R + 6, s_a), just below the mark, and the pair written there has its
  // block 1 at (R + 6, s_b), on the mark and in the same round, which must
  // be deleted. A start block then takes (R + 6, s_b).
  task automatic high_mark_pair(input logic [7:0] phys);
    int high = 6;
    int lane;
    int chosen;
    int slot_a;
    int slot_b;
    int blocks;
    int items;
    longint stop [PHYS];
    longint reader;
    longint below_mark;
    longint on_mark;
    longint position;
    logic [31:0] unused;

    freeze_readers(1'b1);
    for (int p = 0; p < phy_count; p++) begin
      if (!phys[p]) continue;
      phy_write(p, PHY_MARKS, {19'h0, 5'(high), 8'h04});
      phy_read(p, PHY_IDLE_DELETED, unused);
      stop[p] = read_count[p];
      do begin
        stop[p]++;
        items = int'(stop[p] - read_count[p]) + (items_to_overhead[p] < stop[p] - read_count[p] ? 1 : 0);
      end while (items % 2 != 0 || stop[p] % SLOTS < 5 || stop[p] % SLOTS > 12);
      ready_budget[p] = items / 2;
      ready_mode[p] = READY_COUNT;
    end
    repeat (80) @(posedge clk);

    for (int p = 0; p < phy_count; p++) begin
      if (!phys[p]) continue;
      lane = steer[p];
      reader = read_count[p];
      if (reader != stop[p]) begin
        fail($sformatf("PHY %0d: reader held at %s, the bench aimed at %s", p, position_text(reader),
                       position_text(stop[p])));
      end

      // a client with own slots on both sides of the reader's slot
      chosen = -1;
      for (int c = 0; c < client_count && chosen < 0; c++) begin
        slot_a = -1;
        slot_b = -1;
        for (int s = 0; s < slot_count; s++) begin
          if (slot_owner(p, active_table[p], s) != c) continue;
          if (s < reader % SLOTS) slot_a = s;
          else if (slot_b < 0) slot_b = s;
        end
        if (slot_a >= 0 && slot_b >= 0) chosen = c;
      end
      if (chosen < 0) begin
        fail($sformatf("PHY %0d: no client has slots on both sides of slot %0d", p, reader % SLOTS));
        continue;
      end
      below_mark = SLOTS * (reader / SLOTS + high) + slot_a;
      on_mark = SLOTS * (reader / SLOTS + high) + slot_b;

      // idles from the lead to the mark, then the start block
      blocks = 0;
      for (position = first_own(p, chosen, reader + LEAD_SLOTS); position <= below_mark;
           position = first_own(p, chosen, position + 1)) blocks++;
      gap_left[lane][chosen] = blocks + 1;
      next_length[lane][chosen] = 0;
      if (blocks % 2 == 0) plan_add(lane, chosen, 1, -1, -1);
      for (int n = 0; n < blocks / 2 + (blocks % 2 == 0 ? 0 : 1); n++) plan_add(lane, chosen, 2, -1, -1);
      plan_add(lane, chosen, 1, on_mark, -1);
      $display("PHY %0d: reader held at %s, client %0d writes idles up to %s, start expected at %s", p,
               position_text(reader), chosen, position_text(below_mark), position_text(on_mark));
    end
    wait_plans();

    for (int p = 0; p < phy_count; p++) begin
      if (!phys[p]) continue;
      expect_read(p + 1, PHY_IDLE_DELETED, 32'hFFFF, 1, "IDLE_DELETED after an idle pair across the high mark");
      phy_write(p, PHY_MARKS, 32'h1204);
    end
    freeze_readers(1'b0);
    wait_drained(600);
    watch_done();
    check_at_rest(1'b1);
  endtask

  task automatic run_queue();
    real lowest;
    int small_pool;
    packet_min = 32;
    packet_max = 64;
    gap_max = 1;
    if (!$value$plusargs("pool=%d", small_pool)) small_pool = SMALL_POOL;
    junk_headers = 1'b1;
    // PHYs 6 and 7 take PHY 0's one-bank clients too
    table_source[6] = 0;
    table_source[7] = 0;
    bring_up(3, 8'hC3, 1023, READY_HIGH);
    client_hold[1][0] = 1'b1;
    wait_running(8'hC3);
    repeat (400) @(posedge clk);
    credit_reserve[1][0] = credit_count[1][0] - small_pool;
    client_hold[1][0] = 1'b0;
    repeat (800) @(posedge clk);
    measure_window(3000, "queue_", lowest);
    $display("FIGURE queue_phy_blocks_per_cycle %.4f", real'(accepted[0]) / 3000.0);
    $display("FIGURE small_pool_credits %0d", small_pool);
    $display("FIGURE small_pool_blocks_per_cycle %.4f", real'(accepted[1]) / 3000.0);
    if (real'(accepted[0]) / 3000.0 < 1.69) fail("the write queue pattern fell below its 17 slots");
    if (real'(accepted[1]) / 3000.0 < 1.99) fail($sformatf("a pool of %0d credits does not sustain full rate", small_pool));
    trickle_phase(8'hC0, 3, 1500);
    report_latency();
    wait_drained(400);
    check_at_rest(1'b1);
    queue_pattern(8'hC1);
    high_mark_pair(8'hC1);
  endtask

  task automatic check_reset_values();
    expect_read(0, TOP_ID, 32'hFFFF_FFFF, DESIGN_ID, "ID");
    expect_read(0, TOP_PHY_ENABLE, 32'hFFFF_FFFF, 0, "PHY_ENABLE reset");
    expect_read(0, TOP_PHY_STATE, 32'hFFFF_FFFF, 0, "PHY_STATE reset");
    expect_read(0, TOP_MISALIGN, 32'hFFFF_FFFF, 0, "MISALIGN reset");
    expect_read(0, TOP_ALIGN_WINDOW, 32'hFFFF_FFFF, 32, "ALIGN_WINDOW reset");
    expect_read(0, TOP_OH_PERIOD, 32'hFFFF_FFFF, 1023, "OH_PERIOD reset");
    expect_read(0, TOP_OH_PERIOD_ACTIVE, 32'hFFFF_FFFF, 1023, "OH_PERIOD_ACTIVE reset");
    expect_read(0, TOP_CAL_SWITCH, 32'hFFFF_FFFF, 0, "CAL_SWITCH reset");
    expect_read(0, TOP_MF_COUNT, 32'hFFFF_FFFF, 0, "MF_COUNT reset");
    expect_read(0, TOP_BIST, 32'hFFFF_FFFF, 0, "BIST reset");
    expect_read(0, TOP_ERROR, 32'hFFFF_FFFF, 0, "ERROR reset");
    for (int p = 0; p < phy_count; p++) expect_read(0, TOP_STEER + 12'(p), 32'hFFFF_FFFF, p, "STEER reset");
  endtask

  task automatic check_phy_registers(input int phy, input bit full);
    int block = phy + 1;
    expect_read(block, PHY_ID, 32'hFFFF_FFFF, phy, "PHY_ID");
    expect_read(block, PHY_MARKS, 32'hFFFF_FFFF, 32'h1204, "MARKS reset");
    if (!full) return;
    expect_read(block, PHY_ERROR, 32'hFFFF_FFFF, 0, "PHY ERROR reset");
    expect_read(block, PHY_STATUS, 32'hFFFF_FFFF, 0, "STATUS reset");
    for (int r = 4; r <= 8; r++) expect_read(block, 12'(r), 32'hFFFF_FFFF, 0, "PHY counter or GROUP reset");
    expect_read(block, PHY_CAL_A + 12'd19, 32'hFFFF_FFFF, 0, "CAL_A reset");
    expect_read(block, PHY_CAL_B, 32'hFFFF_FFFF, 0, "CAL_B reset");
    expect_read(block, PHY_FILL + 12'd9, 32'hFFFF_FFFF, 0, "FILL reset");

    // read-write fields and the bits around them
    phy_write(phy, PHY_MARKS, 32'hFFFF_FFFF);
    expect_read(block, PHY_MARKS, 32'hFFFF_FFFF, 32'h1F04, "MARKS all ones");
    phy_write(phy, PHY_MARKS, 32'h0000_0702);
    expect_read(block, PHY_MARKS, 32'hFFFF_FFFF, 32'h0704, "MARKS with a low mark of 2 written");
    phy_write(phy, PHY_MARKS, 32'h1204);
    expect_read(block, PHY_MARKS, 32'hFFFF_FFFF, 32'h1204, "MARKS restored");
    phy_write(phy, PHY_GROUP, 32'hFFFF_FFFF);
    expect_read(block, PHY_GROUP, 32'hFFFF_FFFF, 32'hFFFFF, "GROUP all ones");
    phy_write(phy, PHY_GROUP, 0);
    phy_write(phy, PHY_CAL_A + 12'd7, 32'hFFFF_FFFF);
    expect_read(block, PHY_CAL_A + 12'd7, 32'hFFFF_FFFF, 32'h11F, "CAL_A all ones");
    phy_write(phy, PHY_CAL_A + 12'd7, 0);
    phy_write(phy, PHY_CAL_B + 12'd19, 32'h0000_0103);
    expect_read(block, PHY_CAL_B + 12'd19, 32'hFFFF_FFFF, 32'h103, "CAL_B write");
    phy_write(phy, PHY_CAL_B + 12'd19, 0);

    // read-only registers ignore writes
    phy_write(phy, PHY_ID, 32'hFFFF_FFFF);
    expect_read(block, PHY_ID, 32'hFFFF_FFFF, phy, "PHY_ID after a write");
    phy_write(phy, PHY_STATUS, 32'hFFFF_FFFF);
    expect_read(block, PHY_STATUS, 32'hFFFF_FFFF, 0, "STATUS after a write");
    phy_write(phy, PHY_FILL, 32'hFFFF_FFFF);
    expect_read(block, PHY_FILL, 32'hFFFF_FFFF, 0, "FILL after a write");

    // addresses that hold no register
    for (int k = 0; k < 6; k++) begin
      logic [11:0] offsets [6] = '{12'h009, 12'h03F, 12'h054, 12'h07F, 12'h0A0, 12'hFFF};
      phy_write(phy, offsets[k], 32'hFFFF_FFFF);
      expect_read(block, offsets[k], 32'hFFFF_FFFF, 0, "unmapped PHY address");
    end
  endtask

  // Every entry of both tables holds its own value, distinct from its
  // neighbours and from the other table's entry of the same slot.
  function automatic logic [31:0] walk_entry(input int table_b, input int slot);
    if (table_b == 0) return {23'h0, 1'(slot % 2), 3'h0, 5'(slot)};
    return {23'h0, 1'((slot + 1) % 2), 3'h0, 5'(31 - slot)};
  endfunction

  task automatic check_table_storage(input int phy);
    for (int t = 0; t < table_count; t++) begin
      for (int s = 0; s < slot_count; s++) begin
        phy_write(phy, (t == 0 ? PHY_CAL_A : PHY_CAL_B) + 12'(s), walk_entry(t, s));
      end
    end
    for (int t = 0; t < table_count; t++) begin
      for (int s = 0; s < slot_count; s++) begin
        expect_read(phy + 1, (t == 0 ? PHY_CAL_A : PHY_CAL_B) + 12'(s), 32'hFFFF_FFFF, walk_entry(t, s),
                    $sformatf("table %s slot %0d after a walk", t == 0 ? "A" : "B", s));
      end
    end
  endtask

  // A running PHY refuses a write to its active table with ERROR[0] and
  // takes one to the inactive table.
  task automatic check_table_protection(input int phy);
    int slot = (3 * phy + 1) % SLOTS;
    int active = active_table[phy];
    logic [11:0] active_base = active == 0 ? PHY_CAL_A : PHY_CAL_B;
    logic [11:0] other_base = active == 0 ? PHY_CAL_B : PHY_CAL_A;
    logic [8:0] entry = table_shadow[phy][active][slot];
    expect_read(phy + 1, PHY_ERROR, 32'h1, 32'h0, "PHY ERROR of a running PHY");
    phy_write(phy, active_base + 12'(slot), {23'h0, entry ^ 9'h001});
    expect_read(phy + 1, PHY_ERROR, 32'h1, 32'h1, "PHY ERROR after a write to the active table");
    expect_read(phy + 1, active_base + 12'(slot), 32'h11F, {23'h0, entry}, "active table after a refused write");
    phy_write(phy, PHY_ERROR, 32'h1);
    phy_write(phy, other_base + 12'(slot), {23'h0, table_shadow[phy][1 - active][slot]});
    expect_read(phy + 1, PHY_ERROR, 32'h1, 32'h0, "PHY ERROR after a write to the inactive table");
    expect_read(phy + 1, other_base + 12'(slot), 32'h11F, {23'h0, table_shadow[phy][1 - active][slot]},
                "inactive table after a write");
  endtask

  // ERROR of a running PHY that has not been cleared since its start. Its
  // underrun bit follows the stream, because the packets of the first
  // credits can underrun while the pools are still being granted.
  function automatic logic [31:0] phy_error_value(input int phy, input bit table_refused);
    return {29'h0, underruns[phy] != 0, 1'b0, table_refused};
  endfunction

  task automatic run_regs();
    logic [31:0] value;
    check_reset_values();

    // top read-write and read-only behaviour
    top_write(TOP_ALIGN_WINDOW, 32'hFFFF_FFFF);
    expect_read(0, TOP_ALIGN_WINDOW, 32'hFFFF_FFFF, 32'h3F, "ALIGN_WINDOW all ones");
    top_write(TOP_ALIGN_WINDOW, 32);
    top_write(TOP_STEER + 12'd6, 32'hFFFF_FFF9);
    expect_read(0, TOP_STEER + 12'd6, 32'hFFFF_FFFF, 1, "STEER field");
    top_write(TOP_STEER + 12'd6, 6);
    for (int p = 0; p < phy_count; p++) top_write(TOP_STEER + 12'(p), (p + 3) % 8);
    for (int p = 0; p < phy_count; p++) expect_read(0, TOP_STEER + 12'(p), 32'hFFFF_FFFF, (p + 3) % 8, "STEER walk");
    for (int p = 0; p < phy_count; p++) top_write(TOP_STEER + 12'(p), p);
    for (int p = 0; p < phy_count; p++) expect_read(0, TOP_STEER + 12'(p), 32'hFFFF_FFFF, p, "STEER restored");
    top_write(TOP_ID, 0);
    top_write(TOP_OH_PERIOD_ACTIVE, 5);
    top_write(TOP_MF_COUNT, 5);
    top_write(TOP_PHY_STATE, 32'hFFFF);
    expect_read(0, TOP_ID, 32'hFFFF_FFFF, DESIGN_ID, "ID after a write");
    expect_read(0, TOP_OH_PERIOD_ACTIVE, 32'hFFFF_FFFF, 1023, "OH_PERIOD_ACTIVE after a write");
    expect_read(0, TOP_MF_COUNT, 32'hFFFF_FFFF, 0, "MF_COUNT after a write");
    expect_read(0, TOP_PHY_STATE, 32'hFFFF_FFFF, 0, "PHY_STATE after a write");
    top_write(TOP_CAL_SWITCH, 32'hFF);
    expect_read(0, TOP_CAL_SWITCH, 32'hFFFF_FFFF, 0, "CAL_SWITCH with no PHY running");

    // write-one-to-clear
    top_write(TOP_OH_PERIOD, 7);
    expect_read(0, TOP_ERROR, 32'hFFFF_FFFF, 2, "ERROR after period 7");
    expect_read(0, TOP_OH_PERIOD, 32'h3FF, 1023, "OH_PERIOD after a write of 7");
    top_write(TOP_ERROR, 32'h2);
    top_write(TOP_OH_PERIOD, 0);
    expect_read(0, TOP_ERROR, 32'hFFFF_FFFF, 2, "ERROR after period 0");
    expect_read(0, TOP_OH_PERIOD, 32'h3FF, 1023, "OH_PERIOD after a write of 0");
    top_write(TOP_ERROR, 32'h0);
    expect_read(0, TOP_ERROR, 32'hFFFF_FFFF, 2, "ERROR after writing 0");
    top_write(TOP_ERROR, 32'h2);
    expect_read(0, TOP_ERROR, 32'hFFFF_FFFF, 0, "ERROR after writing 1");
    top_write(TOP_MISALIGN, 32'hFF);
    expect_read(0, TOP_MISALIGN, 32'hFFFF_FFFF, 0, "MISALIGN after writing ones");

    // blocks and top addresses that hold no register
    for (int k = 0; k < 5; k++) begin
      logic [11:0] offsets [5] = '{12'h00B, 12'h00F, 12'h018, 12'h100, 12'hFFF};
      top_write(offsets[k], 32'hFFFF_FFFF);
      expect_read(0, offsets[k], 32'hFFFF_FFFF, 0, "unmapped top address");
    end
    for (int block = 9; block < block_count; block++) begin
      logic [31:0] unused;
      bit completed;
      reg_access(1'b1, address_of(block, 12'h001), 32'hFFFF_FFFF, unused, completed);
      expect_read(block, 12'h001, 32'hFFFF_FFFF, 0, "block without registers");
      expect_read(block, 12'h000, 32'hFFFF_FFFF, 0, "block without registers");
    end

    for (int p = 0; p < phy_count; p++) check_phy_registers(p, p == 0 || p == 7);
    start_write_sweep();
    for (int p = 0; p < phy_count; p++) check_table_storage(p);

    // running PHYs: table protection, switch and the counters
    junk_headers = 1'b1;
    program_phy(0, 0, 1'b1);
    program_phy(0, 3, 1'b1);
    program_phy(0, 4, 1'b1);
    program_seven(6);
    set_period_at_rest(SMALL_PERIOD);
    for (int p = 0; p < phy_count; p++) ready_mode[p] = READY_HIGH;
    write_enable(8'h59, 8'h59);
    for (int p = 0; p < phy_count; p++) mac_mode[p] = MAC_RUN;
    wait_lanes_ready(8'h59);
    wait_running(8'h59);
    expect_read(4, PHY_STATUS, 32'h7, 32'h4, "STATUS of a running PHY");
    expect_read(0, TOP_PHY_STATE, 32'hFFFF, 32'h59, "PHY_STATE with four PHYs running");

    expect_read(0, TOP_ERROR, 32'hF, 32'h0, "ERROR after PHYs started");
    top_write(TOP_STEER + 12'd3, 1);
    expect_read(0, TOP_ERROR, 32'hF, 32'h8, "ERROR after a steer of an enabled PHY");
    expect_read(0, TOP_STEER + 12'd3, 32'h7, 3, "STEER of an enabled PHY");
    top_write(TOP_ERROR, 32'hF);

    phy_write(3, PHY_CAL_A + 12'd2, 32'h101);
    expect_read(4, PHY_ERROR, 32'h7, phy_error_value(3, 1'b1), "PHY ERROR after a write to the active table");
    expect_read(4, PHY_CAL_A + 12'd2, 32'h11F, table_shadow[3][0][2], "active table after a refused write");
    phy_write(3, PHY_ERROR, 32'h1);
    expect_read(4, PHY_ERROR, 32'h7, phy_error_value(3, 1'b0), "PHY ERROR after clearing");
    phy_write(3, PHY_CAL_B + 12'd2, {23'h0, table_shadow[3][1][2]});
    expect_read(4, PHY_ERROR, 32'h7, phy_error_value(3, 1'b0), "PHY ERROR after a write to the inactive table");

    // one stray block of a client without slots is dropped and counted
    stray_client[0] = 9;
    repeat (50) @(posedge clk);
    expect_read(1, PHY_OVERFLOW, 32'hFFFF, 1, "OVERFLOW after one stray block");
    expect_read(1, PHY_OVERFLOW, 32'hFFFF, 0, "OVERFLOW read a second time");
    expect_read(1, PHY_FILL + 12'd9, 32'h3FF, 0, "FILL of the stray client");
    phy_read(0, PHY_FILL, value);
    if (value[9:0] == 0 || value[9:0] > pool_expect[0][0]) fail($sformatf("FILL of client 0 reads %0d in traffic", value[9:0]));

    wait_oh_index(0, 100);

    // PHY 6's clients that lose slots at the switch may underrun until it
    for (int c = 0; c < client_count; c++) begin
      if (pool_of(6, 0, c) != pool_of(6, 1, c)) underrun_exempt[steer[6]][c] = 1'b1;
    end
    request_switch(8'h59);
    expect_read(0, TOP_CAL_SWITCH, 32'hFF, 32'h59, "CAL_SWITCH pending");
    top_write(TOP_CAL_SWITCH, 32'h59);
    expect_read(0, TOP_ERROR, 32'hF, 32'h4, "ERROR after a second switch request");
    wait_multiframe(6, (switch_last[6] + 15) % 16, 16);
    expect_read(7, PHY_STATUS, 32'h3, 32'h2, "STATUS with a switch pending");
    phy_write(6, PHY_CAL_B + 12'd5, 32'h0);
    expect_read(7, PHY_ERROR, 32'h7, phy_error_value(6, 1'b1), "PHY ERROR after a table write with a switch pending");
    expect_read(7, PHY_CAL_B + 12'd5, 32'h11F, table_shadow[6][1][5], "table after a refused write");
    check_pending_rest(8'h59);
    seven_client_run(6);
    mac_set_mode(MAC_RUN);
    widen_ceilings(8'h59);
    wait_switched(8'h59);
    expect_read(7, PHY_STATUS, 32'h7, 32'h5, "STATUS after the switch");
    expect_read(0, TOP_CAL_SWITCH, 32'hFF, 32'h0, "CAL_SWITCH after the switch");
    repeat (600) @(posedge clk);

    wait_drained(600);
    check_at_rest(1'b1);
    watch_done();
    $display("FIGURE queue_switch_entries %0d", seven_entries);
    $display("FIGURE queue_switch_placed %0d", watch_placed);
    for (int p = 0; p < phy_count; p += 3) begin
      longint first_read;
      logic [31:0] inserted_before;
      phy_read(p, PHY_IDLE_INSERTED, inserted_before);
      first_read = cycle;
      phy_read(p, PHY_IDLE_INSERTED, value);
      if (inserted_before[15:0] == 0) fail($sformatf("PHY %0d: IDLE_INSERTED reads 0 after its MAC stopped", p));
      if (longint'(value[15:0]) > 2 * (cycle - first_read + 64)) begin
        fail($sformatf("PHY %0d: IDLE_INSERTED reads %0d, then %0d %0d cycles later; it does not clear on read",
                       p, inserted_before[15:0], value[15:0], cycle - first_read));
      end
      phy_read(p, PHY_IDLE_DELETED, value);
      phy_read(p, PHY_IDLE_DELETED, value);
      if (value[15:0] != 0) fail("IDLE_DELETED does not clear on read");
      for (int c = 0; c < client_count; c++) expect_read(p + 1, PHY_FILL + 12'(c), 32'h3FF, 0, "FILL at rest");
    end
    $display("FIGURE overhead_blocks_from_vectors %0d", overhead_from_vectors);
    report_latency();
  endtask

  // ---------------------------------------------------------------------------
  // Long runs

  // Times of the register port and of PHY 0's multiframe starts, for placing
  // a request against a multiframe boundary
  longint request_rise_cycle = 0;
  longint ack_rise_cycle = 0;
  real    reg_edge_time = 0.0;
  real    reg_period_seen = 10.0;
  real    clk_edge_time = 0.0;
  real    clk_period_seen = 0.941;
  longint start_cycle_of [16];
  int     start_position_of [16];

  always @(posedge reg_req) request_rise_cycle = cycle;
  always @(posedge reg_ack) ack_rise_cycle = cycle;

  always @(posedge reg_clk) begin
    if (reg_edge_time > 0.0) reg_period_seen = $realtime - reg_edge_time;
    reg_edge_time = $realtime;
  end

  always @(posedge clk) begin
    if (clk_edge_time > 0.0) clk_period_seen = $realtime - clk_edge_time;
    clk_edge_time = $realtime;
  end

  function automatic bit multiframe_start(input logic [65:0] block);
    return block[65:64] == 2'b10 && block[7:0] == 8'h4B && block[56:52] == 5'd0;
  endfunction

  always @(posedge clk) begin
    if (pcs_valid[0] && multiframe_start(pcs_block0[65:0])) begin
      start_cycle_of[pcs_block0[51:48]] = cycle;
      start_position_of[pcs_block0[51:48]] = 0;
    end
    if (pcs_valid[0] && multiframe_start(pcs_block1[65:0])) begin
      start_cycle_of[pcs_block1[51:48]] = cycle;
      start_position_of[pcs_block1[51:48]] = 1;
    end
  end

  // Waits for a clock edge and for the bench's work at it, so that the stream
  // trackers and the cycle count agree.
  task automatic settle();
    @(posedge clk);
    #(period_ns * 0.25);
  endtask

  // Cycle, pair position and number of PHY 0's next multiframe start, with
  // pcs_ready held high. Item n after the ones the bench has taken comes in
  // cycle - 1 + ceil(n / 2).
  task automatic predict_start(output longint start, output int position, output int multiframe);
    int blocks = oh_index[0] == 0 ? 1 : 257 - oh_index[0];
    longint items = longint'(items_to_overhead[0]) + 1 + longint'(blocks - 1) * (phy_period[0] * SLOTS + 1);
    start = cycle - 1 + (items + 1) / 2;
    position = int'((items - 1) % 2);
    multiframe = oh_index[0] == 0 ? oh_multiframe[0] : (oh_multiframe[0] + 1) % 16;
  endtask

  // Round of the item that lies distance items before a multiframe start,
  // counted back from 1, or 0 for an overhead block
  function automatic int round_before(input int distance, input int period);
    int group_items = period * SLOTS + 1;
    int place = (distance - 1) % group_items;
    if (place == period * SLOTS) return 0;
    return ((distance - 1) / group_items) * period + place / SLOTS + 1;
  endfunction

  // Round in which a cycle falls before a multiframe start presented in cycle
  // start at the given pair position, taken from the first client item of
  // the cycle, or 0 from the start on
  function automatic int round_of_cycle(input longint request, input longint start, input int position,
                                        input int period);
    longint distance = 2 * (start - request) + longint'(position);
    int round;
    if (distance <= 0) return 0;
    round = round_before(int'(distance), period);
    if (round == 0 && distance > 1) round = round_before(int'(distance) - 1, period);
    return round;
  endfunction

  // Cycle that a time falls in, from the clk edge that began the present cycle
  function automatic longint cycle_of_time(input real moment);
    return cycle + longint'($floor((moment - clk_edge_time) / clk_period_seen));
  endfunction

  // Time of the first reg_clk edge that falls in a cycle of [first, last] and
  // lies far enough ahead for the host, or 0.0 when there is none. Edges
  // within 50 ps of a clk edge are passed over, because the cycle that sees
  // them depends on the order of events.
  function automatic real reg_edge_in(input longint first, input longint last);
    real moment = reg_edge_time;
    real fraction;
    longint at;
    while (moment < $realtime + 16.0) moment += reg_period_seen;
    while (cycle_of_time(moment) < first) moment += reg_period_seen;
    while (1) begin
      at = cycle_of_time(moment);
      if (at > last) return 0.0;
      fraction = (moment - clk_edge_time) / clk_period_seen;
      fraction -= $floor(fraction);
      if (fraction > 0.06 && fraction < 0.94) return moment;
      moment += reg_period_seen;
    end
  endfunction

  // Writes a top register with its request rising at a reg_clk edge inside
  // [first, last]. The host takes the fields at one edge and raises the
  // request at the next, so it is called between those two edges.
  task automatic write_in_cycles(input logic [11:0] offset, input logic [31:0] data, input longint first,
                                 input longint last, output bit placed);
    real moment;
    while (cycle < first - 60) @(posedge clk);
    #(period_ns * 0.25);
    moment = reg_edge_in(first, last);
    placed = moment > 0.0;
    if (!placed) return;
    #(moment - 15.0 - $realtime);
    top_write(offset, data);
    if (request_rise_cycle < first || request_rise_cycle > last) begin
      fail($sformatf("the bench raised reg_req in cycle %0d, outside cycles %0d to %0d", request_rise_cycle, first, last));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Active table written around a PHY's start

  // PHY 2 starts at a group strobe of PHY 1, which runs alone with no slot in
  // use. PHY 1 is held just short of its next overhead block while PHY 2 is
  // enabled, and asks for blocks again in the cycle that puts the strobe, and
  // with it PHY 2's grp_start, where the table write needs it.
  localparam int START_LEADER = 1;
  localparam int START_PHY = 2;
  localparam int START_CLIENT = 5;
  localparam int START_OTHER = 7;
  localparam int START_FIRST = -6;
  localparam int START_LAST = 2;

  int     start_hits [2][START_LAST - START_FIRST + 1];
  int     init_fall_lane = -1;
  longint init_fall_from = 0;
  longint init_fall_cycle = -1;

  always @(posedge clk) begin
    if (init_fall_lane >= 0 && init_fall_cycle < 0 && cycle >= init_fall_from && !mac_credit_init[init_fall_lane]) begin
      init_fall_cycle = cycle;
    end
  end

  function automatic string start_text(input longint offset);
    if (offset == 0) return "S";
    return $sformatf("S%s%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
  endfunction

  // A request raised 1 ns after the reg_clk edge at moment is taken by the
  // register side at the next edge, and its request level rises at the edge
  // after that, in clk cycle m. The core takes the level through two clk
  // edges, copies the fields at the third and performs the access at the
  // fourth, and the column registers cfg_valid at the fifth, so the write is
  // at the partition in cycle m + 5. The request stays off the edge itself,
  // because simulators differ on whether a bench assignment made at the edge
  // is seen there, and the level rises mid-cycle, so that the clock trees of
  // a netlist leave m unchanged.
  //
  // The leader's overhead block on pcs_ in cycle G is its grp_oh, so the
  // waiting PHY's cfg_hold falls in G + 4, its grp_start comes in S = G + 8
  // and its lane's mac_credit_init falls in S + 2.
  task automatic plan_start_write(input int offset, input int pairs, output real moment, output longint resume,
                                  output longint landing);
    real later;
    real fraction;
    moment = reg_edge_time;
    while (1) begin
      moment += reg_period_seen;
      later = moment + 2.0 * reg_period_seen;
      fraction = (later - clk_edge_time) / clk_period_seen;
      fraction -= $floor(fraction);
      landing = cycle_of_time(later) + 5;
      resume = landing - offset - 12 - pairs;
      if (moment > $realtime + 16.0 && fraction > 0.3 && fraction < 0.7 && resume >= cycle + 2) return;
    end
  endtask

  // One write of slot 0 of table A, the active one, landing in S + offset. It
  // either frees the slot or gives it to another client.
  task automatic start_write_step(input int offset, input bit other);
    int lane = steer[START_PHY];
    logic [8:0] kept = table_shadow[START_PHY][0][0];
    logic [8:0] entry = other ? {1'b1, 3'b000, 5'(START_OTHER)} : 9'h000;
    bit taken = offset <= 0;
    int pairs;
    real moment;
    longint resume;
    longint landing;
    longint start;
    longint hit;
    string outcome = "refused";

    if (taken) outcome = "taken";

    // leader held before its next overhead block
    ready_mode[START_LEADER] = READY_LOW;
    repeat (8) @(posedge clk);
    settle();
    pairs = items_to_overhead[START_LEADER] / 2;
    strobe_phy = START_LEADER;
    strobe_cycle = -1;
    init_fall_lane = lane;
    init_fall_cycle = -1;
    init_fall_from = cycle;

    // the PHY waits for that strobe
    follow_leader[START_PHY] = START_LEADER;
    follow_items[START_PHY] = -1;
    write_enable(8'h06, 8'h04);

    // Every client of the lane is put inside an endless packet of data, so
    // its MAC spends each credit at once and no idle is deleted, which keeps
    // the count of credits out exact. A grant beyond the pool then shows as a
    // dropped block.
    for (int c = 0; c < client_count; c++) begin
      in_packet[lane][c] = 1'b1;
      data_left[lane][c] = 1 << 30;
      balance_reported[lane][c] = 1'b0;
    end
    balance_watch[lane] = 1'b1;
    mac_mode[lane] = MAC_RUN;
    if (taken) begin
      table_shadow[START_PHY][0][0] = entry;
      mac_configure(lane, START_PHY, 0);
    end

    // write placed against the start
    settle();
    plan_start_write(offset, pairs, moment, resume, landing);
    ready_from[START_LEADER] = resume;
    ready_mode[START_LEADER] = READY_FROM;
    #(moment - 15.0 - $realtime);
    host_late = 1'b1;
    phy_write(START_PHY, PHY_CAL_A, {23'h0, entry});
    host_late = 1'b0;
    if (host_request_time < moment + 0.9 || host_request_time > moment + 1.1) begin
      fail($sformatf("reg_req rose at %.2f ns, planned at %.2f ns", host_request_time, moment + 1.0));
    end
    wait_running(8'h04);
    repeat (100) @(posedge clk);

    start = strobe_cycle + 8;
    hit = landing - start;
    if (strobe_cycle != resume + 4 + pairs) begin
      fail($sformatf("PHY %0d showed its overhead block in cycle %0d, expected in %0d",
                     START_LEADER, strobe_cycle, resume + 4 + pairs));
    end
    if (init_fall_cycle != start + 2) begin
      fail($sformatf("lane %0d: mac_credit_init fell in cycle %0d, expected in %0d", lane, init_fall_cycle, start + 2));
    end
    if (hit != offset) fail($sformatf("table write landed in %s, planned in %s", start_text(hit), start_text(offset)));
    if (hit >= START_FIRST && hit <= START_LAST) start_hits[other][hit - START_FIRST]++;
    $display("table write %03h: cfg_valid in cycle %0d, grp_start in %0d, so in %s, %s",
             entry, landing, start, start_text(hit), outcome);

    // outcome at rest
    for (int c = 0; c < client_count; c++) data_left[lane][c] = 0;
    wait_drained(300);
    check_at_rest(1'b1);
    expect_read(START_PHY + 1, PHY_ERROR, 32'h7, 32'(!taken),
                $sformatf("PHY ERROR after a table write in %s", start_text(hit)));
    expect_read(START_PHY + 1, PHY_CAL_A, 32'h11F, {23'h0, taken ? entry : kept},
                $sformatf("slot 0 after a table write in %s", start_text(hit)));
    phy_write(START_PHY, PHY_ERROR, 32'h7);

    // PHY off again with its own slot 0
    balance_watch[lane] = 1'b0;
    strobe_phy = -1;
    init_fall_lane = -1;
    disable_phys(8'h02, 8'h04);
    for (int c = 0; c < client_count; c++) begin
      in_packet[lane][c] = 1'b0;
      data_left[lane][c] = 0;
      gap_left[lane][c] = 0;
    end
    if (taken) begin
      phy_write(START_PHY, PHY_CAL_A, {23'h0, kept});
      table_shadow[START_PHY][0][0] = kept;
    end
    ready_mode[START_LEADER] = READY_HIGH;
  endtask

  task automatic start_write_sweep();
    logic [8:0] owner = {1'b1, 3'b000, 5'(START_CLIENT)};
    int covered = 0;
    set_period_at_rest(SMALL_PERIOD);
    phy_write(START_PHY, PHY_CAL_A, {23'h0, owner});
    table_shadow[START_PHY][0][0] = owner;
    ready_mode[START_LEADER] = READY_HIGH;
    ready_mode[START_PHY] = READY_HIGH;
    write_enable(8'h02, 8'h02);
    wait_running(8'h02);

    for (int other = 0; other < 2; other++) begin
      for (int offset = START_FIRST; offset <= START_LAST; offset++) start_write_step(offset, other);
    end
    disable_phys(8'h00, 8'h02);

    for (int other = 0; other < 2; other++) begin
      for (int k = 0; k <= START_LAST - START_FIRST; k++) begin
        if (start_hits[other][k] > 0) covered++;
        else fail($sformatf("no table write %s landed in %s", other ? "to another client" : "freeing the slot",
                            start_text(k + START_FIRST)));
      end
    end
    $display("FIGURE start_write_cycles %0d", covered);
  endtask

  // ---------------------------------------------------------------------------
  // Release of the reset synchronizers

  // Every reset synchronizer releases three edges after its input rises. The
  // register side's input is rst_n & reg_rst_n, so that side is reset through
  // edge 3 after it rises, its request register first takes reg_req at edge 4
  // and the request level rises at edge 5. For a top register the core raises
  // its acknowledge about six clk cycles later, before edge 6, edges 6 and 7
  // carry it through the acknowledge synchronizer and reg_ack rises at edge 8.
  localparam int REQUEST_EDGE = 5;
  localparam int ACK_EDGE = 8;

  // A PHY_ENABLE write whose request level rises in cycle m is performed in
  // m + 4 (see plan_start_write), the sequencer takes the bit in m + 6 and the
  // column raises cfg_enable in m + 7. A PHY that starts at once then has its
  // lane's mac_credit_init fall 14 cycles later.
  localparam int ENABLE_TO_INIT = 21;

  logic   inputs_released;
  bit     release_watch = 1'b0;
  int     release_edges = 0;
  bit     release_request = 1'b0;
  longint request_edge_cycle = -1;
  real    request_edge_phase = 0.0;
  int     release_checks = 0;

  assign inputs_released = rst_n & reg_rst_n;

  // A release within 0.5 ns of a reg_clk edge is not timed, because which
  // edge counts first depends on the netlist's delays.
  always @(posedge inputs_released) begin
    release_edges = 0;
    release_request = 1'b0;
    request_edge_cycle = -1;
    release_watch = $realtime - reg_edge_time > 0.5 && $realtime - reg_edge_time < reg_period_seen - 0.5;
  end

  always @(negedge inputs_released) release_watch = 1'b0;

  always @(posedge reg_clk) begin
    if (release_watch) begin
      release_edges++;
      if (release_edges == 4) begin
        release_request = reg_req && reg_addr[15:12] == 4'd0;
        if (!release_request) release_watch = 1'b0;
      end
      if (release_edges == REQUEST_EDGE) begin
        request_edge_cycle = cycle;
        request_edge_phase = ($realtime - clk_edge_time) / clk_period_seen;
      end
      if (release_edges > ACK_EDGE + 4) begin
        fail($sformatf("no reg_ack by reg_clk edge %0d after the resets ended", release_edges));
        release_watch = 1'b0;
      end
    end
  end

  always @(posedge reg_ack) begin
    if (release_watch && (release_request || release_edges < 4)) begin
      if (release_edges != ACK_EDGE) begin
        fail($sformatf("reg_ack rose at reg_clk edge %0d after the resets ended, expected at edge %0d",
                       release_edges, ACK_EDGE));
      end
      release_checks++;
      release_watch = 1'b0;
    end
  end

  function automatic real reg_edge_after(input real moment, input int count);
    return reg_edge_time + reg_period_seen * ($floor((moment - reg_edge_time) / reg_period_seen) + real'(count));
  endfunction

  function automatic real edge_distance(input real moment, input real edge_time, input real period);
    real fraction = (moment - edge_time) / period;
    fraction -= $floor(fraction);
    return (fraction < 0.5 ? fraction : 1.0 - fraction) * period;
  endfunction

  // Start delay of a reset after which rst_n & reg_rst_n rises at least 1 ns
  // from a reg_clk edge, and edge 5 after it falls in the middle of a clk
  // cycle. It follows the timing of the reset process, and is called clear
  // of both clocks' edges so that the edge times are up to date.
  function automatic real release_delay(input bit core, input bit register);
    real delay;
    real start;
    real release_at;
    real fraction;
    int passed;
    for (int k = 0; k < 120; k++) begin
      delay = 0.25 * k;
      start = $realtime + delay;
      if (edge_distance(start, reg_edge_time, reg_period_seen) < 0.3) continue;
      if (edge_distance(start, clk_edge_time, clk_period_seen) < 0.1) continue;
      release_at = start;
      passed = 0;
      if (core) begin
        release_at = clk_edge_time + clk_period_seen * ($floor((start - clk_edge_time) / clk_period_seen) + 16.0)
                     + 0.3 * period_ns;
        passed = int'($floor((release_at - reg_edge_time) / reg_period_seen) -
                      $floor((start - reg_edge_time) / reg_period_seen));
      end
      if (register) begin
        if (passed < 4) release_at = reg_edge_after(release_at, 4 - passed);
        release_at += 1.7;
      end
      if (edge_distance(release_at, reg_edge_time, reg_period_seen) < 1.0) continue;
      fraction = (reg_edge_after(release_at, REQUEST_EDGE) - clk_edge_time) / clk_period_seen;
      fraction -= $floor(fraction);
      if (fraction > 0.3 && fraction < 0.7) return delay;
    end
    return -1.0;
  endfunction

  task automatic start_held_reset(input bit core, input bit register);
    real delay;
    settle();
    delay = release_delay(core, register);
    if (delay < 0.0) begin
      fail("no reset start found that ends clear of the reg_clk edges");
      delay = 0.0;
    end
    start_reset(core, register, delay);
    #(delay + 1.0);
  endtask

  // A read of ID whose request the host raises inside a reset and holds
  // through its end
  task automatic held_read(input string what);
    logic [31:0] data;
    bit completed;
    int checks = release_checks;
    host_through = 1'b1;
    host_call(1'b1, 1'b0, address_of(0, TOP_ID), '0, data, completed);
    host_through = 1'b0;
    wait_reset_done();
    if (!completed || data !== DESIGN_ID) begin
      fail($sformatf("%s: ID read held through the release gave %08h", what, data));
    end
    if (release_checks != checks + 1) fail($sformatf("%s: the acknowledge was not timed from the release", what));
  endtask

  task automatic held_read_reset(input bit core, input bit register, input string what);
    start_held_reset(core, register);
    held_read(what);
  endtask

  // A PHY_ENABLE write held through the end of a core reset. With every other
  // PHY disabled by the reset, the PHY starts at once.
  task automatic enable_through_reset(input bit register, input int phy, input string what);
    logic [31:0] unused;
    bit completed;
    int checks = release_checks;
    int lane;
    start_held_reset(1'b1, register);
    lane = steer[phy];
    expect_start[phy] = 1'b1;
    phy_enabled[phy] = 1'b1;
    phy_period[phy] = period_now;
    mac_configure(lane, phy, 0);
    flush_on_init[lane] = 1'b0;
    init_fall_lane = lane;
    init_fall_cycle = -1;
    init_fall_from = cycle + 3;
    host_through = 1'b1;
    host_call(1'b1, 1'b1, address_of(0, TOP_PHY_ENABLE), 32'(1 << phy), unused, completed);
    host_through = 1'b0;
    wait_reset_done();
    wait_running(8'(1 << phy));
    repeat (8) @(posedge clk);
    if (!completed || release_checks != checks + 1) begin
      fail($sformatf("%s: the PHY_ENABLE write held through the release was not acknowledged at a timed edge", what));
    end
    if (request_edge_phase < 0.15 || request_edge_phase > 0.85) begin
      fail($sformatf("%s: reg_clk edge %0d came %.2f of a cycle after a clk edge, too near one to count from",
                     what, REQUEST_EDGE, request_edge_phase));
    end else if (init_fall_cycle != request_edge_cycle + ENABLE_TO_INIT) begin
      fail($sformatf("%s: lane %0d mac_credit_init fell in cycle %0d, %0d after reg_clk edge %0d, expected %0d after",
                     what, lane, init_fall_cycle, init_fall_cycle - request_edge_cycle, REQUEST_EDGE, ENABLE_TO_INIT));
    end
    init_fall_lane = -1;
  endtask

  // Period change from the reset value in traffic

  task automatic run_period_long();
    int new_period = SMALL_PERIOD;
    longint deadline;
    longint change_cycle;
    bit due;
    for (int p = 0; p < phy_count; p++) begin
      program_phy(0, p, 1'b0);
      ready_mode[p] = READY_PATTERN;
      ready_phase[p] = 3 * p + (p % 3) * 217;
    end
    write_enable(8'hFF, 8'hFF);
    mac_set_mode(MAC_RUN);
    wait_lanes_ready(8'hFF);
    wait_running(8'hFF);
    repeat (3000) @(posedge clk);
    check_misalign(8'hFF, 8'h00, "at P = 1023");
    expect_read(0, TOP_OH_PERIOD_ACTIVE, 32'h3FF, 1023, "OH_PERIOD_ACTIVE before the change");

    // period and calendar switch for one boundary, which go out as one command
    request_period(new_period);
    request_switch(8'hFF);
    if (switch_first[0] != period_multiframe || switch_last[0] != period_multiframe) begin
      fail($sformatf("the switch is due at multiframe %0d or %0d, the period at %0d",
                     switch_first[0], switch_last[0], period_multiframe));
    end

    // Two multiframes at P = 1023, with the ready pattern's 0.73 of the
    // cycles, take about 7.2 million cycles.
    deadline = cycle + 64'd9_000_000;
    for (int k = 1; cycle < deadline && errors == 0; k++) begin
      repeat (10000) @(posedge clk);
      due = 1'b0;
      for (int p = 0; p < phy_count; p++) if (period_due[p]) due = 1'b1;
      if (!due) break;
      if (k % 25 == 0) begin
        check_misalign(8'hFF, 8'h00, $sformatf("cycle %0d at P = 1023", cycle));
        expect_read(0, TOP_OH_PERIOD_ACTIVE, 32'h3FF, 1023, "OH_PERIOD_ACTIVE while the change is pending");
        $display("cycle %0d: PHY 0 at overhead block %0d of multiframe %0d", cycle, oh_index[0], oh_multiframe[0]);
      end
    end
    wait_period_applied();
    change_cycle = cycle;
    wait_switched(8'hFF);
    expect_read(0, TOP_OH_PERIOD_ACTIVE, 32'h3FF, new_period, "OH_PERIOD_ACTIVE after the boundary");
    check_misalign(8'hFF, 8'h00, "right after the change to the least period");

    // two multiframes at the new period
    for (int k = 0; k < 8; k++) begin
      repeat (7000) @(posedge clk);
      check_misalign(8'hFF, 8'h00, $sformatf("cycle %0d at P = %0d", cycle, new_period));
    end
    wait_drained(800);
    check_at_rest(1'b1);
    expect_read(0, TOP_ERROR, 32'hF, 32'h0, "ERROR after the change");
    $display("FIGURE period_change_cycle %0d", change_cycle);
    $display("FIGURE period_from %0d", 1023);
    $display("FIGURE period_to %0d", new_period);
    report_latency();
  endtask

  // Calendar switch requested in each round before a multiframe start, and
  // in each cycle around the start

  int     sweep_steps = 0;
  longint latest_next = -64'd1_000_000;
  longint first_after = 64'd1_000_000;
  int     taken_next = 0;
  int     taken_after = 0;
  int     sweep_rests = 0;
  int     sweep_underruns = 0;
  logic [7:0] sweep_phys = 8'h03;

  // One switch of the sweep's PHYs with its request rising in a cycle of
  // [first, last], before or after multiframe cutoff starts in cycle start.
  // A write acknowledged before that start must take the boundary at
  // cutoff + 1, and one whose request rose two cycles after it the boundary
  // at cutoff + 2. The MACs, stopped since the last boundary, start again
  // shortly before the start, so that traffic runs from the command through
  // the boundary.
  task automatic sweep_switch(input longint first, input longint last, input longint start, input int cutoff,
                              output bit placed, output longint request, output longint boundary);
    int lane;
    int took;
    longint acknowledged;
    int waited = 0;

    write_in_cycles(TOP_CAL_SWITCH, 32'(sweep_phys), first, last, placed);
    if (!placed) begin
      mac_set_mode(MAC_RUN);
      return;
    end
    request = request_rise_cycle;
    acknowledged = ack_rise_cycle;
    for (int p = 0; p < 2; p++) begin
      if (!sweep_phys[p]) continue;
      switch_requested[p] = 1'b1;
      switch_first[p] = (cutoff + 1) % 16;
      switch_last[p] = (cutoff + 2) % 16;
      switch_sure[p] = 64'h7FFF_FFFF_FFFF_FFFF;
      lane = steer[p];
      for (int c = 0; c < client_count; c++) begin
        int old_pool = pool_of(p, active_table[p], c);
        int new_pool = pool_of(p, 1 - active_table[p], c);
        pool_ceiling[lane][c] = old_pool > new_pool ? old_pool : new_pool;
        if (old_pool != new_pool) latency_exempt[lane][c] = 1'b1;
      end
    end

    while (cycle < start - 600 && waited < 60000) begin
      @(posedge clk);
      waited++;
    end
    mac_set_mode(MAC_RUN);
    while (start_cycle_of[cutoff] < start - 4 && waited < 60000) begin
      @(posedge clk);
      waited++;
    end
    boundary = start_cycle_of[cutoff];
    if (boundary != start) begin
      fail($sformatf("PHY 0 started multiframe %0d in cycle %0d, expected in cycle %0d", cutoff, boundary, start));
    end
    for (int p = 0; p < 2; p++) begin
      if (!sweep_phys[p]) continue;
      if (acknowledged <= boundary) switch_last[p] = switch_first[p];
      else if (request >= boundary + 2) switch_first[p] = switch_last[p];
      switch_sure[p] = acknowledged + 64;
    end

    wait_switched(sweep_phys);
    took = oh_multiframe[0];
    sweep_steps++;
    if (took == (cutoff + 1) % 16) begin
      taken_next++;
      if (request - boundary > latest_next) latest_next = request - boundary;
    end else begin
      taken_after++;
      if (request - boundary < first_after) first_after = request - boundary;
    end
    $display("switch %0d: reg_req in cycle %0d, %0d cycles from the start of multiframe %0d, round %0d, acknowledged in %0d, table %0d from multiframe %0d",
             sweep_steps, request, request - boundary, cutoff,
             round_of_cycle(request, boundary, start_position_of[cutoff], phy_period[0]), acknowledged,
             active_table[0], took);
  endtask

  // First and last cycle whose first client item lies in round r before a
  // multiframe start
  task automatic round_cycles(input int r, input longint start, input int position, output longint first,
                              output longint last);
    int period = phy_period[0];
    int distance = ((r - 1) / period) * (period * SLOTS + 1) + ((r - 1) % period) * SLOTS + SLOTS;
    first = start - (distance - position + 1) / 2 - 2;
    while (round_of_cycle(first, start, position, period) != r) first++;
    last = first;
    while (round_of_cycle(last + 1, start, position, period) == r) last++;
  endtask

  // Switches of PHY 0, and of PHY 1 unless +phys=1, in each round from
  // +rounds_from to +rounds_to (1 is the last round before a multiframe
  // start, 2048 the first after the one before) and, with +cutoff=1, in each
  // cycle from 40 before that start to 20 after it. Each step
  // stops the MACs after the last boundary and checks the lanes at rest
  // where the request leaves time for it.
  localparam int CUTOFF_BEFORE = 40;
  localparam int CUTOFF_AFTER = 20;
  localparam int REST_CYCLES = 1600;

  task automatic run_switch_sweep();
    int round_from;
    int round_to;
    int cutoff_sweep;
    int phys_given;
    bit round_done [2049];
    bit cycle_done [CUTOFF_BEFORE + CUTOFF_AFTER + 1];
    int targets;
    int left;
    int steps_left;
    longint start;
    int position;
    int cutoff;
    longint first;
    longint last;
    longint request;
    longint boundary;
    int chosen;
    longint earliest;
    int ahead;
    bit rest;
    int since_rest = 0;
    bit placed;
    longint multiframe_cycles = 128 * (SMALL_PERIOD * SLOTS + 1);

    if (!$value$plusargs("rounds_from=%d", round_from)) round_from = 1;
    if (!$value$plusargs("rounds_to=%d", round_to)) round_to = 256 * SMALL_PERIOD;
    if (!$value$plusargs("cutoff=%d", cutoff_sweep)) cutoff_sweep = 1;
    if ($value$plusargs("phys=%d", phys_given)) sweep_phys = 8'(phys_given) & 8'h03;
    bring_up(1, sweep_phys, SMALL_PERIOD, READY_HIGH);
    wait_running(sweep_phys);
    for (int p = 0; p < 2; p++) begin
      if (!sweep_phys[p]) continue;
      for (int c = 0; c < client_count; c++) begin
        if (pool_of(p, 0, c) != pool_of(p, 1, c)) underrun_exempt[steer[p]][c] = 1'b1;
      end
    end
    repeat (1500) @(posedge clk);

    // Targets 1 to 2048 are rounds, 2049 onwards the cycles around the start.
    for (int r = 0; r <= 2048; r++) round_done[r] = !(r >= round_from && r <= round_to);
    for (int k = 0; k <= CUTOFF_BEFORE + CUTOFF_AFTER; k++) cycle_done[k] = cutoff_sweep == 0;
    targets = (round_to >= round_from ? round_to - round_from + 1 : 0)
              + (cutoff_sweep != 0 ? CUTOFF_BEFORE + CUTOFF_AFTER + 1 : 0);
    left = targets;
    steps_left = 2 * targets + 16;

    while (left > 0 && steps_left > 0 && errors == 0) begin
      mac_set_mode(MAC_STOP);
      settle();
      predict_start(start, position, cutoff);

      // The first open round, or cycle of the cut-off, with a reg_clk edge
      // inside it before the next multiframe start or, for rounds just after
      // that start, before the one after it. A target that leaves time for
      // it comes after a check at rest. No more than two switches in a row go
      // without one, because a client that shrinks from 10 slots to 1 can
      // underrun some 20,000 times in the multiframe before its boundary, and
      // UNDERRUN saturates at 65,535.
      chosen = 0;
      rest = 1'b0;
      for (int pass = 0; pass < 3 && chosen == 0; pass++) begin
        if (pass == 1 && since_rest >= 2) continue;
        earliest = cycle + (pass == 1 ? 80 : REST_CYCLES);
        ahead = pass == 2 ? 1 : 0;
        for (int r = round_to; r >= round_from && chosen == 0; r--) begin
          if (round_done[r]) continue;
          round_cycles(r, start + ahead * multiframe_cycles, position, first, last);
          if (first > earliest && reg_edge_in(first, last) > 0.0) chosen = r;
        end
        for (int k = 0; k <= CUTOFF_BEFORE + CUTOFF_AFTER && chosen == 0; k++) begin
          first = start + ahead * multiframe_cycles - CUTOFF_BEFORE + k;
          last = first;
          if (!cycle_done[k] && first > earliest && reg_edge_in(first, last) > 0.0) chosen = 2049 + k;
        end
        if (chosen != 0) begin
          rest = pass != 1;
          start += ahead * multiframe_cycles;
          cutoff = (cutoff + ahead) % 16;
        end
      end
      if (chosen == 0) begin
        mac_set_mode(MAC_RUN);
        wait_multiframe(0, cutoff, 1);
        continue;
      end

      if (rest) begin
        wait_drained(600);
        sweep_underruns += underruns[0] + underruns[1];
        check_at_rest(1'b1);
        expect_read(0, TOP_ERROR, 32'hF, 32'h0, "ERROR between switches");
        sweep_rests++;
        since_rest = 0;
      end else begin
        since_rest++;
      end
      sweep_switch(first, last, start, cutoff, placed, request, boundary);
      steps_left--;
      if (!placed) continue;

      if (chosen <= 2048) begin
        if (round_of_cycle(request, boundary, start_position_of[cutoff], phy_period[0]) != chosen) begin
          fail($sformatf("the request for round %0d rose in round %0d",
                         chosen, round_of_cycle(request, boundary, start_position_of[cutoff], phy_period[0])));
        end else if (!round_done[chosen]) begin
          round_done[chosen] = 1'b1;
          left--;
        end
      end else if (request - boundary + CUTOFF_BEFORE == chosen - 2049 && !cycle_done[chosen - 2049]) begin
        cycle_done[chosen - 2049] = 1'b1;
        left--;
      end
    end
    if (left > 0) fail($sformatf("%0d of %0d rounds and cycles were never reached", left, targets));

    // The cycle of a request says when reg_req rose. The reg_clk edge that
    // takes it comes 10.6 cycles later, in the tenth or the eleventh cycle
    // after, so the cut-off may blur by one cycle.
    if (cutoff_sweep != 0) begin
      if (taken_next == 0 || taken_after == 0) begin
        fail($sformatf("of the requests around the multiframe start %0d took the next boundary and %0d the one after",
                       taken_next, taken_after));
      end else if (latest_next > first_after + 1) begin
        fail($sformatf("no clean cut-off: the latest request that took the next boundary rose %0d cycles from the start, the first that took the one after %0d",
                       latest_next, first_after));
      end
      $display("FIGURE cutoff_latest_next_cycles %0d", latest_next);
      $display("FIGURE cutoff_first_after_cycles %0d", first_after);
    end

    wait_drained(600);
    sweep_underruns += underruns[0] + underruns[1];
    check_at_rest(1'b1);
    check_misalign(8'hFF, 8'h00, "after the sweep");
    $display("FIGURE sweep_switches %0d", sweep_steps);
    $display("FIGURE sweep_targets %0d", targets - left);
    $display("FIGURE sweep_rests %0d", sweep_rests);
    $display("FIGURE sweep_taken_next %0d", taken_next);
    $display("FIGURE sweep_taken_after %0d", taken_after);
    $display("FIGURE sweep_underruns %0d", sweep_underruns);
    report_latency();
  endtask

  // Random traffic with switches in flight, skips and idle deletion

  // While shake_clients is set, a random client is held about every 500
  // cycles for 200 to 2,000 cycles, mostly between two packets, so that its
  // next packet starts below the low mark. One hold in eight may fall inside
  // a packet, whose blocks then run late.
  bit shake_clients = 1'b0;
  int hold_left [LANES][CLIENTS];
  int held_lane;
  int held_client;

  always @(posedge clk) begin
    if (shake_clients && cycle % 16 == 0) begin
      for (int lane = 0; lane < lane_count; lane++) begin
        for (int c = 0; c < client_count; c++) begin
          if (hold_left[lane][c] > 0) begin
            hold_left[lane][c]--;
            if (hold_left[lane][c] == 0) client_hold[lane][c] = 1'b0;
          end
        end
      end
      if ($urandom_range(31, 0) == 0) begin
        held_lane = $urandom_range(LANES - 1, 0);
        held_client = $urandom_range(CLIENTS - 1, 0);
        if (!in_packet[held_lane][held_client] || $urandom_range(7, 0) == 0) begin
          client_hold[held_lane][held_client] = 1'b1;
          hold_left[held_lane][held_client] = $urandom_range(125, 12);
        end
      end
    end
  end

  task automatic release_clients();
    shake_clients = 1'b0;
    for (int lane = 0; lane < lane_count; lane++) begin
      for (int c = 0; c < client_count; c++) begin
        hold_left[lane][c] = 0;
        client_hold[lane][c] = 1'b0;
      end
    end
  endtask

  function automatic logic [8:0] random_entry(input int owners);
    if ($urandom_range(7, 0) == 0) return 9'h000;
    return {1'b1, 3'b000, 5'($urandom_range(owners - 1, 0))};
  endfunction

  // Overhead block 1 of every frame carries one slot of both tables, and the
  // bench's copy of a table changes only when the write is acknowledged. A
  // running PHY's table is therefore written only while its next overhead
  // block is block 3, 4 or 5 of a frame, so that no block 1 is built while
  // the write is on its way.
  task automatic write_entry(input int phy, input int table_b, input int slot, input logic [8:0] entry);
    int waited = 0;
    while (running[phy] && !(synced[phy] && oh_index[phy] % 8 inside {3, 4, 5}) && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    phy_write(phy, (table_b == 0 ? PHY_CAL_A : PHY_CAL_B) + 12'(slot), {23'h0, entry});
    table_shadow[phy][table_b][slot] = entry;
  endtask

  // A random table, either slot by slot, each unused or given to one of a few
  // clients, or by bank class (the slots s with one value of
  // (s + s / 4) mod 4), each class given whole to one client so that all of
  // that client's positions of a round fall into one bank.
  logic [8:0] drawn [SLOTS];

  task automatic draw_table();
    int owners = $urandom_range(CLIENTS, 1);
    bit by_class = $urandom_range(1, 0) == 1;
    int class_owner [4];
    int owner;
    for (int k = 0; k < 4; k++) class_owner[k] = $urandom_range(4, 0) == 0 ? -1 : $urandom_range(CLIENTS - 1, 0);
    for (int slot = 0; slot < slot_count; slot++) begin
      owner = class_owner[(slot + slot / 4) % 4];
      if (!by_class) drawn[slot] = random_entry(owners);
      else if (owner < 0 || $urandom_range(9, 0) == 0) drawn[slot] = 9'h000;
      else drawn[slot] = {1'b1, 3'b000, 5'(owner)};
    end
  endtask

  task automatic random_tables(input int phy);
    logic [31:0] group = 32'($urandom_range(20'hFFFFF, 0));
    for (int t = 0; t < table_count; t++) begin
      draw_table();
      for (int slot = 0; slot < slot_count; slot++) write_entry(phy, t, slot, drawn[slot]);
    end
    phy_write(phy, PHY_GROUP, group);
    group_shadow[phy] = group[19:0];
    main_tables[phy] = 1'b0;
  endtask

  // The inactive table becomes a fresh draw, or the active one with about a
  // fifth of its slots given to another client or left unused.
  task automatic next_table(input int phy);
    int table_b = 1 - active_table[phy];
    if ($urandom_range(1, 0) == 0) begin
      draw_table();
    end else begin
      for (int slot = 0; slot < slot_count; slot++) begin
        drawn[slot] = table_shadow[phy][active_table[phy]][slot];
        if ($urandom_range(4, 0) == 0) drawn[slot] = random_entry(CLIENTS);
      end
    end
    for (int slot = 0; slot < slot_count; slot++) begin
      if (drawn[slot] != table_shadow[phy][table_b][slot]) write_entry(phy, table_b, slot, drawn[slot]);
    end
  endtask

  // The low mark field ignores writes and reads 4, and the high mark reads as written.
  task automatic random_marks(input int phy);
    logic [4:0] high = 5'($urandom_range(31, 0));
    phy_write(phy, PHY_MARKS, {19'h0, high, 3'h0, 5'($urandom_range(31, 0))});
    expect_read(phy + 1, PHY_MARKS, 32'hFFFF_FFFF, {19'h0, high, 8'h04}, "MARKS after a random write");
  endtask

  task automatic run_queue_random();
    int switches;
    int switched = 0;
    logic [7:0] mask;
    logic [31:0] value;
    longint deleted = 0;
    longint inserted = 0;
    longint underrun_total = 0;

    if (!$value$plusargs("switches=%d", switches)) switches = 100;
    underrun_allowed = 1'b1;
    junk_headers = 1'b1;
    mix_clients = 1'b1;
    gap_max = 12;
    for (int p = 0; p < phy_count; p++) begin
      random_tables(p);
      ready_mode[p] = READY_PATTERN;
      ready_phase[p] = 3 * p + (p % 3) * 217;
    end
    set_period_at_rest(SMALL_PERIOD);
    write_enable(8'hFF, 8'hFF);
    mac_set_mode(MAC_RUN);
    wait_lanes_ready(8'hFF);
    wait_running(8'hFF);
    for (int p = 0; p < phy_count; p++) random_marks(p);
    shake_clients = 1'b1;

    // The lanes are checked at rest after every switch, because a client that
    // leaves the calendar while inside a packet has every old slot up to the
    // boundary sent as an error block, which can fill the 16-bit UNDERRUN
    // count within a few switches.
    for (int s = 1; s <= switches && errors == 0; s++) begin
      repeat ($urandom_range(20000, 0)) @(posedge clk);
      mask = 8'($urandom_range(255, 1));
      request_switch(mask);
      wait_switched(mask);
      for (int p = 0; p < phy_count; p++) if (mask[p]) next_table(p);
      switched = s;

      release_clients();
      wait_drained(600);
      for (int p = 0; p < phy_count; p++) underrun_total += underruns[p];
      check_at_rest(1'b1);
      check_misalign(8'hFF, 8'h00, $sformatf("after switch %0d", s));
      for (int p = 0; p < phy_count; p++) begin
        phy_read(p, PHY_IDLE_DELETED, value);
        deleted += value[15:0];
        phy_read(p, PHY_IDLE_INSERTED, value);
        inserted += value[15:0];
        random_marks(p);
      end
      $display("switch %0d: %0d idles deleted, %0d inserted and %0d underruns so far, cycle %0d",
               s, deleted, inserted, underrun_total, cycle);
      mac_set_mode(MAC_RUN);
      shake_clients = 1'b1;
    end
    release_clients();
    $display("FIGURE random_switches %0d", switched);
    $display("FIGURE random_idles_deleted %0d", deleted);
    $display("FIGURE random_idles_inserted %0d", inserted);
    $display("FIGURE random_underruns %0d", underrun_total);
    report_latency();
  endtask

  // ---------------------------------------------------------------------------
  // Sequencer and watchdog

  initial begin
    real limit_us;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($value$plusargs("trace=%d", trace_phy));
    if (!$value$plusargs("limit_us=%f", limit_us)) limit_us = 600.0;
    #(limit_us * 1000.0);
    $display("BENCH FAIL watchdog: run %s still going after %.0f us", test_name, limit_us);
    $finish;
  end

  initial begin
    void'($urandom(seed));
    test_mbist = test_name == "bist";
    for (int lane = 0; lane < lane_count; lane++) begin
      stray_client[lane] = -1;
    end
    for (int p = 0; p < phy_count; p++) begin
      ready_mode[p] = READY_LOW;
      ready_phase[p] = 0;
      watch_count[p] = 0;
      ready_total[p] = 0;
      pcs_client_blocks[p] = 0;
      overhead_seen[p] = 0;
      idles_inserted[p] = 0;
      for (int k = 0; k < 8; k++) ready_history[p][k] = 1'b0;
    end
    mac_reset_generators();
    bench_core_reset_state();

    // First reset at the least lengths, from whatever state the flops start
    // in. It falls just after time 0, so the asynchronous stages see an edge.
    #0.1;
    start_reset(1'b1, 1'b1, 0.0);
    #1.0;
    held_read("first reset");
    repeat (20) @(posedge clk);
    bench_armed = 1'b1;

    case (test_name)
      "workload":   run_workload();
      "idle":       run_idle();
      "switch":     run_switch();
      "align":      run_align();
      "reset_core": run_reset_core();
      "reset_reg":  run_reset_reg();
      "reset_both": run_reset_both();
      "disable":    run_disable();
      "period":     run_period();
      "regs":       run_regs();
      "bist":       run_bist();
      "queue":      run_queue();
      "period_long":  run_period_long();
      "switch_sweep": run_switch_sweep();
      "queue_random": run_queue_random();
      default:      fail($sformatf("unknown run %s", test_name));
    endcase

    for (int p = 0; p < phy_count; p++) begin
      if (overhead_seen[p] > 0 || pcs_client_blocks[p] > 0) begin
        $display("PHY %0d: %0d client blocks and %0d overhead blocks checked, %0d idles inserted, %0d underruns",
                 p, pcs_client_blocks[p], overhead_seen[p], idles_inserted[p], underruns[p]);
      end
    end
    if (ring_overflow) fail("a scoreboard ring overflowed");
    $display("FIGURE init_after_reset_cycles %0d", init_latency_max);
    $display("FIGURE reset_release_checks %0d", release_checks);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors in run %s", errors, test_name);

    // The long runs also close their logs in the form of the project's own checks.
    if (test_name inside {"period_long", "switch_sweep", "queue_random"}) begin
      if (errors == 0) $display("PASS %s in %0d cycles", test_name, cycle);
      else $display("FAIL %s with %0d errors, the first in the BENCH ERROR lines", test_name, errors);
      $display("END %s", test_name);
    end
    $finish;
  end

endmodule
