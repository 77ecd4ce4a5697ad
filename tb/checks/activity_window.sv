// Ends a testbench run one step after the end of its measured window
`timescale 1ns/1ps

module activity_window;

  real stop_ns;

  // The stop comes 1 ps after the time given.
  initial begin
    if ($value$plusargs("activity_stop_ns=%f", stop_ns)) begin
      #(stop_ns + 0.001);
      $display("END activity window at %.3f ns", $realtime);
      $finish;
    end
  end

endmodule
