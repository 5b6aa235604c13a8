// Two-flop synchronizer for an asynchronous reset pin, for assertion and release.
module mgb_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  mgb_sync u_sync (
    .clk (clk),
    .d   (reset_in_n),
    .q   (reset_out_n)
  );

endmodule
