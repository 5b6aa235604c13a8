// Shared sizes, field positions and register addresses of the bridge.
package mgb_pkg;

  // SIZES
  localparam int HEADER_BITS = 512;
  localparam int IN_META_BITS = 64;
  localparam int BCAST_META_BITS = 24;          // MLID and the window layout code
  localparam int COPY_META_BITS = 64;
  localparam int GROUP_BITS = 10;               // {set, way}
  localparam int SET_BITS = 8;
  localparam int NODE_BITS = 8;
  localparam int TEMPLATE_BITS = 6;
  localparam int SLICES = 8;
  localparam int HDR_BUF_DEPTH = 3;             // header buffer entries per slice, 2 to 3

  // SCAN
  localparam int SLICE_SCAN_CHAINS = 24;
  localparam int TOP_SCAN_CHAINS = 18;          // chain 0 is the reg_clk chain
  localparam int ALL_SCAN_CHAINS = SLICES * SLICE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // CONFIGURATION BUS
  localparam int CFG_ADDR_BITS = 12;

  // WINDOW LAYOUT CODES (in_meta[3:0])
  localparam logic [1:0] L2_IB = 2'd0;          // LRH, L3 at byte 8
  localparam logic [1:0] L2_ETH = 2'd1;         // L3 at byte 14
  localparam logic [1:0] L2_ETH_TAG = 2'd2;     // L3 at byte 18
  localparam logic [1:0] L2_ETH_TAG2 = 2'd3;    // L3 at byte 22
  localparam logic [1:0] L3_IPV4 = 2'd0;
  localparam logic [1:0] L3_IPV6 = 2'd1;
  localparam logic [1:0] L3_GRH = 2'd2;
  localparam logic [1:0] L3_NONE = 2'd3;

  // L3 OFFSETS (bytes, by L2 kind)
  localparam int L3_OFFSET_IB = 8;
  localparam int L3_OFFSET_ETH = 14;
  localparam int L3_OFFSET_ETH_TAG = 18;
  localparam int L3_OFFSET_ETH_TAG2 = 22;

  // REWRITE STAGES
  localparam int REWRITE_L2_BYTES = 22;         // bytes below the largest L3 offset
  localparam int REWRITE_WINDOW_BYTES = 56;     // bytes from the L3 header on, at the smallest offset

  // TOP REGISTERS (word addresses)
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CTRL = 16'h0001;
  localparam logic [15:0] REG_DRAIN = 16'h0002;
  localparam logic [15:0] REG_HEADERS = 16'h0008;
  localparam logic [15:0] REG_HITS = 16'h0009;
  localparam logic [15:0] REG_MISSES = 16'h000A;
  localparam logic [15:0] KEY_A_BASE = 16'h1000;
  localparam logic [15:0] KEY_B_BASE = 16'h1800;
  localparam logic [15:0] MLID_BASE = 16'h2000;
  localparam logic [15:0] SLICE_BASE = 16'h8000;
  localparam logic [31:0] ID_VALUE = 32'h4D47_4201;

  // SLICE REGISTERS (12-bit local word addresses)
  localparam logic [11:0] SLICE_HEAD_BASE = 12'h000;
  localparam logic [11:0] SLICE_NODE_BASE = 12'h400;
  localparam logic [11:0] SLICE_TEMPLATE_BASE = 12'h800;
  localparam logic [11:0] SLICE_COPIES = 12'hC00;
  localparam logic [11:0] SLICE_HEADERS = 12'hC01;
  localparam logic [11:0] SLICE_EMPTY = 12'hC02;
  localparam logic [11:0] SLICE_DRAIN = 12'hC03;

endpackage
