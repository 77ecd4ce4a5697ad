// Reset synchronizer: asserts with rst_n_in, releases STAGES clock edges later
module fxs_reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  // The kit's only flop with an asynchronous reset has an inverted output.
  // We chain QN to D and alternate the reset level from stage to stage, so no
  // inverter sits between two stages and the last one holds rst_n_out itself.
  logic [STAGES:0] stage_out;

  assign stage_out[0] = 1'((STAGES - 1) % 2);

  for (genvar i = 0; i < STAGES; i++) begin : reset_stage
    localparam bit LevelInReset = 1'((STAGES - 1 - i) % 2);

    DFFASRHQNx1_ASAP7_75t_R u_flop (
      .CLK    (clk),
      .D      (stage_out[i]),
      .RESETN (LevelInReset ? rst_n_in : 1'b1),
      .SETN   (LevelInReset ? 1'b1 : rst_n_in),
      .QN     (stage_out[i+1])
    );
  end

  assign rst_n_out = stage_out[STAGES];

endmodule
