// Four-way key table: key and MLID RAM read and the key compare.
module mgb_key_table
  import mgb_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         scan_en,
  input  logic         advance,

  input  logic         gid_valid,
  input  logic         gid_marker,
  input  logic [7:0]   gid_set,
  input  logic [127:0] gid_mgid,
  input  logic [511:0] gid_header,
  input  logic [7:0]   gid_meta,

  input  logic         table_access,       // register access takes the RAMs at this edge
  input  logic [2:0]   table_write,        // key A, key B, MLID
  input  logic [7:0]   table_row,
  input  logic [255:0] table_wdata,
  input  logic [1:0]   table_read_select,  // 0 key A, 1 key B, 2 MLID
  input  logic [2:0]   table_word,
  output logic [31:0]  table_rdata,

  output logic         look_launch,        // hit or marker
  output logic         look_marker,
  output logic         look_miss,
  output logic [9:0]   look_group,
  output logic [63:0]  look_mlids,         // the four MLIDs of the set
  output logic [511:0] look_header,
  output logic [7:0]   look_meta
);

  logic         key_valid;
  logic         key_marker;
  logic [7:0]   key_set;
  logic [127:0] key_mgid;
  logic [511:0] key_header;
  logic [7:0]   key_meta;
  logic         key_clk;
  logic         look_clk;

  logic         ram_enable;
  logic [7:0]   ram_address;
  logic [255:0] key_a_row;
  logic [255:0] key_b_row;
  logic [63:0]  mlid_row;

  logic [127:0] way_key [4];
  logic [3:0]   way_hit;
  logic         lookup_valid;
  logic         hit;
  logic [1:0]   way;

  // RAM PORTS
  // Keep ce high with the held set while the stages hold. The macros drive X with ce low,
  // and the key stage must see its own row when the hold ends.
  assign ram_enable = table_access | gid_valid | key_valid;
  assign ram_address = advance ? gid_set : (table_access ? table_row : key_set);

  mgb_sram_256x256 u_key_a (
    .clk   (core_clk),
    .ce    (ram_enable),
    .we    (table_write[0]),
    .addr  (ram_address),
    .wdata (table_wdata),
    .rdata (key_a_row)
  );

  mgb_sram_256x256 u_key_b (
    .clk   (core_clk),
    .ce    (ram_enable),
    .we    (table_write[1]),
    .addr  (ram_address),
    .wdata (table_wdata),
    .rdata (key_b_row)
  );

  mgb_sram_256x64 u_mlid (
    .clk   (core_clk),
    .ce    (ram_enable),
    .we    (table_write[2]),
    .addr  (ram_address),
    .wdata ({table_wdata[255:224], table_wdata[31:0]}),  // new word 1, staged word 0
    .rdata (mlid_row)
  );

  // KEY READ STAGE
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      key_valid <= 1'b0;
    end else if (advance) begin
      key_valid <= gid_valid;
    end
  end

  mgb_clock_gate u_key_gate (
    .clk         (core_clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge key_clk) begin
    key_marker <= gid_marker;
    key_set <= gid_set;
    key_mgid <= gid_mgid;
    key_header <= gid_header;
    key_meta <= gid_meta;
  end

  // KEY COMPARE
  assign way_key[0] = key_a_row[127:0];
  assign way_key[1] = key_a_row[255:128];
  assign way_key[2] = key_b_row[127:0];
  assign way_key[3] = key_b_row[255:128];

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      way_hit[index] = way_key[index] == key_mgid;
    end
  end

  // A way hits only with the multicast prefix, which equal keys share with the MGID.
  assign lookup_valid = (key_mgid[127:120] == 8'hFF) & (key_meta[3:2] != L3_NONE);
  assign hit = (|way_hit) & lookup_valid;

  always_comb begin
    if (way_hit[0]) begin
      way = 2'd0;
    end else if (way_hit[1]) begin
      way = 2'd1;
    end else if (way_hit[2]) begin
      way = 2'd2;
    end else begin
      way = 2'd3;
    end
  end

  // COMPARE STAGE
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      look_launch <= 1'b0;
      look_marker <= 1'b0;
      look_miss <= 1'b0;
    end else if (advance) begin
      look_launch <= key_valid & (key_marker | hit);
      look_marker <= key_valid & key_marker;
      look_miss <= key_valid & ~key_marker & ~hit;
    end
  end

  mgb_clock_gate u_look_gate (
    .clk         (core_clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (look_clk)
  );

  // A marker puts its number on the low group bits.
  always_ff @(posedge look_clk) begin
    look_group <= key_marker ? {2'b00, key_set} : {key_set, way};
    look_mlids <= mlid_row;
    look_header <= key_header;
    look_meta <= key_meta;
  end

  // REGISTER READ WORD
  always_comb begin
    case (table_read_select)
      2'd0: table_rdata = key_a_row[32*table_word +: 32];
      2'd1: table_rdata = key_b_row[32*table_word +: 32];
      default: table_rdata = mlid_row[32*table_word[0] +: 32];
    endcase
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
  access_during_hold: assert property (@(posedge core_clk) disable iff (core_reset_n !== 1'b1 || reset_cycles != 2'd3) !(table_access & advance));

endmodule
