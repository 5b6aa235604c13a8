// First rewrite stage: aligns the L3 header to byte 0 and writes the member and template fields.
module slice_rewrite
  import mgb_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,
  input  logic walk_enable,
  input  logic template_valid,
  input  logic [HEADER_BITS-1:0] template_header,
  input  logic [BCAST_META_BITS-1:0] template_meta,
  input  logic [15:0] template_lid,
  input  logic [23:0] template_qp,
  input  logic [15:0] template_base_sum,
  input  logic [15:0] template_base_carry,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [255:8] template_fields,         // VLAN bits 11:0 come from the member instead
  // verilator lint_on UNUSEDSIGNAL
  output logic rewrite_valid,
  output logic [3:0] rewrite_layout,            // L3 kind and L2 kind
  output logic [8*REWRITE_L2_BYTES-1:0] rewrite_l2,
  output logic [8*REWRITE_WINDOW_BYTES-1:0] rewrite_window,
  output logic [15:0] rewrite_checksum_sum,     // checksum terms in carry-save form
  output logic [15:0] rewrite_checksum_carry,
  output logic [COPY_META_BITS-1:0] rewrite_meta
);

  localparam int L2_TOP = 8 * REWRITE_L2_BYTES - 1;
  localparam int WINDOW_TOP = 8 * REWRITE_WINDOW_BYTES - 1;

  logic [1:0] l2_kind;
  logic [1:0] l3_kind;
  logic [47:0] source_mac;
  logic [3:0] vlan_high;
  logic [127:0] gid;
  logic [15:0] pkey;
  logic [31:0] qkey;
  logic [7:0] traffic_class;
  logic [L2_TOP:0] l2;
  logic [HEADER_BITS-8*L3_OFFSET_IB-1:0] beyond_ib;
  logic [WINDOW_TOP:0] aligned;
  logic [WINDOW_TOP:0] window;
  logic [15:0] template_term;
  logic [15:0] first_sum;
  logic [15:0] first_carry;
  logic [15:0] second_sum;
  logic [15:0] second_carry;
  logic [15:0] checksum_sum;
  logic [15:0] checksum_carry;
  logic load;
  logic gated_clk;

  assign l2_kind = template_meta[1:0];
  assign l3_kind = template_meta[3:2];

  // TEMPLATE FIELDS
  assign source_mac = template_fields[255:208];
  assign vlan_high = template_fields[207:204];
  assign gid = template_fields[191:64];
  assign pkey = template_fields[63:48];
  assign qkey = template_fields[47:16];
  assign traffic_class = template_fields[15:8];

  // L2 FIELDS
  always_comb begin
    l2 = template_header[HEADER_BITS-1 -: 8*REWRITE_L2_BYTES];
    if (l2_kind == L2_IB) begin
      l2[L2_TOP - 8*2 -: 16] = template_lid;
    end else begin
      l2[L2_TOP - 8*6 -: 48] = source_mac;
    end
    if (l2_kind == L2_ETH_TAG || l2_kind == L2_ETH_TAG2) begin
      l2[L2_TOP - 8*14 -: 16] = {vlan_high, template_lid[11:0]};
    end
  end

  // L3 ALIGNMENT
  // The L3 header never starts before the smallest offset, so the shift works on the bytes from there on.
  assign beyond_ib = template_header[HEADER_BITS-8*L3_OFFSET_IB-1:0];

  always_comb begin
    case (l2_kind)
      L2_IB: aligned = beyond_ib;
      L2_ETH: aligned = beyond_ib << (8 * (L3_OFFSET_ETH - L3_OFFSET_IB));
      L2_ETH_TAG: aligned = beyond_ib << (8 * (L3_OFFSET_ETH_TAG - L3_OFFSET_IB));
      default: aligned = beyond_ib << (8 * (L3_OFFSET_ETH_TAG2 - L3_OFFSET_IB));
    endcase
  end

  // L3, BTH AND DETH FIELDS
  // Bytes past the end of the ingress window are written here too, and the second stage drops them.
  always_comb begin
    window = aligned;
    case (l3_kind)
      L3_IPV4: begin
        window[WINDOW_TOP - 8*1 -: 8] = traffic_class;
        window[WINDOW_TOP - 8*12 -: 32] = gid[31:0];
      end
      L3_IPV6: begin
        window[WINDOW_TOP - 4 -: 4] = traffic_class[7:4];
        window[WINDOW_TOP - 8*1 -: 4] = traffic_class[3:0];
        window[WINDOW_TOP - 8*8 -: 128] = gid;
      end
      L3_GRH: begin
        window[WINDOW_TOP - 4 -: 4] = traffic_class[7:4];
        window[WINDOW_TOP - 8*1 -: 4] = traffic_class[3:0];
        window[WINDOW_TOP - 8*8 -: 128] = gid;
        window[WINDOW_TOP - 8*42 -: 16] = pkey;
        window[WINDOW_TOP - 8*45 -: 24] = template_qp;
        window[WINDOW_TOP - 8*52 -: 32] = qkey;
      end
      default: begin
      end
    endcase
  end

  // IPV4 CHECKSUM TERMS
  // The template words come late from the RAM, so they meet the old terms only in the last two adder levels.
  assign template_term = {8'h00, traffic_class};

  slice_carry_save u_template_terms (
    .a(template_term),
    .b(gid[31:16]),
    .c(gid[15:0]),
    .sum(first_sum),
    .carry(first_carry)
  );

  slice_carry_save u_base_sum (
    .a(template_base_sum),
    .b(template_base_carry),
    .c(first_sum),
    .sum(second_sum),
    .carry(second_carry)
  );

  slice_carry_save u_base_carry (
    .a(second_sum),
    .b(second_carry),
    .c(first_carry),
    .sum(checksum_sum),
    .carry(checksum_carry)
  );

  // STAGE REGISTER
  assign load = walk_enable && template_valid;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rewrite_valid <= 1'b0;
    end else if (walk_enable) begin
      rewrite_valid <= template_valid;
    end
  end

  mgb_clock_gate u_gate (
    .clk(core_clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    rewrite_layout <= template_meta[3:0];
    rewrite_l2 <= l2;
    rewrite_window <= window;
    rewrite_checksum_sum <= checksum_sum;
    rewrite_checksum_carry <= checksum_carry;
    rewrite_meta <= {template_lid, template_qp, template_meta};
  end

endmodule
