// Egress slice of the bridge: chain walk and copy rewrite for one port.
module mgb_slice
  import mgb_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic bcast_valid,
  input  logic bcast_marker,
  input  logic [GROUP_BITS-1:0] bcast_group,
  input  logic [HEADER_BITS-1:0] bcast_header,
  input  logic [BCAST_META_BITS-1:0] bcast_meta,
  output logic slice_space,
  input  logic cfg_select,
  input  logic cfg_write,
  input  logic [CFG_ADDR_BITS-1:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_done,
  output logic [31:0] cfg_rdata,
  output logic copy_valid,
  input  logic copy_ready,
  output logic [HEADER_BITS-1:0] copy_header,
  output logic [COPY_META_BITS-1:0] copy_meta,
  input  logic scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,  // chains are stitched in the layout
  // verilator lint_on UNUSEDSIGNAL
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out
);

  // LANDING
  logic landing_valid;
  logic landing_marker;
  logic [GROUP_BITS-1:0] landing_group;
  logic landing_load;
  logic [BCAST_META_BITS-1:0] landing_meta;
  logic landing_advance;

  // HEAD
  logic head_valid;
  logic head_forward;
  logic head_drop;
  logic head_marker;
  logic [NODE_BITS-1:0] head_node;
  logic [HEADER_BITS-1:0] head_header;
  logic [BCAST_META_BITS-1:0] head_meta;
  logic head_taken;
  logic head_load;
  logic head_access_allowed;
  logic [63:0] head_row;

  // BUFFER
  logic buffer_empty;
  logic buffer_full;
  logic oldest_marker;
  logic [NODE_BITS-1:0] oldest_node;
  logic [HEADER_BITS-1:0] oldest_header;
  logic [BCAST_META_BITS-1:0] oldest_meta;

  // WALK
  logic walk_enable;
  logic walk_load;
  logic issue_valid;
  logic [15:0] issue_lid;
  logic [23:0] issue_qp;
  logic [TEMPLATE_BITS-1:0] issue_template;
  logic entry_load;
  logic [HEADER_BITS-1:0] entry_header;
  logic [HEADER_BITS-1:0] walk_header;
  logic [BCAST_META_BITS-1:0] walk_meta;
  logic drain_event;
  logic [NODE_BITS-1:0] drain_number;
  logic [127:0] node_row;

  // TEMPLATE
  logic template_valid;
  logic template_load;
  logic [HEADER_BITS-1:0] template_header;
  logic [BCAST_META_BITS-1:0] template_meta;
  logic [15:0] template_lid;
  logic [23:0] template_qp;
  logic [15:0] template_base_sum;
  logic [15:0] template_base_carry;
  logic [255:0] template_row;

  // REWRITE AND OUTPUT
  logic rewrite_valid;
  logic [3:0] rewrite_layout;
  logic [8*REWRITE_L2_BYTES-1:0] rewrite_l2;
  logic [8*REWRITE_WINDOW_BYTES-1:0] rewrite_window;
  logic [15:0] rewrite_checksum_sum;
  logic [15:0] rewrite_checksum_carry;
  logic [COPY_META_BITS-1:0] rewrite_meta;
  logic out_ready;

  // CONFIGURATION AND COUNTS
  logic count_copies;
  logic [1:0] count_discards;
  logic discard;
  logic count_headers;
  logic count_empty;
  logic head_access;
  logic node_access;
  logic template_access;
  logic walk_hold;
  logic access_write;
  logic [SET_BITS-1:0] head_address;
  logic [NODE_BITS-1:0] node_address;
  logic [TEMPLATE_BITS-1:0] template_address;
  logic [31:0] access_wdata;
  logic [223:0] staging;

  assign scan_out = '0;
  assign walk_enable = out_ready && !walk_hold;

  slice_landing u_landing (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .bcast_valid(bcast_valid),
    .bcast_marker(bcast_marker),
    .bcast_group(bcast_group),
    .bcast_meta(bcast_meta),
    .advance(landing_advance),
    .load(landing_load),
    .landing_valid(landing_valid),
    .landing_marker(landing_marker),
    .landing_group(landing_group),
    .landing_meta(landing_meta)
  );

  slice_head u_head (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .landing_valid(landing_valid),
    .landing_marker(landing_marker),
    .landing_group(landing_group),
    .landing_meta(landing_meta),
    .landing_advance(landing_advance),
    .head_load(head_load),
    .head_taken(head_taken),
    .buffer_full(buffer_full),
    .head_valid(head_valid),
    .head_forward(head_forward),
    .head_drop(head_drop),
    .head_marker(head_marker),
    .head_node(head_node),
    .head_meta(head_meta),
    .count_headers(count_headers),
    .count_empty(count_empty),
    .head_access_allowed(head_access_allowed),
    .cfg_access(head_access),
    .cfg_write(access_write),
    .cfg_row(head_address),
    .cfg_row_data({access_wdata, staging[31:0]}),
    .head_row(head_row)
  );

  // LANDING AND HEAD HEADERS
  slice_header_pair u_head_headers (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .first_load(landing_load),
    .first_data(bcast_header),
    .second_load(head_load),
    .first_header(),
    .second_header(head_header)
  );

  slice_buffer u_buffer (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .landing_valid(landing_valid),
    .head_valid(head_valid),
    .head_forward(head_forward),
    .head_drop(head_drop),
    .head_marker(head_marker),
    .head_node(head_node),
    .head_header(head_header),
    .head_meta(head_meta),
    .head_taken(head_taken),
    .walk_load(walk_load),
    .buffer_empty(buffer_empty),
    .buffer_full(buffer_full),
    .oldest_marker(oldest_marker),
    .oldest_node(oldest_node),
    .oldest_header(oldest_header),
    .oldest_meta(oldest_meta),
    .slice_space(slice_space)
  );

  slice_walk u_walk (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .walk_enable(walk_enable),
    .buffer_empty(buffer_empty),
    .oldest_marker(oldest_marker),
    .oldest_node(oldest_node),
    .oldest_header(oldest_header),
    .oldest_meta(oldest_meta),
    .head_forward(head_forward),
    .head_marker(head_marker),
    .head_node(head_node),
    .head_header(head_header),
    .head_meta(head_meta),
    .walk_load(walk_load),
    .issue_valid(issue_valid),
    .issue_lid(issue_lid),
    .issue_qp(issue_qp),
    .issue_template(issue_template),
    .entry_load(entry_load),
    .entry_header(entry_header),
    .walk_meta(walk_meta),
    .drain_event(drain_event),
    .drain_number(drain_number),
    .cfg_access(node_access),
    .cfg_write(access_write),
    .cfg_row(node_address),
    .cfg_row_data({access_wdata, staging[95:0]}),
    .node_row(node_row)
  );

  slice_template u_template (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .walk_enable(walk_enable),
    .issue_valid(issue_valid),
    .issue_lid(issue_lid),
    .issue_qp(issue_qp),
    .issue_template(issue_template),
    .walk_header(walk_header),
    .walk_meta(walk_meta),
    .template_valid(template_valid),
    .load(template_load),
    .template_meta(template_meta),
    .template_lid(template_lid),
    .template_qp(template_qp),
    .template_base_sum(template_base_sum),
    .template_base_carry(template_base_carry),
    .cfg_access(template_access),
    .cfg_write(access_write),
    .cfg_row(template_address),
    .cfg_row_data({access_wdata, staging}),
    .template_row(template_row)
  );

  // WALK AND TEMPLATE HEADERS
  slice_header_pair u_walk_headers (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .first_load(entry_load),
    .first_data(entry_header),
    .second_load(template_load),
    .first_header(walk_header),
    .second_header(template_header)
  );

  slice_rewrite u_rewrite (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .walk_enable(walk_enable),
    .template_valid(template_valid),
    .template_header(template_header),
    .template_meta(template_meta),
    .template_lid(template_lid),
    .template_qp(template_qp),
    .template_base_sum(template_base_sum),
    .template_base_carry(template_base_carry),
    .template_fields(template_row[255:8]),
    .rewrite_valid(rewrite_valid),
    .rewrite_layout(rewrite_layout),
    .rewrite_l2(rewrite_l2),
    .rewrite_window(rewrite_window),
    .rewrite_checksum_sum(rewrite_checksum_sum),
    .rewrite_checksum_carry(rewrite_checksum_carry),
    .rewrite_meta(rewrite_meta)
  );

  slice_out u_out (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .walk_enable(walk_enable),
    .rewrite_valid(rewrite_valid),
    .rewrite_layout(rewrite_layout),
    .rewrite_l2(rewrite_l2),
    .rewrite_window(rewrite_window),
    .rewrite_checksum_sum(rewrite_checksum_sum),
    .rewrite_checksum_carry(rewrite_checksum_carry),
    .rewrite_meta(rewrite_meta),
    .out_ready(out_ready),
    .copy_valid(copy_valid),
    .copy_ready(copy_ready),
    .copy_header(copy_header),
    .copy_meta(copy_meta),
    .discard(discard),
    .count_copies(count_copies),
    .count_discards(count_discards)
  );

  slice_config u_config (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .cfg_select(cfg_select),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_done(cfg_done),
    .cfg_rdata(cfg_rdata),
    .count_copies(count_copies),
    .count_discards(count_discards),
    .count_headers(count_headers),
    .count_empty(count_empty),
    .drain_event(drain_event),
    .drain_number(drain_number),
    .discard(discard),
    .head_access_allowed(head_access_allowed),
    .head_access(head_access),
    .node_access(node_access),
    .template_access(template_access),
    .walk_hold(walk_hold),
    .access_write(access_write),
    .head_address(head_address),
    .node_address(node_address),
    .template_address(template_address),
    .access_wdata(access_wdata),
    .staging(staging),
    .head_row(head_row),
    .node_row(node_row),
    .template_row(template_row)
  );

endmodule
