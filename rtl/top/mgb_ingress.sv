// Parser ingress: two-entry skid buffer with a registered ready and drain marker insertion.
module mgb_ingress (
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         scan_en,
  input  logic         advance,            // lookup stages move at this edge
  input  logic         enable,             // CTRL.ENABLE

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [511:0] in_header,
  input  logic [63:0]  in_meta,

  input  logic         marker_request,
  input  logic [7:0]   marker_number,
  output logic         marker_taken,
  output logic         header_taken,

  output logic         head_valid,
  output logic         head_marker,
  output logic [511:0] head_header,
  output logic [27:0]  head_meta           // {P_Key, scope, layout code}
);

  logic         ready_q;
  logic         transfer;
  logic         arrive;
  logic         skid_valid;
  logic         skid_marker;
  logic [511:0] skid_header;
  logic [27:0]  skid_meta;
  logic         entry_marker;
  logic [27:0]  entry_meta;
  logic         skid_valid_next;
  logic         skid_load;
  logic         skid_clk;
  logic         head_clk;

  // ARRIVALS
  // A marker is inserted only in a cycle in which the port cannot transfer.
  assign in_ready = ready_q & core_reset_n;
  assign transfer = in_valid & in_ready;
  assign marker_taken = marker_request & ~ready_q & ~skid_valid & core_reset_n;
  assign arrive = transfer | marker_taken;
  assign header_taken = transfer;

  assign entry_marker = marker_taken;
  assign entry_meta = marker_taken ? {20'd0, marker_number} : {in_meta[63:48], in_meta[47:44], in_meta[7:0]};

  // READY
  assign skid_valid_next = advance ? 1'b0 : (skid_valid | arrive);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= enable & ~skid_valid_next & ~(marker_request & ~marker_taken);
    end
  end

  // SKID ENTRY
  assign skid_load = arrive & ~advance;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
    end
  end

  mgb_clock_gate u_skid_gate (
    .clk         (core_clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_marker <= entry_marker;
    skid_header <= in_header;
    skid_meta <= entry_meta;
  end

  // HEAD ENTRY
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      head_valid <= 1'b0;
    end else if (advance) begin
      head_valid <= skid_valid | arrive;
    end
  end

  mgb_clock_gate u_head_gate (
    .clk         (core_clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_marker <= skid_valid ? skid_marker : entry_marker;
    head_header <= skid_valid ? skid_header : in_header;
    head_meta <= skid_valid ? skid_meta : entry_meta;
  end

  // CHECKS ARMING
  // The checks start after three cycles of reset, since a random start state
  // breaks them before the first reset and the reset itself can start low.
  logic [1:0] reset_cycles = 2'd0;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n && reset_cycles != 2'd3) begin
      reset_cycles <= reset_cycles + 2'd1;
    end
  end

  // CHECKS
  skid_never_overrun: assert property (@(posedge core_clk) disable iff (core_reset_n !== 1'b1 || reset_cycles != 2'd3) !(arrive & skid_valid));

endmodule
