// BIST mode, start and result collection for the eight PHYs
module fxs_top_bist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mbist,
  input  logic       register_start,
  input  logic [7:0] done,
  input  logic [7:0] fail,
  output logic       bist_mode,
  output logic       bist_start,
  output logic       test_bist_done,
  output logic       test_bist_fail
);

  // Mode pin
  logic       mode_sync;
  logic [3:0] mode_history;

  fxs_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_mode_sync (
    .clk (clk),
    .d   (test_mbist),
    .q   (mode_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_history <= '0;
    end else begin
      mode_history <= {mode_history[2:0], mode_sync};
    end
  end

  // The automatic start follows the mode by three cycles, so every PHY has
  // its datapath clock open before the start arrives.
  assign bist_mode = mode_history[0];
  assign bist_start = register_start || (mode_history[2] && !mode_history[3]);

  // Results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_bist_done <= 1'b0;
      test_bist_fail <= 1'b0;
    end else begin
      test_bist_done <= &done;
      test_bist_fail <= |fail;
    end
  end

endmodule
