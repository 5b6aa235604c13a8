// Landing register that takes the broadcast bus at the spine edge of the slice.
module slice_landing
  import mgb_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,
  input  logic bcast_valid,
  input  logic bcast_marker,
  input  logic [GROUP_BITS-1:0] bcast_group,
  input  logic [BCAST_META_BITS-1:0] bcast_meta,
  input  logic advance,                         // the head stage takes the entry
  output logic load,
  output logic landing_valid,
  output logic landing_marker,
  output logic [GROUP_BITS-1:0] landing_group,
  output logic [BCAST_META_BITS-1:0] landing_meta
);

  logic gated_clk;

  assign load = !landing_valid || advance;

  // VALID
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      landing_valid <= 1'b0;
    end else if (load) begin
      landing_valid <= bcast_valid;
    end
  end

  // DATA
  // The gate enable leaves bcast_valid out, because the spine wire takes most of the cycle.
  mgb_clock_gate u_gate (
    .clk(core_clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    landing_marker <= bcast_marker;
    landing_group <= bcast_group;
    landing_meta <= bcast_meta;
  end

  // CHECKS ARMING
  // The checks start after three cycles of reset, since a random start state
  // breaks them before the first reset and the reset itself can start low.
  logic [1:0] reset_cycles = 2'd0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n && reset_cycles != 2'd3) begin
      reset_cycles <= reset_cycles + 2'd1;
    end
  end

  // OVERFLOW
  always_ff @(posedge core_clk) begin
    if (core_rst_n && reset_cycles == 2'd3) begin
      landing_overflow: assert (!(bcast_valid && !load));
    end
  end

endmodule
