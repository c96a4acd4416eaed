// Testbench run that ends with its power window

`timescale 1ns/1ps

module power_window;

  orpiment_gob_tb bench ();

  real end_ns;

  // The simulator records activity from the window start, given on its command
  // line, so the run only has to stop at the window end.
  initial begin : window
    if ($value$plusargs("window_end_ns=%f", end_ns)) begin
      #(end_ns);
      $display("WINDOW END %0.1f ns", end_ns);
      $finish;
    end
  end

endmodule
