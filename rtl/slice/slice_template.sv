// Template stage: holds one copy while its template row is read.
module slice_template
  import mgb_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,
  input  logic walk_enable,
  input  logic issue_valid,
  input  logic [15:0] issue_lid,
  input  logic [23:0] issue_qp,
  input  logic [TEMPLATE_BITS-1:0] issue_template,
  input  logic [HEADER_BITS-1:0] walk_header,
  input  logic [BCAST_META_BITS-1:0] walk_meta,
  output logic template_valid,
  output logic load,                            // the stage takes walk_header and the copy
  output logic [BCAST_META_BITS-1:0] template_meta,
  output logic [15:0] template_lid,
  output logic [23:0] template_qp,
  output logic [15:0] template_base_sum,        // old IPv4 checksum terms in carry-save form
  output logic [15:0] template_base_carry,
  input  logic cfg_access,
  input  logic cfg_write,
  input  logic [TEMPLATE_BITS-1:0] cfg_row,
  input  logic [255:0] cfg_row_data,
  output logic [255:0] template_row
);

  logic [TEMPLATE_BITS-1:0] template_index;
  logic ram_ce;
  logic [TEMPLATE_BITS-1:0] ram_address;
  logic gated_clk;
  logic [7:0] old_tos;
  logic [15:0] old_checksum;
  logic [31:0] old_address;
  logic [15:0] tos_term;
  logic [15:0] checksum_term;
  logic [15:0] high_term;
  logic [15:0] low_term;
  logic [15:0] partial_sum;
  logic [15:0] partial_carry;
  logic [15:0] base_sum;
  logic [15:0] base_carry;

  // TEMPLATE RAM
  // A held copy reads its template again, since the RAM output is lost after a cycle without a read.
  always_comb begin
    if (cfg_access) begin
      ram_ce = 1'b1;
      ram_address = cfg_row;
    end else if (!walk_enable) begin
      ram_ce = template_valid;
      ram_address = template_index;
    end else begin
      ram_ce = issue_valid;
      ram_address = issue_template;
    end
  end

  mgb_sram_64x256 u_ram (
    .clk(core_clk),
    .ce(ram_ce),
    .we(cfg_access && cfg_write),
    .addr(ram_address),
    .wdata(cfg_row_data),
    .rdata(template_row)
  );

  // OLD CHECKSUM TERMS
  // The header's own terms are summed a stage ahead, so that only the template words remain behind the template RAM.
  // The old and new first words differ only in the TOS byte, so the pair enters as {0xFF, ~TOS} here and {0x00, TC} later.
  always_comb begin
    case (walk_meta[1:0])
      L2_IB: begin
        old_tos = walk_header[HEADER_BITS - 1 - 8*(L3_OFFSET_IB + 1) -: 8];
        old_checksum = walk_header[HEADER_BITS - 1 - 8*(L3_OFFSET_IB + 10) -: 16];
        old_address = walk_header[HEADER_BITS - 1 - 8*(L3_OFFSET_IB + 12) -: 32];
      end
      L2_ETH: begin
        old_tos = walk_header[HEADER_BITS - 1 - 8*(L3_OFFSET_ETH + 1) -: 8];
        old_checksum = walk_header[HEADER_BITS - 1 - 8*(L3_OFFSET_ETH + 10) -: 16];
        old_address = walk_header[HEADER_BITS - 1 - 8*(L3_OFFSET_ETH + 12) -: 32];
      end
      L2_ETH_TAG: begin
        old_tos = walk_header[HEADER_BITS - 1 - 8*(L3_OFFSET_ETH_TAG + 1) -: 8];
        old_checksum = walk_header[HEADER_BITS - 1 - 8*(L3_OFFSET_ETH_TAG + 10) -: 16];
        old_address = walk_header[HEADER_BITS - 1 - 8*(L3_OFFSET_ETH_TAG + 12) -: 32];
      end
      default: begin
        old_tos = walk_header[HEADER_BITS - 1 - 8*(L3_OFFSET_ETH_TAG2 + 1) -: 8];
        old_checksum = walk_header[HEADER_BITS - 1 - 8*(L3_OFFSET_ETH_TAG2 + 10) -: 16];
        old_address = walk_header[HEADER_BITS - 1 - 8*(L3_OFFSET_ETH_TAG2 + 12) -: 32];
      end
    endcase
  end

  assign tos_term = {8'hFF, ~old_tos};
  assign checksum_term = ~old_checksum;
  assign high_term = ~old_address[31:16];
  assign low_term = ~old_address[15:0];

  slice_carry_save u_first_terms (
    .a(tos_term),
    .b(checksum_term),
    .c(high_term),
    .sum(partial_sum),
    .carry(partial_carry)
  );

  slice_carry_save u_last_term (
    .a(partial_sum),
    .b(partial_carry),
    .c(low_term),
    .sum(base_sum),
    .carry(base_carry)
  );

  // STAGE
  assign load = walk_enable && issue_valid;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      template_valid <= 1'b0;
    end else if (walk_enable) begin
      template_valid <= issue_valid;
    end
  end

  mgb_clock_gate u_gate (
    .clk(core_clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    template_index <= issue_template;
    template_meta <= walk_meta;
    template_lid <= issue_lid;
    template_qp <= issue_qp;
    template_base_sum <= base_sum;
    template_base_carry <= base_carry;
  end

endmodule
