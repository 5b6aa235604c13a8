// Configuration bus decode, staging register, counters and DRAIN of the slice.
module slice_config
  import mgb_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,
  input  logic cfg_select,
  input  logic cfg_write,
  input  logic [CFG_ADDR_BITS-1:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_done,
  output logic [31:0] cfg_rdata,
  input  logic count_copies,
  input  logic [1:0] count_discards,
  input  logic count_headers,
  input  logic count_empty,
  input  logic drain_event,
  input  logic [NODE_BITS-1:0] drain_number,
  output logic discard,                         // PORT.DISCARD
  input  logic head_access_allowed,
  output logic head_access,
  output logic node_access,
  output logic template_access,
  output logic walk_hold,
  output logic access_write,
  output logic [SET_BITS-1:0] head_address,
  output logic [NODE_BITS-1:0] node_address,
  output logic [TEMPLATE_BITS-1:0] template_address,
  output logic [31:0] access_wdata,
  output logic [223:0] staging,
  input  logic [63:0] head_row,
  input  logic [127:0] node_row,
  input  logic [255:0] template_row
);

  logic request;
  logic [CFG_ADDR_BITS-1:0] access_address;
  logic [1:0] region;
  logic head_region;
  logic node_region;
  logic template_region;
  logic counter_region;
  logic [2:0] word;
  logic row_last;
  logic ram_access;
  logic staging_write;
  logic counter_write;
  logic counter_read;
  logic head_pending;
  logic walk_recover;
  logic capture;
  logic [31:0] ram_word;
  logic [31:0] counter_word;
  logic [31:0] copies;
  logic [31:0] headers;
  logic [31:0] empty;
  logic [NODE_BITS-1:0] drain;
  logic copy_event;
  logic header_event;
  logic empty_event;
  logic port_select;
  logic discards_select;
  logic discard_write;
  logic discards_write;
  logic discard_read;
  logic [31:0] discard_word;
  logic [31:0] discards;
  logic [1:0] discard_event;                    // copies discarded a cycle ago, 0 to 2
  logic discards_step;
  logic discarded;                              // PORT.DISCARDED, from release 2.1
  logic discard_any;

  // COMMAND
  // The command stays in these flops until the next select, because one command is outstanding at a time.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      request <= 1'b0;
    end else begin
      request <= cfg_select;
    end
  end

  always_ff @(posedge core_clk) begin
    if (cfg_select) begin
      access_write <= cfg_write;
      access_address <= cfg_addr;
      access_wdata <= cfg_wdata;
    end
  end

  // DECODE
  assign head_address = access_address[SET_BITS:1];
  assign node_address = access_address[NODE_BITS+1:2];
  assign template_address = access_address[TEMPLATE_BITS+2:3];
  assign region = access_address[11:10];
  assign head_region = region == 2'd0 && !access_address[9];
  assign node_region = region == 2'd1;
  assign template_region = region == 2'd2 && !access_address[9];
  assign counter_region = region == 2'd3 && access_address[9:2] == '0;
  assign word = head_region ? {2'd0, access_address[0]} : node_region ? {1'b0, access_address[1:0]} : access_address[2:0];
  assign row_last = (head_region && word == 3'd1) || (node_region && word == 3'd3) || (template_region && word == 3'd7);
  assign ram_access = (head_region || node_region || template_region) && (!access_write || row_last);
  assign staging_write = request && access_write && (head_region || node_region || template_region) && !row_last;
  assign counter_write = request && access_write && counter_region;
  assign counter_read = request && !access_write && counter_region;

  // PORT AND DISCARDS DECODE
  // PORT and DISCARDS have a decode of their own, which keeps them out of the counters' cones.
  assign port_select = region == 2'd3 && access_address[9:0] == 10'h004;
  assign discards_select = region == 2'd3 && access_address[9:0] == 10'h005;
  assign discard_write = request && access_write && port_select;
  assign discards_write = request && access_write && discards_select;
  assign discard_read = request && !access_write && (port_select || discards_select);
  assign discard_word = port_select ? {30'd0, discarded, discard} : discards;

  // RAM ACCESS SEQUENCE
  // The walk, template and rewrite stages hold at the access edge and at the next one, while their rows are read again.
  assign head_access = head_pending && head_access_allowed;
  assign walk_hold = node_access || template_access || walk_recover;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      node_access <= 1'b0;
      template_access <= 1'b0;
      walk_recover <= 1'b0;
      head_pending <= 1'b0;
      capture <= 1'b0;
    end else begin
      node_access <= request && ram_access && node_region;
      template_access <= request && ram_access && template_region;
      walk_recover <= node_access || template_access;
      head_pending <= (head_pending && !head_access) || (request && ram_access && head_region);
      capture <= node_access || template_access || head_access;
    end
  end

  // READ DATA
  always_comb begin
    if (head_region) begin
      ram_word = head_row[32*word[0] +: 32];
    end else if (node_region) begin
      ram_word = node_row[32*word[1:0] +: 32];
    end else begin
      ram_word = template_row[32*word +: 32];
    end
  end

  always_comb begin
    case (access_address[1:0])
      2'd0: counter_word = copies;
      2'd1: counter_word = headers;
      2'd2: counter_word = empty;
      default: counter_word = 32'(drain);
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_done <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_done <= capture || (request && !ram_access);
      if (capture && !access_write) begin
        cfg_rdata <= ram_word;
      end else if (counter_read) begin
        cfg_rdata <= counter_word;
      end else if (discard_read) begin
        cfg_rdata <= discard_word;
      end else begin
        cfg_rdata <= '0;
      end
    end
  end

  // STAGING REGISTER
  for (genvar index = 0; index < 7; index++) begin : g_staging
    logic staging_clk;
    logic [31:0] staging_word;

    mgb_clock_gate u_gate (
      .clk(core_clk),
      .enable(staging_write && word == 3'(index)),
      .test_enable(scan_en),
      .gated_clk(staging_clk)
    );

    always_ff @(posedge staging_clk) begin
      staging_word <= access_wdata;
    end

    assign staging[32*index +: 32] = staging_word;
  end

  // COUNTERS
  // The events arrive late from copy_ready and the head RAM, so they are counted a cycle after they are registered.
  // A register write wins over a count in the same cycle.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      copy_event <= 1'b0;
      header_event <= 1'b0;
      empty_event <= 1'b0;
    end else begin
      copy_event <= count_copies;
      header_event <= count_headers;
      empty_event <= count_empty;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      copies <= '0;
      headers <= '0;
      empty <= '0;
      drain <= '0;
    end else begin
      if (counter_write && access_address[1:0] == 2'd0) begin
        copies <= access_wdata;
      end else if (copy_event) begin
        copies <= copies + 1'b1;
      end
      if (counter_write && access_address[1:0] == 2'd1) begin
        headers <= access_wdata;
      end else if (header_event) begin
        headers <= headers + 1'b1;
      end
      if (counter_write && access_address[1:0] == 2'd2) begin
        empty <= access_wdata;
      end else if (empty_event) begin
        empty <= empty + 1'b1;
      end
      if (drain_event) begin
        drain <= drain_number;
      end
    end
  end

  // PORT
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      discard <= 1'b0;
    end else if (discard_write) begin
      discard <= access_wdata[0];
    end
  end

  // DISCARDS COUNTER
  // Two discards can arrive at once. Bit 0 takes an odd count, and the upper bits step by one
  // for a pair or a carry out of bit 0, so their increment is no longer than that of COPIES.
  assign discards_step = discard_event[1] || (discard_event[0] && discards[0]);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      discard_event <= 2'd0;
      discards <= '0;
    end else begin
      discard_event <= count_discards;
      if (discards_write) begin
        discards <= access_wdata;
      end else begin
        discards[0] <= discards[0] ^ discard_event[0];
        if (discards_step) begin
          discards[31:1] <= discards[31:1] + 1'b1;
        end
      end
    end
  end

  // PORT.DISCARDED
  // From release 2.1. Every discard sets it at the edge at which DISCARDS would take it, whether or
  // not a DISCARDS write wins there. A PORT write with bit 1 at 1 clears it, and a discard at the
  // clearing edge wins.
  assign discard_any = discard_event[0] || discard_event[1];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      discarded <= 1'b0;
    end else if (discard_any) begin
      discarded <= 1'b1;
    end else if (discard_write && access_wdata[1]) begin
      discarded <= 1'b0;
    end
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

  // ONE COMMAND AT A TIME
  always_ff @(posedge core_clk) begin
    if (core_rst_n && reset_cycles == 2'd3) begin
      single_command: assert (!(cfg_select && (request || node_access || template_access || walk_recover || head_pending || capture)));
    end
  end

endmodule
