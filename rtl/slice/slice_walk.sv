// Chain walk: one node read per cycle, one copy per valid member.
module slice_walk
  import mgb_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,
  input  logic walk_enable,                     // the walk, template and rewrite stages advance
  input  logic buffer_empty,
  input  logic oldest_marker,
  input  logic [NODE_BITS-1:0] oldest_node,
  input  logic [HEADER_BITS-1:0] oldest_header,
  input  logic [HEADER_BITS-1:0] head_header,
  input  logic [BCAST_META_BITS-1:0] oldest_meta,
  input  logic head_forward,
  input  logic head_marker,
  input  logic [NODE_BITS-1:0] head_node,
  input  logic [BCAST_META_BITS-1:0] head_meta,
  output logic walk_load,
  output logic issue_valid,
  output logic [15:0] issue_lid,
  output logic [23:0] issue_qp,
  output logic [TEMPLATE_BITS-1:0] issue_template,
  output logic entry_load,                      // the walk takes entry_header
  output logic [HEADER_BITS-1:0] entry_header,
  output logic [BCAST_META_BITS-1:0] walk_meta,
  output logic drain_event,
  output logic [NODE_BITS-1:0] drain_number,
  input  logic cfg_access,
  input  logic cfg_write,
  input  logic [NODE_BITS-1:0] cfg_row,
  input  logic [127:0] cfg_row_data,
  output logic [127:0] node_row
);

  logic walk_valid;
  logic walk_marker;
  logic walk_second;                            // member 1 of a node with two members
  logic [NODE_BITS-1:0] walk_node;
  logic walking;
  logic first_valid;
  logic second_valid;
  logic both_valid;
  logic chain_end;
  logic step;
  logic stay;
  logic [NODE_BITS-1:0] next_node;
  logic [15:0] saved_lid;
  logic [23:0] saved_qp;
  logic [TEMPLATE_BITS-1:0] saved_template;
  logic [NODE_BITS-1:0] saved_next;
  logic saved_end;
  logic entry_valid;
  logic entry_marker;
  logic [NODE_BITS-1:0] entry_node;
  logic [BCAST_META_BITS-1:0] entry_meta;
  logic ram_ce;
  logic [NODE_BITS-1:0] ram_address;
  logic entry_clk;
  logic saved_clk;

  // NODE FIELDS
  assign walking = walk_valid && !walk_marker;
  assign first_valid = node_row[63];
  assign second_valid = node_row[127];
  assign both_valid = first_valid && second_valid;

  // COPY ISSUE
  assign issue_valid = walking && (walk_second || first_valid || second_valid);

  always_comb begin
    if (walk_second) begin
      issue_lid = saved_lid;
      issue_qp = saved_qp;
      issue_template = saved_template;
    end else if (first_valid) begin
      issue_lid = node_row[15:0];
      issue_qp = node_row[39:16];
      issue_template = node_row[45:40];
    end else begin
      issue_lid = node_row[79:64];
      issue_qp = node_row[103:80];
      issue_template = node_row[109:104];
    end
  end

  // CHAIN STEP
  assign chain_end = walk_second ? saved_end : (node_row[56] && !both_valid);
  assign walk_load = walk_enable && (!walking || chain_end);
  assign step = walking && !chain_end && (walk_second || !both_valid);
  assign stay = walking && !walk_second && both_valid;
  assign next_node = walk_second ? saved_next : node_row[55:48];

  // NEXT ENTRY
  assign entry_valid = !buffer_empty || head_forward;
  assign entry_marker = buffer_empty ? head_marker : oldest_marker;
  assign entry_node = buffer_empty ? head_node : oldest_node;
  assign entry_header = buffer_empty ? head_header : oldest_header;
  assign entry_meta = buffer_empty ? head_meta : oldest_meta;
  assign entry_load = walk_load && entry_valid;

  // NODE RAM
  // A held walk reads its own node again, since the RAM output is lost after a cycle without a read.
  always_comb begin
    if (cfg_access) begin
      ram_ce = 1'b1;
      ram_address = cfg_row;
    end else if (!walk_enable) begin
      ram_ce = walking;
      ram_address = walk_node;
    end else if (step) begin
      ram_ce = 1'b1;
      ram_address = next_node;
    end else begin
      ram_ce = walk_load && entry_valid && !entry_marker;
      ram_address = entry_node;
    end
  end

  mgb_sram_256x128 u_ram (
    .clk(core_clk),
    .ce(ram_ce),
    .we(cfg_access && cfg_write),
    .addr(ram_address),
    .wdata(cfg_row_data),
    .rdata(node_row)
  );

  // WALK STATE
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      walk_valid <= 1'b0;
      walk_second <= 1'b0;
    end else if (walk_enable) begin
      if (walk_load) begin
        walk_valid <= entry_valid;
        walk_second <= 1'b0;
      end else begin
        walk_second <= stay;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (walk_enable && (step || walk_load)) begin
      walk_node <= ram_address;
    end
  end

  // ENTRY DATA
  mgb_clock_gate u_entry_gate (
    .clk(core_clk),
    .enable(entry_load),
    .test_enable(scan_en),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    walk_marker <= entry_marker;
    walk_meta <= entry_meta;
  end

  // SECOND MEMBER
  mgb_clock_gate u_saved_gate (
    .clk(core_clk),
    .enable(walk_enable && stay),
    .test_enable(scan_en),
    .gated_clk(saved_clk)
  );

  always_ff @(posedge saved_clk) begin
    saved_lid <= node_row[79:64];
    saved_qp <= node_row[103:80];
    saved_template <= node_row[109:104];
    saved_next <= node_row[55:48];
    saved_end <= node_row[56];
  end

  // DRAIN
  assign drain_event = walk_enable && walk_valid && walk_marker;
  assign drain_number = walk_node;

endmodule
