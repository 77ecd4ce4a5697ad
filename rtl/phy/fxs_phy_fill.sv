// Fill of every client: blocks accepted by the writer, less those the write
// queue had no room for, and not yet read
module fxs_phy_fill #(
  parameter int N_CLIENTS = 20
) (
  input  logic       clk,
  input  logic       reset,
  input  logic [4:0] write_client,
  input  logic [1:0] written_count,
  input  logic [4:0] queue_client,
  input  logic [1:0] queue_dropped,
  input  logic [1:0] read_valid,
  input  logic [4:0] read_client [2],
  output logic [9:0] fill [N_CLIENTS]
);

  logic [1:0] read;
  logic [4:0] read_owner [2];

  always_ff @(posedge clk) begin
    if (reset) begin
      read <= '0;
    end else begin
      read <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_owner <= read_client;
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < N_CLIENTS; c++) begin
      logic [1:0] added;
      logic [2:0] removed;
      added = write_client == 5'(c) ? written_count : 2'd0;
      removed = 3'(read[0] && read_owner[0] == 5'(c)) + 3'(read[1] && read_owner[1] == 5'(c));
      if (queue_client == 5'(c)) begin
        removed = removed + 3'(queue_dropped);
      end
      if (reset) begin
        fill[c] <= '0;
      end else begin
        fill[c] <= fill[c] + 10'(added) - 10'(removed);
      end
    end
  end

endmodule
