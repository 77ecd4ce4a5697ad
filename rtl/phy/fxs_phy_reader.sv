// Calendar reader. It keeps the count of the next position to read and the
// overhead sequence, and on each request takes two items: two consecutive
// positions, or one position and an overhead block. The address stage reads
// the headers and the banks and returns the credits of written positions; the
// data stage turns each position into its block, an idle or an error block
// from the reader's own packet state of the slot's client.
module fxs_phy_reader
  import fxs_phy_pkg::*;
#(
  parameter int N_CLIENTS = 20
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         rst_n,

  input  logic         pcs_ready,
  input  logic [9:0]   grp_period,
  input  logic         grp_start,
  input  logic [3:0]   grp_start_mf,
  input  logic [7:0]   grp_start_index,
  input  logic         grp_cmd_valid,
  input  logic [3:0]   grp_cmd_mf,
  input  logic         grp_cmd_switch,
  input  logic         grp_cmd_set_period,
  input  logic [9:0]   grp_cmd_period,

  input  entry_t       table_a [SLOTS],
  input  entry_t       table_b [SLOTS],
  input  logic         active_b,

  output logic [6:0]   header_row [BANKS],
  output logic [3:0]   header_clear,
  input  logic [1:0]   header [BANKS],
  output logic [3:0]   bank_read,
  output logic [6:0]   bank_row [BANKS],
  input  logic [63:0]  bank_data [BANKS],

  output logic [1:0]   return_valid,
  output logic [4:0]   return_client [2],

  output reader_view_t view,
  output logic         switch_now,
  output logic         running,
  output logic         switch_pending,

  output logic         oh_go,
  output logic [1:0]   oh_item,
  output logic [7:0]   oh_index,
  output logic [3:0]   oh_mf,
  output logic         oh_table_b,
  output logic         oh_request,

  output logic         item_go,
  output logic [1:0]   item_kind [2],
  output logic [65:0]  item_block [2],
  output logic [1:0]   underrun_count,
  output logic [1:0]   inserted_count
);

  // Boundary registers
  logic       ready;
  logic [9:0] start_period;
  logic       start;
  logic [3:0] start_mf;
  logic [7:0] start_index;
  logic       command;
  logic [3:0] command_mf;
  logic       command_switch;
  logic       command_set_period;
  logic [9:0] command_period;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
      start <= 1'b0;
      command <= 1'b0;
    end else begin
      ready <= pcs_ready;
      start <= grp_start;
      command <= grp_cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    start_period <= grp_period;
    start_mf <= grp_start_mf;
    start_index <= grp_start_index;
    command_mf <= grp_cmd_mf;
    command_switch <= grp_cmd_switch;
    command_set_period <= grp_cmd_set_period;
    command_period <= grp_cmd_period;
  end

  // Reader count: positions q and q+1, with their banks and rows
  logic [4:0]  slot [2];
  logic [4:0]  round [2];
  logic [1:0]  bank [2];
  logic [6:0]  row [2];

  // Overhead sequence
  logic [9:0]  period;
  logic [9:0]  last_round;
  logic [9:0]  rounds_done;
  logic        oh_due;
  logic [7:0]  index;
  logic [3:0]  multiframe;
  logic [3:0]  switch_mf;
  logic        period_pending;
  logic [3:0]  period_mf;
  logic [9:0]  period_value;
  logic        boundary_known;
  logic [14:0] boundary_rounds;

  // Address stage
  logic        go;
  logic        oh_first;
  logic        oh_second;
  logic        two;
  logic [1:0]  consume;
  logic        oh_now;
  logic        block_zero;
  logic        switch_applies;
  logic        period_applies;
  logic        boundary_load;
  logic        round_done;
  logic        period_done;
  entry_t      entry [2];
  logic [1:0]  client_valid;
  logic [1:0]  written;
  logic [1:0]  position_header [2];

  assign go = ready && running;
  assign period_done = rounds_done == last_round;
  assign oh_first = oh_due;
  assign oh_second = !oh_due && slot[0] == 5'd19 && period_done;
  assign two = !oh_first && !oh_second;
  assign consume[0] = go;
  assign consume[1] = go && two;
  assign oh_now = go && !two;
  assign block_zero = index == 8'd0;
  assign switch_applies = oh_now && block_zero && switch_pending && switch_mf == multiframe;
  assign period_applies = oh_now && block_zero && period_pending && period_mf == multiframe;
  assign boundary_load = oh_now && switch_pending && index == 8'd224 && multiframe == switch_mf - 4'd1;
  assign round_done = (consume[0] && slot[0] == 5'd19) || (consume[1] && slot[1] == 5'd19);

  // Headers and banks of both positions
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      header_row[b] = bank[0] == 2'(b) ? row[0] : row[1];
      header_clear[b] = (consume[0] && bank[0] == 2'(b)) || (consume[1] && bank[1] == 2'(b));
      bank_read[b] = go && (bank[0] == 2'(b) || bank[1] == 2'(b));
      bank_row[b] = header_row[b];
    end
    for (int k = 0; k < 2; k++) begin
      position_header[k] = header[bank[k]];
      written[k] = position_header[k] != 2'b00;
    end
  end

  // Both positions of a read cycle lie in different banks
  always_ff @(posedge clk) begin
    if (rst_n && !reset && go) begin
      assert (bank[0] != bank[1]);
    end
  end

  // Owner of each position; after an overhead block that switches, q is in the new table
  always_comb begin
    if (oh_first && switch_applies ? !active_b : active_b) begin
      entry[0] = entry_at(table_b, slot[0]);
    end else begin
      entry[0] = entry_at(table_a, slot[0]);
    end
    entry[1] = active_b ? entry_at(table_b, slot[1]) : entry_at(table_a, slot[1]);
    for (int k = 0; k < 2; k++) begin
      client_valid[k] = entry[k].in_use && entry[k].client < 5'(N_CLIENTS);
      return_valid[k] = consume[k] && written[k] && client_valid[k];
      return_client[k] = entry[k].client;
    end
  end

  // Count and sequence
  logic [4:0] slot_after [2];
  logic [4:0] round_after [2];

  always_comb begin
    if (two) begin
      slot_after[0] = slot[1] == 5'd19 ? 5'd0 : slot[1] + 5'd1;
      round_after[0] = slot[1] == 5'd19 ? (round[1] == 5'd23 ? 5'd0 : round[1] + 5'd1) : round[1];
    end else begin
      slot_after[0] = slot[1];
      round_after[0] = round[1];
    end
    slot_after[1] = slot_after[0] == 5'd19 ? 5'd0 : slot_after[0] + 5'd1;
    round_after[1] = slot_after[0] == 5'd19 ? (round_after[0] == 5'd23 ? 5'd0 : round_after[0] + 5'd1)
                                            : round_after[0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot[0] <= 5'd0;
      slot[1] <= 5'd1;
      round[0] <= 5'd0;
      round[1] <= 5'd0;
      bank[0] <= bank_of(5'd0, 5'd0);
      bank[1] <= bank_of(5'd0, 5'd1);
      row[0] <= row_of(5'd0, 5'd0);
      row[1] <= row_of(5'd0, 5'd1);
    end else if (go) begin
      for (int k = 0; k < 2; k++) begin
        slot[k] <= slot_after[k];
        round[k] <= round_after[k];
        bank[k] <= bank_of(round_after[k], slot_after[k]);
        row[k] <= row_of(round_after[k], slot_after[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      period <= 10'd1023;
      last_round <= 10'd1022;
      rounds_done <= '0;
      oh_due <= 1'b0;
      index <= '0;
      multiframe <= '0;
    end else if (!running) begin
      if (start) begin
        running <= 1'b1;
        period <= start_period;
        last_round <= start_period - 10'd1;
        oh_due <= 1'b1;
        index <= start_index;
        multiframe <= start_mf;
      end
    end else begin
      if (round_done) begin
        rounds_done <= period_done ? 10'd0 : rounds_done + 10'd1;
      end
      if (oh_now) begin
        oh_due <= 1'b0;
        index <= index + 8'd1;
        if (index == 8'd255) begin
          multiframe <= multiframe + 4'd1;
        end
      end else if (round_done && period_done) begin
        oh_due <= 1'b1;
      end
      if (period_applies) begin
        period <= period_value;
        last_round <= period_value - 10'd1;
      end
    end
  end

  // Scheduled changes. The boundary round of a switch is counted from block
  // 224 of the multiframe before it, which leaves 32 periods to go.
  always_ff @(posedge clk) begin
    if (reset) begin
      switch_pending <= 1'b0;
      switch_mf <= '0;
      period_pending <= 1'b0;
      period_mf <= '0;
      period_value <= '0;
      boundary_known <= 1'b0;
      boundary_rounds <= '0;
    end else begin
      if (command && running && command_switch) begin
        switch_pending <= 1'b1;
        switch_mf <= command_mf;
        boundary_known <= 1'b0;
      end else if (switch_applies) begin
        switch_pending <= 1'b0;
        boundary_known <= 1'b0;
      end else if (boundary_load) begin
        boundary_known <= 1'b1;
        boundary_rounds <= {period, 5'd0};
      end else if (round_done && boundary_rounds != 15'd0) begin
        boundary_rounds <= boundary_rounds - 15'd1;
      end
      if (command && running && command_set_period) begin
        period_pending <= 1'b1;
        period_mf <= command_mf;
        period_value <= command_period;
      end else if (period_applies) begin
        period_pending <= 1'b0;
      end
    end
  end

  assign switch_now = switch_applies;

  // What the writer sees of the count
  assign view.slot = slot[0];
  assign view.round = round[0];
  assign view.switch_near = switch_pending && boundary_known && boundary_rounds < 15'd32;
  assign view.boundary = boundary_rounds[4:0];
  assign view.active_b = active_b;

  // Address to data stage
  logic [1:0]  data_consume;
  logic        data_oh_first;
  logic        data_oh_second;
  logic [1:0]  data_written;
  logic [1:0]  data_header [2];
  logic [4:0]  data_client [2];
  logic [1:0]  data_client_valid;
  logic [1:0]  data_bank [2];

  always_ff @(posedge clk) begin
    if (reset) begin
      data_consume <= '0;
      data_oh_first <= 1'b0;
      data_oh_second <= 1'b0;
      data_written <= '0;
      data_client_valid <= '0;
      oh_go <= 1'b0;
      oh_item <= '0;
    end else begin
      data_consume <= consume;
      data_oh_first <= go && oh_first;
      data_oh_second <= go && oh_second;
      data_written <= written;
      data_client_valid <= client_valid;
      oh_go <= go;
      oh_item <= {go && oh_second, go && oh_first};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      data_header[k] <= position_header[k];
      data_client[k] <= entry[k].client;
      data_bank[k] <= bank[k];
    end
    oh_index <= index;
    oh_mf <= multiframe;
    oh_table_b <= switch_applies ? !active_b : active_b;
    oh_request <= switch_pending && !switch_applies;
  end

  // Data stage: blocks, idles and error blocks in the order of the positions
  typedef struct packed {
    logic [1:0] kind;
    logic       state;
    logic       underrun;
    logic       inserted;
  } outcome_t;

  function automatic outcome_t emit(input logic written_position, input logic [1:0] header_in,
                                    input logic [7:0] block_type,
                                    input logic owned, input logic in_packet_before);
    outcome_t result;
    result = '{kind: KIND_ERROR, state: in_packet_before, underrun: 1'b0, inserted: 1'b0};
    if (written_position) begin
      result.kind = KIND_DATA;
      if (is_start(header_in, block_type)) begin
        result.state = 1'b1;
      end else if (is_terminate(header_in, block_type)) begin
        result.state = 1'b0;
      end
    end else if (owned && in_packet_before) begin
      result.underrun = 1'b1;
    end else if (owned) begin
      result.kind = KIND_IDLE;
      result.inserted = 1'b1;
    end
    return result;
  endfunction

  logic        in_packet [N_CLIENTS];
  logic        stored_state [2];
  logic        state_next;
  logic [65:0] position_block [2];
  outcome_t    outcome [2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      stored_state[k] = 1'b0;
      for (int c = 0; c < N_CLIENTS; c++) begin
        if (data_client[k] == 5'(c)) begin
          stored_state[k] = in_packet[c];
        end
      end
      position_block[k] = {data_header[k], bank_data[data_bank[k]]};
    end
  end

  // Position q+1 sees the state that position q left for the same client
  always_comb begin
    outcome[0] = emit(data_written[0], data_header[0], position_block[0][7:0], data_client_valid[0], stored_state[0]);
    state_next = (data_client_valid[0] && data_client[1] == data_client[0]) ? outcome[0].state : stored_state[1];
    outcome[1] = emit(data_written[1], data_header[1], position_block[1][7:0], data_client_valid[1], state_next);
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < N_CLIENTS; c++) begin
      if (reset) begin
        in_packet[c] <= 1'b0;
      end else if (data_consume[1] && data_client_valid[1] && data_client[1] == 5'(c)) begin
        in_packet[c] <= outcome[1].state;
      end else if (data_consume[0] && data_client_valid[0] && data_client[0] == 5'(c)) begin
        in_packet[c] <= outcome[0].state;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      item_go <= 1'b0;
      underrun_count <= '0;
      inserted_count <= '0;
      item_kind[0] <= KIND_ERROR;
      item_kind[1] <= KIND_ERROR;
    end else begin
      item_go <= data_consume[0];
      underrun_count <= 2'(data_consume[0] && outcome[0].underrun) + 2'(data_consume[1] && outcome[1].underrun);
      inserted_count <= 2'(data_consume[0] && outcome[0].inserted) + 2'(data_consume[1] && outcome[1].inserted);
      item_kind[0] <= data_oh_first ? KIND_OVERHEAD : outcome[0].kind;
      item_kind[1] <= data_oh_first ? outcome[0].kind : (data_oh_second ? KIND_OVERHEAD : outcome[1].kind);
    end
  end

  always_ff @(posedge clk) begin
    item_block[0] <= position_block[0];
    item_block[1] <= data_oh_first ? position_block[0] : position_block[1];
  end

endmodule
