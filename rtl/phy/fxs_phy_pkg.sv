// Types, constants and helper functions shared by the fxs_phy units
package fxs_phy_pkg;

  localparam int SLOTS = 20;
  localparam int ROUNDS = 24;
  localparam int ROWS = 120;
  localparam int BANKS = 4;
  localparam int QUEUE_ENTRIES = 29;
  localparam logic [4:0] LEAD_ROUNDS = 5'd4;

  // Block constants
  localparam logic [1:0] HEADER_DATA = 2'b01;
  localparam logic [1:0] HEADER_CONTROL = 2'b10;
  localparam logic [63:0] IDLE_PAYLOAD = 64'h1E;
  localparam logic [63:0] ERROR_PAYLOAD = {{8{7'h1E}}, 8'h1E};

  // Kinds of item on the PCS lane
  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_IDLE = 2'd1;
  localparam logic [1:0] KIND_ERROR = 2'd2;
  localparam logic [1:0] KIND_OVERHEAD = 2'd3;

  // Calendar table entry
  typedef struct packed {
    logic       in_use;
    logic [4:0] client;
  } entry_t;

  // Entry of a slot; slots past the table read as unused
  function automatic entry_t entry_at(input entry_t table_in [SLOTS], input logic [4:0] slot);
    entry_t result;
    result = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot == 5'(s)) begin
        result = table_in[s];
      end
    end
    return result;
  endfunction

  // A position of one client, relative to the round of the writer's copy of
  // the reader count. The rank counts the client's own slots in its table.
  typedef struct packed {
    logic       behind;
    logic       none;
    logic       table_b;
    logic [4:0] round;
    logic [4:0] rank;
  } position_t;

  localparam position_t POSITION_BEHIND = '{behind: 1'b1, none: 1'b0, table_b: 1'b0, round: 5'd0, rank: 5'd0};

  // What the writer needs of the reader count: slot and round of the next
  // position read, and the boundary round of a switch once it is near
  typedef struct packed {
    logic [4:0] slot;
    logic [4:0] round;
    logic       switch_near;
    logic [4:0] boundary;
    logic       active_b;
  } reader_view_t;

  // Set bits in groups of four, then across the groups, so that the sums
  // stay a few adders deep
  function automatic logic [2:0] count_four(input logic [3:0] bits);
    return 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
  endfunction

  function automatic logic [4:0] count_ones(input logic [SLOTS-1:0] mask);
    logic [2:0] group [5];
    for (int g = 0; g < 5; g++) begin
      group[g] = count_four(mask[4*g +: 4]);
    end
    return (5'(group[0]) + 5'(group[1])) + (5'(group[2]) + 5'(group[3])) + 5'(group[4]);
  endfunction

  // Number of set bits below each slot
  function automatic logic [SLOTS-1:0][4:0] count_below(input logic [SLOTS-1:0] mask);
    logic [SLOTS-1:0][4:0] below;
    logic [2:0] group [5];
    logic [4:0] leading [5];
    for (int g = 0; g < 5; g++) begin
      group[g] = count_four(mask[4*g +: 4]);
    end
    leading[0] = 5'd0;
    leading[1] = 5'(group[0]);
    leading[2] = 5'(group[0]) + 5'(group[1]);
    leading[3] = leading[2] + 5'(group[2]);
    leading[4] = leading[2] + (5'(group[2]) + 5'(group[3]));
    for (int g = 0; g < 5; g++) begin
      below[4*g] = leading[g];
      below[4*g+1] = leading[g] + 5'(mask[4*g]);
      below[4*g+2] = leading[g] + (5'(mask[4*g]) + 5'(mask[4*g+1]));
      below[4*g+3] = leading[g] + (5'(mask[4*g]) + 5'(mask[4*g+1]) + 5'(mask[4*g+2]));
    end
    return below;
  endfunction

  // Block classes at ingress and at the reader
  function automatic logic is_idle(input logic [65:0] block);
    return block[65:64] == HEADER_CONTROL && block[63:0] == IDLE_PAYLOAD;
  endfunction

  function automatic logic is_start(input logic [1:0] header, input logic [7:0] block_type);
    return header == HEADER_CONTROL && block_type == 8'h78;
  endfunction

  function automatic logic is_terminate(input logic [1:0] header, input logic [7:0] block_type);
    return header == HEADER_CONTROL
        && (block_type == 8'h87 || block_type == 8'h99 || block_type == 8'hAA || block_type == 8'hB4
         || block_type == 8'hCC || block_type == 8'hD2 || block_type == 8'hE1 || block_type == 8'hFF);
  endfunction

  // Bank and row of position (round mod 24, slot)
  function automatic logic [1:0] bank_of(input logic [4:0] round, input logic [4:0] slot);
    return 2'(slot + (slot >> 2) + round);
  endfunction

  function automatic logic [6:0] row_of(input logic [4:0] round, input logic [4:0] slot);
    return 7'(slot) * 7'd6 + 7'(round >> 2);
  endfunction

  // CRC-16 with polynomial 0x1021, data bit 0 first
  function automatic logic [15:0] crc16_step(input logic [15:0] crc, input logic [15:0] data);
    logic [15:0] next;
    logic feedback;
    next = crc;
    for (int i = 0; i < 16; i++) begin
      feedback = next[15] ^ data[i];
      next = {next[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    return next;
  endfunction

endpackage
