// Launch register that broadcasts each hit and drain marker to all slices.
module mgb_bcast (
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         scan_en,
  input  logic         advance,

  input  logic         look_launch,
  input  logic         look_marker,
  input  logic         look_miss,
  input  logic [9:0]   look_group,
  input  logic [63:0]  look_mlids,
  input  logic [511:0] look_header,
  input  logic [7:0]   look_meta,

  output logic         bcast_valid,
  output logic         bcast_marker,
  output logic [9:0]   bcast_group,
  output logic [511:0] bcast_header,
  output logic [23:0]  bcast_meta,

  output logic         hit_counted,
  output logic         miss_counted
);

  logic        launch;
  logic        launch_clk;
  logic [15:0] mlid;

  // The launch register is never held. It offers a new entry or nothing at every edge.
  assign launch = advance & look_launch;

  // LAUNCH CONTROL
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      bcast_valid <= 1'b0;
      bcast_marker <= 1'b0;
      hit_counted <= 1'b0;
      miss_counted <= 1'b0;
    end else begin
      bcast_valid <= launch;
      bcast_marker <= launch & look_marker;
      hit_counted <= launch & ~look_marker;
      miss_counted <= advance & look_miss;
    end
  end

  // LAUNCH DATA
  // Pick the MLID by the way here, because the key compare ends late behind the RAM read.
  assign mlid = look_mlids[16*look_group[1:0] +: 16];

  mgb_clock_gate u_launch_gate (
    .clk         (core_clk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    bcast_group <= look_group;
    bcast_header <= look_header;
    bcast_meta <= {mlid, look_meta};
  end

endmodule
