// Multi-stage synchronizer of plain flops for a level from another clock
module fxs_sync #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // No reset, so the first stage samples nothing but the foreign signal
  logic [STAGES-1:0][WIDTH-1:0] sync_stage;

  always_ff @(posedge clk) begin
    sync_stage[0] <= d;
    for (int i = 1; i < STAGES; i++) begin
      sync_stage[i] <= sync_stage[i-1];
    end
  end

  assign q = sync_stage[STAGES-1];

endmodule
