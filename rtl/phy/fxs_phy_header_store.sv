// Sync headers of the 480 buffer positions, by bank and row; header 00 is an empty position
module fxs_phy_header_store
  import fxs_phy_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic [3:0]  set_valid,
  input  logic [6:0]  set_row [BANKS],
  input  logic [1:0]  set_header [BANKS],

  input  logic [6:0]  read_row [BANKS],
  input  logic [3:0]  clear_valid,
  output logic [1:0]  read_header [BANKS]
);

  for (genvar b = 0; b < BANKS; b++) begin : bank
    logic [1:0] header [ROWS];

    // A clear is a read of the position, so it wins over a late write
    always_ff @(posedge clk) begin
      for (int r = 0; r < ROWS; r++) begin
        if (reset) begin
          header[r] <= 2'b00;
        end else if (clear_valid[b] && read_row[b] == 7'(r)) begin
          header[r] <= 2'b00;
        end else if (set_valid[b] && set_row[b] == 7'(r)) begin
          header[r] <= set_header[b];
        end
      end
    end

    always_comb begin
      read_header[b] = 2'b00;
      for (int r = 0; r < ROWS; r++) begin
        if (read_row[b] == 7'(r)) begin
          read_header[b] = header[r];
        end
      end
    end
  end

endmodule
