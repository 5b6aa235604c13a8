`timescale 1ns / 1ps

// Ends the power run at the close of the traffic window.
module activity_window;

  real end_ns;

  // The bench prints the window's end rounded to 0.1 ns, so the true end lies
  // up to 0.05 ns after the figure. The run stops 0.06 ns after it, so that
  // the bench prints its window figures first; with 1 ps the workload_single
  // run stopped before them.
  initial begin
    if (!$value$plusargs("activity_end_ns=%f", end_ns)) begin
      $display("ERROR activity window: +activity_end_ns is not given");
      $finish;
    end
    #(end_ns + 0.06);
    $display("ACTIVITY WINDOW END %0.3f", $realtime);
    $finish;
  end

endmodule
