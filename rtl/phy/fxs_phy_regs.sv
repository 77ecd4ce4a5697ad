// Register block. It answers each cfg_ request two cycles after it, holds
// the configuration of the PHY (marks, group number, both calendar tables and
// which of them is active) and the counters and error flags that the datapath
// reports. It runs on the ungated clock and only the core reset clears it, so
// a disabled PHY keeps its tables and still answers.
module fxs_phy_regs
  import fxs_phy_pkg::*;
#(
  parameter int N_CLIENTS = 20
) (
  input  logic        clk,
  input  logic        reset,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  // No PHY register holds bits 31:20
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic [2:0]  phy_id,
  input  logic        switch_now,
  input  logic        switch_pending,
  input  logic        running,
  input  logic [9:0]  fill [N_CLIENTS],
  input  logic [1:0]  underrun_count,
  input  logic [1:0]  inserted_count,
  input  logic [1:0]  dropped_count,
  input  logic [1:0]  queue_dropped,
  input  logic [1:0]  deleted_count,

  output entry_t      table_a [SLOTS],
  output entry_t      table_b [SLOTS],
  output logic        active_b,
  output logic [4:0]  count_a [N_CLIENTS],
  output logic [4:0]  count_b [N_CLIENTS],
  output logic [4:0]  high_mark,
  output logic [19:0] group_number
);

  localparam logic [11:0] ADDR_PHY_ID = 12'h000;
  localparam logic [11:0] ADDR_ERROR = 12'h001;
  localparam logic [11:0] ADDR_MARKS = 12'h002;
  localparam logic [11:0] ADDR_STATUS = 12'h003;
  localparam logic [11:0] ADDR_UNDERRUN = 12'h004;
  localparam logic [11:0] ADDR_OVERFLOW = 12'h005;
  localparam logic [11:0] ADDR_IDLE_DELETED = 12'h006;
  localparam logic [11:0] ADDR_IDLE_INSERTED = 12'h007;
  localparam logic [11:0] ADDR_GROUP = 12'h008;
  localparam logic [11:0] ADDR_CAL_A = 12'h040;
  localparam logic [11:0] ADDR_CAL_B = 12'h060;
  localparam logic [11:0] ADDR_FILL = 12'h080;

  // Boundary registers
  logic        request;
  logic        write;
  logic [11:0] address;
  logic [19:0] write_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      request <= 1'b0;
    end else begin
      request <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    write <= cfg_write;
    address <= cfg_addr;
    write_data <= cfg_wdata[19:0];
  end

  // Decode
  logic        read_access;
  logic        write_access;
  logic        table_access;
  logic        table_is_b;
  logic [4:0]  table_slot;
  logic        table_write;
  logic        table_refused;

  assign read_access = request && !write;
  assign write_access = request && write;
  assign table_slot = address[4:0];
  assign table_is_b = address[5] == ADDR_CAL_B[5];
  assign table_access = address[11:6] == ADDR_CAL_A[11:6] && table_slot < 5'(SLOTS);
  // The active table can be written only before the overhead sequence starts,
  // because no switch is possible then.
  assign table_refused = write_access && table_access && (switch_pending || (running && table_is_b == active_b));
  assign table_write = write_access && table_access && !table_refused;

  // Configuration
  always_ff @(posedge clk) begin
    if (reset) begin
      high_mark <= 5'd18;
      group_number <= '0;
      active_b <= 1'b0;
    end else begin
      if (write_access && address == ADDR_MARKS) begin
        high_mark <= write_data[12:8];
      end
      if (write_access && address == ADDR_GROUP) begin
        group_number <= write_data[19:0];
      end
      if (switch_now) begin
        active_b <= !active_b;
      end
    end
  end

  // Calendar tables, and the slots of each client in each of them
  entry_t      new_entry;
  entry_t      old_entry;

  assign new_entry = '{in_use: write_data[8], client: write_data[4:0]};
  assign old_entry = table_is_b ? entry_at(table_b, table_slot) : entry_at(table_a, table_slot);

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (reset) begin
        table_a[s] <= '0;
        table_b[s] <= '0;
      end else if (table_write && table_slot == 5'(s)) begin
        if (table_is_b) begin
          table_b[s] <= new_entry;
        end else begin
          table_a[s] <= new_entry;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < N_CLIENTS; c++) begin
      logic leaves;
      logic joins;
      leaves = old_entry.in_use && old_entry.client == 5'(c);
      joins = new_entry.in_use && new_entry.client == 5'(c);
      if (reset) begin
        count_a[c] <= '0;
        count_b[c] <= '0;
      end else if (table_write && leaves != joins) begin
        if (table_is_b) begin
          count_b[c] <= joins ? count_b[c] + 5'd1 : count_b[c] - 5'd1;
        end else begin
          count_a[c] <= joins ? count_a[c] + 5'd1 : count_a[c] - 5'd1;
        end
      end
    end
  end

  // Error flags and counters
  logic [2:0]  error;
  logic [15:0] counter [4];
  logic [2:0]  counter_event [4];

  assign counter_event[0] = 3'(underrun_count);
  assign counter_event[1] = 3'(dropped_count) + 3'(queue_dropped);
  assign counter_event[2] = 3'(deleted_count);
  assign counter_event[3] = 3'(inserted_count);

  always_ff @(posedge clk) begin
    if (reset) begin
      error <= '0;
    end else begin
      if (write_access && address == ADDR_ERROR) begin
        error <= error & ~write_data[2:0];
      end
      if (table_refused) begin
        error[0] <= 1'b1;
      end
      if (counter_event[1] != 3'd0) begin
        error[1] <= 1'b1;
      end
      if (underrun_count != 2'd0) begin
        error[2] <= 1'b1;
      end
    end
  end

  // Each counter saturates, and a read clears it; an event in the cycle of
  // the read counts towards the next read.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      logic [16:0] sum;
      sum = {1'b0, counter[i]} + 17'(counter_event[i]);
      if (reset) begin
        counter[i] <= '0;
      end else if (read_access && address == ADDR_UNDERRUN + 12'(i)) begin
        counter[i] <= 16'(counter_event[i]);
      end else begin
        counter[i] <= sum[16] ? 16'hFFFF : sum[15:0];
      end
    end
  end

  // Read data
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    case (address)
      ADDR_PHY_ID: read_data[2:0] = phy_id;
      ADDR_ERROR: read_data[2:0] = error;
      ADDR_MARKS: read_data = {19'd0, high_mark, 3'd0, LEAD_ROUNDS};
      ADDR_STATUS: read_data[2:0] = {running, switch_pending, active_b};
      ADDR_UNDERRUN: read_data[15:0] = counter[0];
      ADDR_OVERFLOW: read_data[15:0] = counter[1];
      ADDR_IDLE_DELETED: read_data[15:0] = counter[2];
      ADDR_IDLE_INSERTED: read_data[15:0] = counter[3];
      ADDR_GROUP: read_data[19:0] = group_number;
      default: begin
        if (table_access) begin
          read_data[8] = old_entry.in_use;
          read_data[4:0] = old_entry.client;
        end
        for (int c = 0; c < N_CLIENTS; c++) begin
          if (address == ADDR_FILL + 12'(c)) begin
            read_data[9:0] = fill[c];
          end
        end
      end
    endcase
  end

  // Acknowledge, two cycles after the request
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= request;
      cfg_rdata <= read_access ? read_data : 32'd0;
    end
  end

endmodule
