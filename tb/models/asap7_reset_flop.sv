// Edge-register model of the kit's flop with asynchronous set and reset, for
// simulation. The simulator evaluates the kit's table model at once, and a
// chain of these flops would then move in one clock edge. The set wins over
// the reset, as in the kit's table.
module DFFASRHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  input  logic CLK
);

  always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      QN <= 1'b0;
    end else if (!RESETN) begin
      QN <= 1'b1;
    end else begin
      QN <= !D;
    end
  end

endmodule
