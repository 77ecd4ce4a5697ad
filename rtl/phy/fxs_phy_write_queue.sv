// Write queue: one FIFO for each bank, two writes in and one out per bank
// and cycle. A write that finds its FIFO empty goes to the bank in the cycle
// it arrives, so the first write reaches its bank four cycles after the
// writer took its reader count. A write that finds its FIFO full is dropped.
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

  typedef struct packed {
    logic [6:0]  row;
    logic [65:0] block;
  } queue_entry_t;

  logic [1:0] write_bank [2];
  logic [6:0] write_row [2];
  logic [1:0] dropped [BANKS];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      write_bank[k] = bank_of(write_round[k], write_slot[k]);
      write_row[k] = row_of(write_round[k], write_slot[k]);
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : fifo
    queue_entry_t entry [QUEUE_DEPTH];
    logic [3:0]   write_pointer;
    logic [3:0]   read_pointer;
    logic [4:0]   count;
    logic [1:0]   push;
    logic [1:0]   push_count;
    logic         empty;
    logic         bypass;
    logic [1:0]   wanted;
    logic [4:0]   space;
    logic [1:0]   stored;
    queue_entry_t first;
    queue_entry_t second;
    queue_entry_t store_first;
    queue_entry_t even_data;
    queue_entry_t odd_data;

    assign push[0] = write_valid[0] && write_bank[0] == 2'(b);
    assign push[1] = write_valid[1] && write_bank[1] == 2'(b);
    assign push_count = 2'(push[0]) + 2'(push[1]);
    assign empty = count == 5'd0;
    assign bypass = empty && push_count != 2'd0;

    // Entries in order of arrival; with the FIFO empty the first one goes
    // straight to the bank
    assign first = push[0] ? '{row: write_row[0], block: write_block[0]}
                           : '{row: write_row[1], block: write_block[1]};
    assign second = '{row: write_row[1], block: write_block[1]};
    assign store_first = bypass ? second : first;

    // What is stored, and what the depth leaves out
    assign wanted = bypass ? push_count - 2'd1 : push_count;
    assign space = 5'(QUEUE_DEPTH) - count + 5'(!empty);
    assign stored = 5'(wanted) > space ? 2'(space) : wanted;
    assign dropped[b] = wanted - stored;

    // With two entries the second lands one place after the first, so each
    // parity of place takes its data from one of two sources.
    assign even_data = write_pointer[0] ? second : store_first;
    assign odd_data = write_pointer[0] ? store_first : second;

    always_ff @(posedge clk) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (stored != 2'd0 && 4'(i) == write_pointer) begin
          entry[i] <= (i % 2 == 0) ? even_data : odd_data;
        end else if (stored == 2'd2 && 4'(i) == write_pointer + 4'd1) begin
          entry[i] <= (i % 2 == 0) ? even_data : odd_data;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        write_pointer <= '0;
        read_pointer <= '0;
        count <= '0;
      end else begin
        write_pointer <= write_pointer + 4'(stored);
        read_pointer <= read_pointer + 4'(!empty);
        count <= count + 5'(stored) - 5'(!empty);
      end
    end

    assign bank_write[b] = !empty || bypass;
    assign bank_row[b] = empty ? first.row : entry[read_pointer].row;
    assign bank_block[b] = empty ? first.block : entry[read_pointer].block;

    // The specification bounds the occupancy below the depth. The raw reset
    // also guards the check, because the datapath reset is itself a register
    // that holds any value before the first reset has reached it.
    always_ff @(posedge clk) begin
      if (rst_n && !reset) begin
        assert (dropped[b] == 2'd0);
      end
    end
  end

  assign dropped_count = dropped[0] + dropped[1] + dropped[2] + dropped[3];

endmodule
