// Write queue: the writes that wait for a bank are kept in one store shared
// by the four banks, and each bank's entries are linked in order of arrival.
// Every bank with a waiting entry writes its oldest one in each cycle. A
// write that finds nothing waiting for its bank goes to the bank in the cycle
// it arrives, four cycles after the writer took its reader count, and a
// write that finds the store full is dropped.
module fxs_phy_write_queue
  import fxs_phy_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        rst_n,

  input  logic [1:0]  write_valid,
  input  logic [4:0]  write_slot [2],
  input  logic [4:0]  write_round [2],
  input  logic [65:0] write_block [2],

  output logic [3:0]  bank_write,
  output logic [6:0]  bank_row [BANKS],
  output logic [65:0] bank_block [BANKS],
  output logic [1:0]  dropped_count
);

  localparam int INDEX_BITS = $clog2(QUEUE_ENTRIES);

  typedef logic [INDEX_BITS-1:0] index_t;

  typedef struct packed {
    logic [6:0]  row;
    logic [65:0] block;
  } queue_entry_t;

  // Arrivals
  logic [1:0]   write_bank [2];
  queue_entry_t arriving [2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      write_bank[k] = bank_of(write_round[k], write_slot[k]);
      arriving[k] = '{row: row_of(write_round[k], write_slot[k]), block: write_block[k]};
    end
  end

  // Store and bank lists
  queue_entry_t             entry [QUEUE_ENTRIES];
  index_t                   link [QUEUE_ENTRIES];
  logic [QUEUE_ENTRIES-1:0] used;
  index_t                   head [BANKS];
  index_t                   tail [BANKS];
  logic [BANKS-1:0]         waiting;

  // Block 0 goes first, so with both blocks for one idle bank block 1 waits
  logic [1:0] direct;
  logic [1:0] store_request;
  logic       same_bank;

  assign same_bank = write_bank[0] == write_bank[1];
  assign direct[0] = write_valid[0] && !waiting[write_bank[0]];
  assign direct[1] = write_valid[1] && !waiting[write_bank[1]] && !(write_valid[0] && same_bank);
  assign store_request = write_valid & ~direct;

  // The two lowest free entries. An entry freed in this cycle is taken
  // again only in the next one.
  index_t first_free;
  index_t second_free;
  logic   first_found;
  logic   second_found;

  always_comb begin
    first_free = '0;
    second_free = '0;
    first_found = 1'b0;
    second_found = 1'b0;
    for (int i = QUEUE_ENTRIES - 1; i >= 0; i--) begin
      if (!used[i]) begin
        second_free = first_free;
        second_found = first_found;
        first_free = index_t'(i);
        first_found = 1'b1;
      end
    end
  end

  index_t     slot [2];
  logic [1:0] stored;
  logic [1:0] dropped;

  always_comb begin
    slot[0] = first_free;
    slot[1] = store_request[0] ? second_free : first_free;
    stored[0] = store_request[0] && first_found;
    stored[1] = store_request[1] && (store_request[0] ? second_found : first_found);
    dropped = store_request & ~stored;
  end

  // Each bank writes its oldest entry, or else the arrival for it
  for (genvar b = 0; b < BANKS; b++) begin : bank
    logic direct_0;
    logic direct_1;

    assign direct_0 = direct[0] && write_bank[0] == 2'(b);
    assign direct_1 = direct[1] && write_bank[1] == 2'(b);

    assign bank_write[b] = waiting[b] || direct_0 || direct_1;
    assign bank_row[b] = waiting[b] ? entry[head[b]].row : (direct_0 ? arriving[0].row : arriving[1].row);
    assign bank_block[b] = waiting[b] ? entry[head[b]].block : (direct_0 ? arriving[0].block : arriving[1].block);
  end

  // List updates: the new entries of a bank, and whether older ones remain
  logic [BANKS-1:0] new_0;
  logic [BANKS-1:0] new_1;
  logic [BANKS-1:0] remaining;
  index_t           first_new [BANKS];
  index_t           last_new [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      new_0[b] = stored[0] && write_bank[0] == 2'(b);
      new_1[b] = stored[1] && write_bank[1] == 2'(b);
      remaining[b] = waiting[b] && head[b] != tail[b];
      first_new[b] = new_0[b] ? slot[0] : slot[1];
      last_new[b] = new_1[b] ? slot[1] : slot[0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      waiting <= '0;
      for (int b = 0; b < BANKS; b++) begin
        head[b] <= '0;
        tail[b] <= '0;
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        waiting[b] <= remaining[b] || new_0[b] || new_1[b];
        if (remaining[b]) begin
          head[b] <= link[head[b]];
        end else if (new_0[b] || new_1[b]) begin
          head[b] <= first_new[b];
        end
        if (new_0[b] || new_1[b]) begin
          tail[b] <= last_new[b];
        end
      end
    end
  end

  // Entries taken and freed
  logic [QUEUE_ENTRIES-1:0] taken;
  logic [QUEUE_ENTRIES-1:0] freed;

  always_comb begin
    taken = '0;
    freed = '0;
    for (int k = 0; k < 2; k++) begin
      if (stored[k]) begin
        taken[slot[k]] = 1'b1;
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      if (waiting[b]) begin
        freed[head[b]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      used <= '0;
    end else begin
      used <= (used & ~freed) | taken;
    end
  end

  // Data and links. A bank's new entries join behind its tail, and block 1
  // joins behind block 0 when both wait for one bank.
  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_ENTRIES; i++) begin
      if (stored[0] && slot[0] == index_t'(i)) begin
        entry[i] <= arriving[0];
      end else if (stored[1] && slot[1] == index_t'(i)) begin
        entry[i] <= arriving[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_ENTRIES; i++) begin
      if (new_0[write_bank[0]] && new_1[write_bank[0]] && slot[0] == index_t'(i)) begin
        link[i] <= slot[1];
      end
      for (int b = 0; b < BANKS; b++) begin
        if (remaining[b] && (new_0[b] || new_1[b]) && tail[b] == index_t'(i)) begin
          link[i] <= first_new[b];
        end
      end
    end
  end

  // The specification bounds the store's use below its size. The raw reset
  // also guards the check, because the datapath reset is itself a register
  // that holds any value before the first reset has reached it.
  always_ff @(posedge clk) begin
    if (rst_n && !reset) begin
      assert (dropped == 2'b00);
    end
  end

  assign dropped_count = 2'(dropped[0]) + 2'(dropped[1]);

endmodule
