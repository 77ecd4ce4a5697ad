// Ingress: boundary registers of the client pair and its classification
module fxs_phy_ingress (
  input  logic        clk,
  input  logic        reset,
  input  logic [1:0]  in_valid,
  input  logic [4:0]  in_client,
  input  logic [65:0] in_block0,
  input  logic [65:0] in_block1,
  output logic [1:0]  valid,
  output logic [4:0]  client,
  output logic [65:0] block [2],
  output logic [1:0]  idle,
  output logic [1:0]  start,
  output logic [1:0]  terminate
);

  import fxs_phy_pkg::*;

  logic [65:0] block_port [2];

  // Boundary registers
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
      client <= '0;
    end else begin
      valid <= in_valid;
      client <= in_client;
    end
  end

  always_ff @(posedge clk) begin
    block_port[0] <= in_block0;
    block_port[1] <= in_block1;
  end

  // Header 00 marks an empty position in the buffer, so such a block is
  // kept as header 11, which is just as invalid on the line.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      block[k] = block_port[k];
      if (block_port[k][65:64] == 2'b00) begin
        block[k][65:64] = 2'b11;
      end
    end
  end

  // Classes
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      idle[k] = is_idle(block[k]);
      start[k] = is_start(block[k][65:64], block[k][7:0]);
      terminate[k] = is_terminate(block[k][65:64], block[k][7:0]);
    end
  end

endmodule
