`timescale 1ns / 1ps

// Ends the power run at the close of the traffic window.
module activity_window;

  real end_ns;

  // The end falls 1 ps after the window's last edge, so that the bench prints
  // its window figures before the run stops.
  initial begin
    if (!$value$plusargs("activity_end_ns=%f", end_ns)) begin
      $display("ERROR activity window: +activity_end_ns is not given");
      $finish;
    end
    #(end_ns + 0.001);
    $display("ACTIVITY WINDOW END %0.3f", $realtime);
    $finish;
  end

endmodule
