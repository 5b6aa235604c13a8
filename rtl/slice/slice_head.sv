// Head stage: reads the chain head of the group and drops groups with no member here.
module slice_head
  import mgb_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,
  input  logic landing_valid,
  input  logic landing_marker,
  input  logic [GROUP_BITS-1:0] landing_group,
  input  logic [BCAST_META_BITS-1:0] landing_meta,
  output logic landing_advance,
  output logic head_load,
  input  logic head_taken,                      // the buffer or the walk takes the entry
  input  logic buffer_full,
  output logic head_valid,
  output logic head_forward,
  output logic head_drop,
  output logic head_marker,
  output logic [NODE_BITS-1:0] head_node,       // first node, or the marker number
  output logic [BCAST_META_BITS-1:0] head_meta,
  output logic count_headers,
  output logic count_empty,
  output logic head_access_allowed,
  input  logic cfg_access,
  input  logic cfg_write,
  input  logic [SET_BITS-1:0] cfg_row,
  input  logic [63:0] cfg_row_data,
  output logic [63:0] head_row
);

  logic head_first;
  logic [NODE_BITS-1:0] head_group;            // way, and the number of a marker
  logic head_ready;
  logic gated_clk;
  logic ram_read;
  logic ram_ce;
  logic ram_we;
  logic [SET_BITS-1:0] ram_address;
  logic row_valid;
  logic [NODE_BITS-1:0] row_node;
  logic saved_valid;
  logic [NODE_BITS-1:0] saved_node;
  logic chain_valid;
  logic [NODE_BITS-1:0] chain_node;
  logic landing_blocked;

  // HEAD RAM
  // Every edge at which the landing register holds a header reads its set, so the row is ready whenever it moves on.
  assign ram_read = landing_valid && !landing_marker;
  assign ram_ce = ram_read || cfg_access;
  assign ram_we = cfg_access && cfg_write;
  assign ram_address = cfg_access ? cfg_row : landing_group[GROUP_BITS-1:2];

  mgb_sram_256x64 u_ram (
    .clk(core_clk),
    .ce(ram_ce),
    .we(ram_we),
    .addr(ram_address),
    .wdata(cfg_row_data),
    .rdata(head_row)
  );

  // Register access waits for an edge without a head read, or for one at which every place is full.
  // No header can then arrive for two edges, so the landing register holds for the access edge.
  assign head_access_allowed = !ram_read || (head_valid && buffer_full);
  assign landing_blocked = cfg_access && ram_read;

  // STAGE CONTROL
  assign head_ready = !head_valid || head_drop || head_taken;
  assign landing_advance = head_ready && !landing_blocked;
  assign head_load = landing_valid && landing_advance;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      head_valid <= 1'b0;
      head_first <= 1'b0;
    end else begin
      head_first <= head_load;
      if (head_ready) begin
        head_valid <= head_load;
      end
    end
  end

  // STAGE DATA
  mgb_clock_gate u_gate (
    .clk(core_clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    head_marker <= landing_marker;
    head_group <= landing_group[NODE_BITS-1:0];
    head_meta <= landing_meta;
  end

  // CHAIN HEAD
  // The RAM output is good only in the first cycle, so the head is kept for a stage that holds.
  assign row_valid = head_row[16*head_group[1:0] + 15];
  assign row_node = head_row[16*head_group[1:0] +: NODE_BITS];
  assign chain_valid = head_first ? row_valid : saved_valid;
  assign chain_node = head_first ? row_node : saved_node;

  always_ff @(posedge core_clk) begin
    if (head_first) begin
      saved_valid <= row_valid;
      saved_node <= row_node;
    end
  end

  assign head_forward = head_valid && (head_marker || chain_valid);
  assign head_drop = head_valid && !head_marker && !chain_valid;
  assign head_node = head_marker ? head_group : chain_node;

  // COUNTS
  assign count_headers = head_first && !head_marker && chain_valid;
  assign count_empty = head_first && head_drop;

endmodule
