// Multicast group bridge: lookup pipeline, register port and eight egress slices.
module hollow_mgb (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [511:0] in_header,
  input  logic [63:0]  in_meta,

  output logic         copy0_valid,
  output logic         copy1_valid,
  output logic         copy2_valid,
  output logic         copy3_valid,
  output logic         copy4_valid,
  output logic         copy5_valid,
  output logic         copy6_valid,
  output logic         copy7_valid,
  input  logic         copy0_ready,
  input  logic         copy1_ready,
  input  logic         copy2_ready,
  input  logic         copy3_ready,
  input  logic         copy4_ready,
  input  logic         copy5_ready,
  input  logic         copy6_ready,
  input  logic         copy7_ready,
  output logic [511:0] copy0_header,
  output logic [511:0] copy1_header,
  output logic [511:0] copy2_header,
  output logic [511:0] copy3_header,
  output logic [511:0] copy4_header,
  output logic [511:0] copy5_header,
  output logic [511:0] copy6_header,
  output logic [511:0] copy7_header,
  output logic [63:0]  copy0_meta,
  output logic [63:0]  copy1_meta,
  output logic [63:0]  copy2_meta,
  output logic [63:0]  copy3_meta,
  output logic [63:0]  copy4_meta,
  output logic [63:0]  copy5_meta,
  output logic [63:0]  copy6_meta,
  output logic [63:0]  copy7_meta,

  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic [209:0] scan_in,
  output logic [209:0] scan_out
);

  logic         core_reset_n;
  logic         engine_reset_n;
  logic [7:0]   slice_reset_n;
  logic         reg_reset_n;

  logic         advance;
  logic         lookup_hold;
  logic [7:0]   slice_space;

  logic         ctrl_enable;
  logic         marker_request;
  logic [7:0]   marker_number;
  logic         marker_taken;
  logic         header_taken;
  logic         hit_counted;
  logic         miss_counted;

  logic         head_valid;
  logic         head_marker;
  logic [511:0] head_header;
  logic [27:0]  head_meta;

  logic         gid_valid;
  logic         gid_marker;
  logic [7:0]   gid_set;
  logic [127:0] gid_mgid;
  logic [511:0] gid_header;
  logic [7:0]   gid_meta;

  logic         table_access;
  logic [2:0]   table_write;
  logic [7:0]   table_row;
  logic [255:0] table_wdata;
  logic [1:0]   table_read_select;
  logic [2:0]   table_word;
  logic [31:0]  table_rdata;

  logic         look_launch;
  logic         look_marker;
  logic         look_miss;
  logic [9:0]   look_group;
  logic [63:0]  look_mlids;
  logic [511:0] look_header;
  logic [7:0]   look_meta;

  logic         bcast_valid;
  logic         bcast_marker;
  logic [9:0]   bcast_group;
  logic [511:0] bcast_header;
  logic [23:0]  bcast_meta;

  logic [7:0]   cfg_select;
  logic         cfg_write;
  logic [11:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [7:0]   cfg_done;
  logic [255:0] cfg_rdata;

  logic         request;
  logic         request_write;
  logic [15:0]  request_addr;
  logic [31:0]  request_wdata;
  logic         done;
  logic [31:0]  done_rdata;

  logic [7:0]   copy_valid;

  // RESETS
  mgb_reset u_reset (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .core_reset_n   (core_reset_n),
    .engine_reset_n (engine_reset_n),
    .slice_reset_n  (slice_reset_n),
    .reg_reset_n    (reg_reset_n)
  );

  // LOOKUP STALL
  // Keep this gate the only logic on the space flags. They come from flops across the die,
  // and a register here would break their count.
  assign advance = (&slice_space) & ~lookup_hold;

  // LOOKUP PIPELINE
  mgb_ingress u_ingress (
    .core_clk       (core_clk),
    .core_reset_n   (core_reset_n),
    .scan_en        (scan_en),
    .advance        (advance),
    .enable         (ctrl_enable),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_header      (in_header),
    .in_meta        (in_meta),
    .marker_request (marker_request),
    .marker_number  (marker_number),
    .marker_taken   (marker_taken),
    .header_taken   (header_taken),
    .head_valid     (head_valid),
    .head_marker    (head_marker),
    .head_header    (head_header),
    .head_meta      (head_meta)
  );

  mgb_gid_map u_gid_map (
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .scan_en      (scan_en),
    .advance      (advance),
    .head_valid   (head_valid),
    .head_marker  (head_marker),
    .head_header  (head_header),
    .head_meta    (head_meta),
    .gid_valid    (gid_valid),
    .gid_marker   (gid_marker),
    .gid_set      (gid_set),
    .gid_mgid     (gid_mgid),
    .gid_header   (gid_header),
    .gid_meta     (gid_meta)
  );

  mgb_key_table u_key_table (
    .core_clk          (core_clk),
    .core_reset_n      (core_reset_n),
    .scan_en           (scan_en),
    .advance           (advance),
    .gid_valid         (gid_valid),
    .gid_marker        (gid_marker),
    .gid_set           (gid_set),
    .gid_mgid          (gid_mgid),
    .gid_header        (gid_header),
    .gid_meta          (gid_meta),
    .table_access      (table_access),
    .table_write       (table_write),
    .table_row         (table_row),
    .table_wdata       (table_wdata),
    .table_read_select (table_read_select),
    .table_word        (table_word),
    .table_rdata       (table_rdata),
    .look_launch       (look_launch),
    .look_marker       (look_marker),
    .look_miss         (look_miss),
    .look_group        (look_group),
    .look_mlids        (look_mlids),
    .look_header       (look_header),
    .look_meta         (look_meta)
  );

  mgb_bcast u_bcast (
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .scan_en      (scan_en),
    .advance      (advance),
    .look_launch  (look_launch),
    .look_marker  (look_marker),
    .look_miss    (look_miss),
    .look_group   (look_group),
    .look_mlids   (look_mlids),
    .look_header  (look_header),
    .look_meta    (look_meta),
    .bcast_valid  (bcast_valid),
    .bcast_marker (bcast_marker),
    .bcast_group  (bcast_group),
    .bcast_header (bcast_header),
    .bcast_meta   (bcast_meta),
    .hit_counted  (hit_counted),
    .miss_counted (miss_counted)
  );

  // REGISTER PORT
  mgb_reg_front u_reg_front (
    .reg_clk       (reg_clk),
    .reg_reset_n   (reg_reset_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .request       (request),
    .request_write (request_write),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .done          (done),
    .done_rdata    (done_rdata)
  );

  mgb_reg_engine u_reg_engine (
    .core_clk          (core_clk),
    .core_reset_n      (core_reset_n),
    .slice_reset_n     (engine_reset_n),
    .scan_en           (scan_en),
    .request           (request),
    .request_write     (request_write),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .done              (done),
    .done_rdata        (done_rdata),
    .ctrl_enable       (ctrl_enable),
    .marker_request    (marker_request),
    .marker_number     (marker_number),
    .marker_taken      (marker_taken),
    .header_taken      (header_taken),
    .hit_counted       (hit_counted),
    .miss_counted      (miss_counted),
    .lookup_hold       (lookup_hold),
    .table_access      (table_access),
    .table_write       (table_write),
    .table_row         (table_row),
    .table_wdata       (table_wdata),
    .table_read_select (table_read_select),
    .table_word        (table_word),
    .table_rdata       (table_rdata),
    .cfg_select        (cfg_select),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_done          (cfg_done),
    .cfg_rdata         (cfg_rdata)
  );

  // SLICES
  mgb_slice u_slice0 (
    .core_clk     (core_clk),
    .core_rst_n   (slice_reset_n[0]),
    .bcast_valid  (bcast_valid),
    .bcast_marker (bcast_marker),
    .bcast_group  (bcast_group),
    .bcast_header (bcast_header),
    .bcast_meta   (bcast_meta),
    .slice_space  (slice_space[0]),
    .cfg_select   (cfg_select[0]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_done     (cfg_done[0]),
    .cfg_rdata    (cfg_rdata[31:0]),
    .copy_valid   (copy_valid[0]),
    .copy_ready   (copy0_ready),
    .copy_header  (copy0_header),
    .copy_meta    (copy0_meta),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:0]),
    .scan_out     (scan_out[23:0])
  );

  mgb_slice u_slice1 (
    .core_clk     (core_clk),
    .core_rst_n   (slice_reset_n[1]),
    .bcast_valid  (bcast_valid),
    .bcast_marker (bcast_marker),
    .bcast_group  (bcast_group),
    .bcast_header (bcast_header),
    .bcast_meta   (bcast_meta),
    .slice_space  (slice_space[1]),
    .cfg_select   (cfg_select[1]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_done     (cfg_done[1]),
    .cfg_rdata    (cfg_rdata[63:32]),
    .copy_valid   (copy_valid[1]),
    .copy_ready   (copy1_ready),
    .copy_header  (copy1_header),
    .copy_meta    (copy1_meta),
    .scan_en      (scan_en),
    .scan_in      (scan_in[47:24]),
    .scan_out     (scan_out[47:24])
  );

  mgb_slice u_slice2 (
    .core_clk     (core_clk),
    .core_rst_n   (slice_reset_n[2]),
    .bcast_valid  (bcast_valid),
    .bcast_marker (bcast_marker),
    .bcast_group  (bcast_group),
    .bcast_header (bcast_header),
    .bcast_meta   (bcast_meta),
    .slice_space  (slice_space[2]),
    .cfg_select   (cfg_select[2]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_done     (cfg_done[2]),
    .cfg_rdata    (cfg_rdata[95:64]),
    .copy_valid   (copy_valid[2]),
    .copy_ready   (copy2_ready),
    .copy_header  (copy2_header),
    .copy_meta    (copy2_meta),
    .scan_en      (scan_en),
    .scan_in      (scan_in[71:48]),
    .scan_out     (scan_out[71:48])
  );

  mgb_slice u_slice3 (
    .core_clk     (core_clk),
    .core_rst_n   (slice_reset_n[3]),
    .bcast_valid  (bcast_valid),
    .bcast_marker (bcast_marker),
    .bcast_group  (bcast_group),
    .bcast_header (bcast_header),
    .bcast_meta   (bcast_meta),
    .slice_space  (slice_space[3]),
    .cfg_select   (cfg_select[3]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_done     (cfg_done[3]),
    .cfg_rdata    (cfg_rdata[127:96]),
    .copy_valid   (copy_valid[3]),
    .copy_ready   (copy3_ready),
    .copy_header  (copy3_header),
    .copy_meta    (copy3_meta),
    .scan_en      (scan_en),
    .scan_in      (scan_in[95:72]),
    .scan_out     (scan_out[95:72])
  );

  mgb_slice u_slice4 (
    .core_clk     (core_clk),
    .core_rst_n   (slice_reset_n[4]),
    .bcast_valid  (bcast_valid),
    .bcast_marker (bcast_marker),
    .bcast_group  (bcast_group),
    .bcast_header (bcast_header),
    .bcast_meta   (bcast_meta),
    .slice_space  (slice_space[4]),
    .cfg_select   (cfg_select[4]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_done     (cfg_done[4]),
    .cfg_rdata    (cfg_rdata[159:128]),
    .copy_valid   (copy_valid[4]),
    .copy_ready   (copy4_ready),
    .copy_header  (copy4_header),
    .copy_meta    (copy4_meta),
    .scan_en      (scan_en),
    .scan_in      (scan_in[119:96]),
    .scan_out     (scan_out[119:96])
  );

  mgb_slice u_slice5 (
    .core_clk     (core_clk),
    .core_rst_n   (slice_reset_n[5]),
    .bcast_valid  (bcast_valid),
    .bcast_marker (bcast_marker),
    .bcast_group  (bcast_group),
    .bcast_header (bcast_header),
    .bcast_meta   (bcast_meta),
    .slice_space  (slice_space[5]),
    .cfg_select   (cfg_select[5]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_done     (cfg_done[5]),
    .cfg_rdata    (cfg_rdata[191:160]),
    .copy_valid   (copy_valid[5]),
    .copy_ready   (copy5_ready),
    .copy_header  (copy5_header),
    .copy_meta    (copy5_meta),
    .scan_en      (scan_en),
    .scan_in      (scan_in[143:120]),
    .scan_out     (scan_out[143:120])
  );

  mgb_slice u_slice6 (
    .core_clk     (core_clk),
    .core_rst_n   (slice_reset_n[6]),
    .bcast_valid  (bcast_valid),
    .bcast_marker (bcast_marker),
    .bcast_group  (bcast_group),
    .bcast_header (bcast_header),
    .bcast_meta   (bcast_meta),
    .slice_space  (slice_space[6]),
    .cfg_select   (cfg_select[6]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_done     (cfg_done[6]),
    .cfg_rdata    (cfg_rdata[223:192]),
    .copy_valid   (copy_valid[6]),
    .copy_ready   (copy6_ready),
    .copy_header  (copy6_header),
    .copy_meta    (copy6_meta),
    .scan_en      (scan_en),
    .scan_in      (scan_in[167:144]),
    .scan_out     (scan_out[167:144])
  );

  mgb_slice u_slice7 (
    .core_clk     (core_clk),
    .core_rst_n   (slice_reset_n[7]),
    .bcast_valid  (bcast_valid),
    .bcast_marker (bcast_marker),
    .bcast_group  (bcast_group),
    .bcast_header (bcast_header),
    .bcast_meta   (bcast_meta),
    .slice_space  (slice_space[7]),
    .cfg_select   (cfg_select[7]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_done     (cfg_done[7]),
    .cfg_rdata    (cfg_rdata[255:224]),
    .copy_valid   (copy_valid[7]),
    .copy_ready   (copy7_ready),
    .copy_header  (copy7_header),
    .copy_meta    (copy7_meta),
    .scan_en      (scan_en),
    .scan_in      (scan_in[191:168]),
    .scan_out     (scan_out[191:168])
  );

  // COPY VALID GATES
  // Gate every copy valid with the core reset at once, because a slice sees its reset two edges later.
  assign copy0_valid = copy_valid[0] & core_reset_n;
  assign copy1_valid = copy_valid[1] & core_reset_n;
  assign copy2_valid = copy_valid[2] & core_reset_n;
  assign copy3_valid = copy_valid[3] & core_reset_n;
  assign copy4_valid = copy_valid[4] & core_reset_n;
  assign copy5_valid = copy_valid[5] & core_reset_n;
  assign copy6_valid = copy_valid[6] & core_reset_n;
  assign copy7_valid = copy_valid[7] & core_reset_n;

  // TOP SCAN CHAINS
  // The top's own chains are stitched in the layout.
  assign scan_out[209:192] = 18'd0;

endmodule
