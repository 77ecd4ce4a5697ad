// Overhead inserter. It builds the overhead block of each pair that has one,
// runs the CRC-16 over blocks 0 and 1 of every frame, 16 bits a cycle, and
// puts the final pair of blocks into the PCS output registers. Blocks 0 and 1
// are at least ten cycles apart, so the CRC is ready well before block 2.
module fxs_phy_overhead
  import fxs_phy_pkg::*;
(
  input  logic         clk,
  input  logic         clk_free,
  input  logic         reset,

  input  logic         oh_go,
  input  logic [1:0]   oh_item,
  input  logic [7:0]   oh_index,
  input  logic [3:0]   oh_mf,
  input  logic         oh_table_b,
  input  logic         oh_request,
  input  entry_t       table_a [SLOTS],
  input  entry_t       table_b [SLOTS],
  input  logic [19:0]  group_number,
  input  logic [2:0]   phy_id,

  input  logic         item_go,
  input  logic [1:0]   item_kind [2],
  input  logic [65:0]  item_block [2],

  output logic         pcs_valid,
  output logic [65:0]  pcs_block0,
  output logic [65:0]  pcs_block1,
  output logic         grp_oh
);

  // Overhead block, built while its pair is in the data stage
  logic [2:0]  block_number;
  logic [4:0]  frame;
  logic [4:0]  frame_slot;
  logic [65:0] overhead;
  logic [15:0] crc;
  entry_t      entry_a;
  entry_t      entry_b;

  assign block_number = oh_index[2:0];
  assign frame = oh_index[7:3];
  assign frame_slot = frame >= 5'd20 ? frame - 5'd20 : frame;
  assign entry_a = entry_at(table_a, frame_slot);
  assign entry_b = entry_at(table_b, frame_slot);

  always_comb begin
    overhead = {HEADER_DATA, 64'd0};
    case (block_number)
      3'd0: begin
        overhead[65:64] = HEADER_CONTROL;
        overhead[7:0] = 8'h4B;
        overhead[8] = oh_table_b;
        overhead[9] = frame < 5'd16;
        overhead[10] = 1'b0;
        overhead[11] = oh_request;
        overhead[12] = oh_request;
        overhead[35:16] = group_number;
        overhead[39:36] = 4'h5;
        overhead[47:40] = {5'd0, phy_id};
        overhead[51:48] = oh_mf;
        overhead[56:52] = frame;
      end
      3'd1: begin
        overhead[4:0] = entry_a.client;
        overhead[5] = entry_a.in_use;
        overhead[12:8] = entry_b.client;
        overhead[13] = entry_b.in_use;
      end
      3'd2: begin
        overhead[15:0] = crc;
      end
      default: begin
      end
    endcase
  end

  // Output stage
  logic        final_go;
  logic [1:0]  final_item;
  logic [2:0]  final_block_number;
  logic [65:0] final_overhead;

  always_ff @(posedge clk) begin
    if (reset) begin
      final_go <= 1'b0;
      final_item <= '0;
    end else begin
      final_go <= oh_go;
      final_item <= oh_item;
    end
  end

  always_ff @(posedge clk) begin
    final_overhead <= overhead;
    final_block_number <= block_number;
  end

  // CRC of blocks 0 and 1 of the frame
  logic [63:0] crc_data;
  logic [2:0]  crc_steps;
  logic        crc_load;

  assign crc_load = final_go && final_item != 2'b00 && final_block_number <= 3'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      crc <= 16'hFFFF;
      crc_steps <= '0;
    end else if (crc_load) begin
      crc_steps <= 3'd4;
      if (final_block_number == 3'd0) begin
        crc <= 16'hFFFF;
      end
    end else if (crc_steps != 3'd0) begin
      crc_steps <= crc_steps - 3'd1;
      crc <= crc16_step(crc, crc_data[15:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (crc_load) begin
      crc_data <= final_overhead[63:0];
    end else if (crc_steps != 3'd0) begin
      crc_data <= {16'd0, crc_data[63:16]};
    end
  end

  // PCS output registers, on the ungated branch
  function automatic logic [65:0] block_of(input logic [1:0] kind, input logic [65:0] data,
                                           input logic [65:0] overhead_block);
    case (kind)
      KIND_DATA: return data;
      KIND_IDLE: return {HEADER_CONTROL, IDLE_PAYLOAD};
      KIND_ERROR: return {HEADER_CONTROL, ERROR_PAYLOAD};
      default: return overhead_block;
    endcase
  endfunction

  always_ff @(posedge clk_free) begin
    if (reset || !item_go) begin
      pcs_valid <= 1'b0;
      pcs_block0 <= '0;
      pcs_block1 <= '0;
      grp_oh <= 1'b0;
    end else begin
      pcs_valid <= 1'b1;
      pcs_block0 <= block_of(item_kind[0], item_block[0], final_overhead);
      pcs_block1 <= block_of(item_kind[1], item_block[1], final_overhead);
      grp_oh <= final_item != 2'b00;
    end
  end

endmodule
