// Multicast GID of each header by the IPoIB mapping, and its key table set.
module mgb_gid_map
  import mgb_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         scan_en,
  input  logic         advance,

  input  logic         head_valid,
  input  logic         head_marker,
  input  logic [511:0] head_header,
  input  logic [27:0]  head_meta,

  output logic         gid_valid,
  output logic         gid_marker,
  output logic [7:0]   gid_set,
  output logic [127:0] gid_mgid,
  output logic [511:0] gid_header,
  output logic [7:0]   gid_meta
);

  logic [1:0]   l2_kind;
  logic [1:0]   l3_kind;
  logic [3:0]   scope;
  logic [15:0]  partition_key;
  logic [27:0]  ipv4_group;
  logic [127:0] ipv6_group;
  logic [127:0] ipv4_mgid;
  logic [127:0] ipv6_mgid;
  logic [127:0] mgid;
  logic [7:0]   set_hash;
  logic         gid_clk;

  assign l2_kind = head_meta[1:0];
  assign l3_kind = head_meta[3:2];
  assign scope = head_meta[11:8];
  assign partition_key = head_meta[27:12];

  function automatic logic [7:0] fold(input logic [127:0] value);
    logic [7:0] result;
    result = 8'd0;
    for (int index = 0; index < 16; index++) begin
      result = result ^ value[8*index +: 8];
    end
    return result;
  endfunction

  // GROUP ADDRESS FIELDS
  // Byte i of the window sits at bits 511-8i down to 504-8i.
  // The IPv4 field is the low 28 bits of the group address, whose last byte is o+19.
  always_comb begin
    case (l2_kind)
      L2_IB: begin
        ipv4_group = head_header[504-8*27 +: 28];
        ipv6_group = head_header[511-8*32 -: 128];
      end
      L2_ETH: begin
        ipv4_group = head_header[504-8*33 +: 28];
        ipv6_group = head_header[511-8*38 -: 128];
      end
      L2_ETH_TAG: begin
        ipv4_group = head_header[504-8*37 +: 28];
        ipv6_group = head_header[511-8*42 -: 128];
      end
      default: begin
        ipv4_group = head_header[504-8*41 +: 28];
        ipv6_group = head_header[511-8*46 -: 128];
      end
    endcase
  end

  // IPOIB MAPPING AND SET HASH
  // Hash each candidate before the L3 select, so that the select does not head the XOR tree.
  assign ipv4_mgid = {8'hFF, 4'h1, scope, 16'h401B, partition_key, 48'h0, 4'h0, ipv4_group};
  assign ipv6_mgid = {8'hFF, 4'h1, scope, 16'h601B, partition_key, ipv6_group[79:0]};

  always_comb begin
    case (l3_kind)
      L3_IPV4: begin
        mgid = ipv4_mgid;
        set_hash = fold(ipv4_mgid);
      end
      L3_IPV6: begin
        mgid = ipv6_mgid;
        set_hash = fold(ipv6_mgid);
      end
      default: begin
        mgid = ipv6_group;
        set_hash = fold(ipv6_group);
      end
    endcase
  end

  // GID STAGE
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      gid_valid <= 1'b0;
    end else if (advance) begin
      gid_valid <= head_valid;
    end
  end

  mgb_clock_gate u_gid_gate (
    .clk         (core_clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (gid_clk)
  );

  // A marker carries its number in place of the set.
  always_ff @(posedge gid_clk) begin
    gid_marker <= head_marker;
    gid_set <= head_marker ? head_meta[7:0] : set_hash;
    gid_mgid <= mgid;
    gid_header <= head_header;
    gid_meta <= head_meta[7:0];
  end

endmodule
