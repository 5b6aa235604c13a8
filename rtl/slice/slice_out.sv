// Second rewrite stage, output register and skid entry of the copy port.
module slice_out
  import mgb_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,
  input  logic walk_enable,
  input  logic rewrite_valid,
  input  logic [3:0] rewrite_layout,
  input  logic [8*REWRITE_L2_BYTES-1:0] rewrite_l2,
  input  logic [8*REWRITE_WINDOW_BYTES-1:0] rewrite_window,
  input  logic [15:0] rewrite_checksum_sum,
  input  logic [15:0] rewrite_checksum_carry,
  input  logic [COPY_META_BITS-1:0] rewrite_meta,
  output logic out_ready,                       // registered: the skid entry is free
  output logic copy_valid,
  input  logic copy_ready,
  output logic [HEADER_BITS-1:0] copy_header,
  output logic [COPY_META_BITS-1:0] copy_meta,
  input  logic discard,                         // PORT.DISCARD
  output logic count_copies,
  output logic [1:0] count_discards
);

  localparam int L2_TOP = 8 * REWRITE_L2_BYTES - 1;
  localparam int WINDOW_TOP = 8 * REWRITE_WINDOW_BYTES - 1;

  logic [16:0] sum_plain;
  logic [15:0] sum_plus_one;
  logic [15:0] checksum;
  logic [WINDOW_TOP:0] window;
  logic [HEADER_BITS-1:0] restored;
  logic incoming;
  logic out_take;
  logic out_free;
  logic out_load;
  logic skid_load;
  logic skid_valid;
  logic [HEADER_BITS-1:0] skid_header;
  logic [COPY_META_BITS-1:0] skid_meta;
  logic out_clk;
  logic skid_clk;
  logic discard_output;
  logic discard_skid;
  logic discard_incoming;

  // IPV4 CHECKSUM
  // The end-around carry is taken by forming both sums and letting the carry out pick one.
  assign sum_plain = 17'(rewrite_checksum_sum) + 17'(rewrite_checksum_carry);
  assign sum_plus_one = rewrite_checksum_sum + rewrite_checksum_carry + 16'd1;
  assign checksum = sum_plain[16] ? ~sum_plus_one : ~sum_plain[15:0];

  always_comb begin
    window = rewrite_window;
    if (rewrite_layout[3:2] == L3_IPV4) begin
      window[WINDOW_TOP - 8*10 -: 16] = checksum;
    end
  end

  // L3 PLACEMENT
  always_comb begin
    case (rewrite_layout[1:0])
      L2_IB: restored = {rewrite_l2[L2_TOP -: 8*L3_OFFSET_IB], window[WINDOW_TOP -: HEADER_BITS - 8*L3_OFFSET_IB]};
      L2_ETH: restored = {rewrite_l2[L2_TOP -: 8*L3_OFFSET_ETH], window[WINDOW_TOP -: HEADER_BITS - 8*L3_OFFSET_ETH]};
      L2_ETH_TAG: restored = {rewrite_l2[L2_TOP -: 8*L3_OFFSET_ETH_TAG], window[WINDOW_TOP -: HEADER_BITS - 8*L3_OFFSET_ETH_TAG]};
      default: restored = {rewrite_l2[L2_TOP -: 8*L3_OFFSET_ETH_TAG2], window[WINDOW_TOP -: HEADER_BITS - 8*L3_OFFSET_ETH_TAG2]};
    endcase
  end

  // HANDSHAKE
  // Only the output register and the skid valid see copy_ready, and the stages behind see the registered out_ready.
  // DISCARD frees the output stage through the valid flops alone. The data registers keep their
  // gates, since their contents do not matter once both valids are low.
  assign incoming = walk_enable && rewrite_valid;
  assign out_take = !copy_valid || copy_ready;
  assign out_free = out_take || discard;
  assign out_load = out_take && (skid_valid || incoming);
  assign skid_load = !out_take && incoming;
  assign out_ready = !skid_valid;
  assign count_copies = copy_valid && copy_ready;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      copy_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_free) begin
        copy_valid <= (skid_valid || incoming) && !discard;
      end
      if (out_free) begin
        skid_valid <= 1'b0;
      end else if (incoming) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // DISCARDS
  // At the first edge with DISCARD set, the held copy can be dropped together with the skid copy
  // or the incoming one, so up to two are counted at one edge.
  assign discard_output = discard && copy_valid && !copy_ready;
  assign discard_skid = discard && skid_valid;
  assign discard_incoming = discard && incoming;
  assign count_discards = 2'(discard_output) + 2'(discard_skid) + 2'(discard_incoming);

  // OUTPUT REGISTER
  mgb_clock_gate u_out_gate (
    .clk(core_clk),
    .enable(out_load),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    copy_header <= skid_valid ? skid_header : restored;
    copy_meta <= skid_valid ? skid_meta : rewrite_meta;
  end

  // SKID ENTRY
  mgb_clock_gate u_skid_gate (
    .clk(core_clk),
    .enable(skid_load),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_header <= restored;
    skid_meta <= rewrite_meta;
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
      skid_overflow: assert (!(incoming && skid_valid));
      discard_limit: assert (!(discard_output && discard_skid && discard_incoming));
    end
  end

endmodule
