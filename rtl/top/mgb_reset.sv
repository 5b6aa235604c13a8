// Reset synchronizers of both clocks and the reset pipeline to the slices.
module mgb_reset (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic reg_clk,
  input  logic reg_rst_n,
  output logic core_reset_n,         // top control logic, port gates
  output logic engine_reset_n,       // register engine, in step with the slices
  output logic [7:0] slice_reset_n,  // one flop per slice, two edges after core_reset_n
  output logic reg_reset_n
);

  logic pipeline_first;

  // SYNCHRONIZERS
  mgb_reset_sync u_core_sync (
    .clk         (core_clk),
    .reset_in_n  (core_rst_n),
    .reset_out_n (core_reset_n)
  );

  mgb_reset_sync u_reg_sync (
    .clk         (reg_clk),
    .reset_in_n  (reg_rst_n),
    .reset_out_n (reg_reset_n)
  );

  // SLICE RESET PIPELINE
  // The last stage has one flop per slice so that each is placed beside its
  // slice and the reset crosses the spine in a cycle of its own.
  always_ff @(posedge core_clk) begin
    pipeline_first <= core_reset_n;
    engine_reset_n <= pipeline_first;
    slice_reset_n <= {8{pipeline_first}};
  end

endmodule
