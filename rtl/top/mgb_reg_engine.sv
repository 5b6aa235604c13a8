// Core side of the register port: top registers, table access and the slice configuration bus.
module mgb_reg_engine
  import mgb_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         slice_reset_n,      // slices out of reset
  input  logic         scan_en,

  input  logic         request,            // reg_clk flop
  input  logic         request_write,
  input  logic [15:0]  request_addr,
  input  logic [31:0]  request_wdata,
  output logic         done,
  output logic [31:0]  done_rdata,

  output logic         ctrl_enable,
  output logic         marker_request,
  output logic [7:0]   marker_number,
  input  logic         marker_taken,
  input  logic         header_taken,
  input  logic         hit_counted,
  input  logic         miss_counted,
  output logic         lookup_hold,

  output logic         table_access,
  output logic [2:0]   table_write,
  output logic [7:0]   table_row,
  output logic [255:0] table_wdata,
  output logic [1:0]   table_read_select,
  output logic [2:0]   table_word,
  input  logic [31:0]  table_rdata,

  output logic [7:0]   cfg_select,
  output logic         cfg_write,
  output logic [11:0]  cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic [7:0]   cfg_done,
  input  logic [255:0] cfg_rdata           // slice K in bits 32K+31 : 32K
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    EXECUTE,
    TABLE_ACCESS,
    TABLE_READ,
    MARKER,
    SLICE
  } state_t;

  state_t       state;
  logic         request_sync;
  logic         start;
  logic         complete;
  logic         cut;
  logic         drain_stored;
  logic [31:0]  complete_rdata;

  logic         command_write;
  logic [15:0]  command_addr;
  logic [31:0]  command_wdata;

  logic         address_key_a;
  logic         address_key_b;
  logic         address_mlid;
  logic         select_id;
  logic         select_ctrl;
  logic         select_drain;
  logic         select_table;
  logic         select_slice;
  logic         select_head;
  logic [2:0]   select_counter;     // HEADERS, HITS, MISSES
  logic [2:0]   select_ram;         // key A, key B, MLID
  logic         last_word;
  logic [2:0]   staging_index;
  logic [31:0]  register_rdata;

  logic         register_write;
  logic         table_ram_access;
  logic         drain_write;

  logic [2:0]   counted;
  logic [31:0]  counter_value [3];
  logic         header_counted;

  logic [255:0] staging;            // row words, word 7 holds the last word written
  logic         staging_write;

  logic [31:0]  merged_rdata;
  logic         response_done;
  logic [31:0]  response_rdata;

  // REQUEST SYNCHRONIZER
  // Keep this synchronizer and done off the core reset. A short core reset must neither
  // repeat an acknowledged access nor put the handshake out of step.
  mgb_sync u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_sync)
  );

  assign start = (state == IDLE) & request_sync & ~done & core_reset_n & slice_reset_n;

  // COMMAND CAPTURE
  always_ff @(posedge core_clk) begin
    if (start) begin
      command_write <= request_write;
      command_addr <= request_addr;
      command_wdata <= request_wdata;
    end
  end

  // ADDRESS DECODE
  assign address_key_a = command_addr[15:11] == KEY_A_BASE[15:11];
  assign address_key_b = command_addr[15:11] == KEY_B_BASE[15:11];
  assign address_mlid = command_addr[15:9] == MLID_BASE[15:9];

  always_ff @(posedge core_clk) begin
    if (state == DECODE) begin
      select_id <= command_addr == REG_ID;
      select_ctrl <= command_addr == REG_CTRL;
      select_drain <= command_addr == REG_DRAIN;
      select_counter[0] <= command_addr == REG_HEADERS;
      select_counter[1] <= command_addr == REG_HITS;
      select_counter[2] <= command_addr == REG_MISSES;
      select_ram <= {address_mlid, address_key_b, address_key_a};
      select_slice <= command_addr[15];
      select_head <= command_addr[11:10] == SLICE_HEAD_BASE[11:10];
      last_word <= address_mlid ? command_addr[0] : (command_addr[2:0] == 3'd7);
      staging_index <= address_mlid ? {2'b00, command_addr[0]} : command_addr[2:0];
      table_row <= address_mlid ? command_addr[8:1] : command_addr[10:3];
    end
  end

  assign select_table = |select_ram;

  // DRAIN bit 8 (WAITING, from release 2.1) reads the marker request.
  assign register_rdata = ({32{select_id}} & ID_VALUE)
                        | ({32{select_ctrl}} & {31'd0, ctrl_enable})
                        | ({32{select_drain}} & {23'd0, marker_request, marker_number})
                        | ({32{select_counter[0]}} & counter_value[0])
                        | ({32{select_counter[1]}} & counter_value[1])
                        | ({32{select_counter[2]}} & counter_value[2]);

  assign register_write = (state == EXECUTE) & command_write;
  assign table_ram_access = select_table & (~command_write | last_word);
  assign drain_write = select_drain & command_write;

  // ACCESS SEQUENCE
  always_comb begin
    complete = 1'b0;
    complete_rdata = 32'd0;
    case (state)
      EXECUTE: begin
        complete = ~table_ram_access & ~select_slice & ~drain_write;
        complete_rdata = command_write ? 32'd0 : register_rdata;
      end
      TABLE_READ: begin
        complete = 1'b1;
        complete_rdata = command_write ? 32'd0 : table_rdata;
      end
      MARKER: begin
        complete = marker_taken;
      end
      SLICE: begin
        complete = response_done;
        complete_rdata = command_write ? 32'd0 : response_rdata;
      end
      default: begin
        complete = 1'b0;
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      state <= IDLE;
      lookup_hold <= 1'b0;
      table_access <= 1'b0;
      table_write <= 3'd0;
      cfg_select <= 8'd0;
    end else begin
      cfg_select <= 8'd0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          state <= EXECUTE;
        end
        EXECUTE: begin
          if (table_ram_access) begin
            state <= TABLE_ACCESS;
            lookup_hold <= 1'b1;
            table_access <= 1'b1;
            table_write <= {3{command_write}} & select_ram;
          end else if (select_slice) begin
            state <= SLICE;
            lookup_hold <= select_head;
            cfg_select[command_addr[14:12]] <= 1'b1;
          end else if (drain_write) begin
            state <= MARKER;
          end else begin
            state <= IDLE;
          end
        end
        TABLE_ACCESS: begin
          state <= TABLE_READ;
          table_access <= 1'b0;
          table_write <= 3'd0;
        end
        TABLE_READ: begin
          state <= IDLE;
          lookup_hold <= 1'b0;
        end
        MARKER: begin
          state <= IDLE;
        end
        SLICE: begin
          if (response_done) begin
            state <= IDLE;
            lookup_hold <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // DONE AND READ DATA
  // An access whose request fell while it ran is finished but never acknowledged.
  // A DRAIN write is acknowledged from MARKER whether or not its marker has gone in. MARKER keeps
  // its completion on marker_taken only so that the read data flops keep their logic.
  assign drain_stored = state == MARKER;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      cut <= 1'b0;
    end else if (start) begin
      cut <= 1'b0;
    end else if (state != IDLE) begin
      cut <= cut | ~request_sync;
    end
  end

  always_ff @(posedge core_clk) begin
    done <= request_sync & (done | ((complete | drain_stored) & ~cut));
  end

  always_ff @(posedge core_clk) begin
    if (complete) begin
      done_rdata <= complete_rdata;
    end
  end

  // TOP REGISTERS
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      ctrl_enable <= 1'b0;
      marker_number <= 8'd0;
    end else if (register_write) begin
      if (select_ctrl) begin
        ctrl_enable <= command_wdata[0];
      end
      if (select_drain) begin
        marker_number <= command_wdata[7:0];
      end
    end
  end

  // DRAIN MARKER
  // The request waits here for the ingress skid entry, so a stalled lookup never holds the
  // register port. A write at the edge that inserts the pending marker asks for one more.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      marker_request <= 1'b0;
    end else if (register_write & drain_write) begin
      marker_request <= 1'b1;
    end else if (marker_taken) begin
      marker_request <= 1'b0;
    end
  end

  // COUNTERS
  // Counts arrive one edge after their events, and a write in the same cycle wins.
  // Each counter steps byte by byte, with a flop per byte that marks it all ones, because
  // a 32-bit increment beside the write select does not fit the cycle at SS.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      header_counted <= 1'b0;
    end else begin
      header_counted <= header_taken;
    end
  end

  assign counted = {miss_counted, hit_counted, header_counted};

  for (genvar index = 0; index < 3; index++) begin : g_counter
    logic [31:0] value;
    logic [2:0]  byte_full;            // low bytes that are all ones
    logic [3:0]  carry;                // byte steps with the count

    assign carry[0] = 1'b1;
    assign carry[1] = byte_full[0];
    assign carry[2] = byte_full[0] & byte_full[1];
    assign carry[3] = byte_full[0] & byte_full[1] & byte_full[2];

    always_ff @(posedge core_clk) begin
      if (!core_reset_n) begin
        value <= 32'd0;
        byte_full <= 3'd0;
      end else if (register_write & select_counter[index]) begin
        value <= command_wdata;
        for (int part = 0; part < 3; part++) begin
          byte_full[part] <= &command_wdata[8*part +: 8];
        end
      end else if (counted[index]) begin
        for (int part = 0; part < 4; part++) begin
          if (carry[part]) begin
            value[8*part +: 8] <= value[8*part +: 8] + 8'd1;
          end
        end
        for (int part = 0; part < 3; part++) begin
          if (carry[part]) begin
            byte_full[part] <= value[8*part +: 8] == 8'hFE;
          end
        end
      end
    end

    assign counter_value[index] = value;
  end

  // STAGING
  // The last word of a row goes to word 7, so the RAMs are written from flops of their own.
  assign staging_write = register_write & select_table;

  for (genvar index = 0; index < 8; index++) begin : g_staging
    logic        staging_clk;
    logic [31:0] staging_word;

    mgb_clock_gate u_staging_gate (
      .clk         (core_clk),
      .enable      (staging_write & ((last_word ? 3'd7 : staging_index) == 3'(index))),
      .test_enable (scan_en),
      .gated_clk   (staging_clk)
    );

    always_ff @(posedge staging_clk) begin
      staging_word <= command_wdata;
    end

    assign staging[32*index +: 32] = staging_word;
  end

  // TABLE PORT
  assign table_wdata = staging;
  assign table_read_select = select_ram[2] ? 2'd2 : {1'b0, select_ram[1]};
  assign table_word = staging_index;

  // SLICE CONFIGURATION BUS
  always_ff @(posedge core_clk) begin
    if ((state == EXECUTE) & select_slice) begin
      cfg_write <= command_write;
      cfg_addr <= command_addr[11:0];
      cfg_wdata <= command_wdata;
    end
  end

  // SLICE ANSWERS
  // Merge the answers by OR. Every slice drives zero read data outside its done cycle.
  always_comb begin
    merged_rdata = 32'd0;
    for (int index = 0; index < SLICES; index++) begin
      merged_rdata = merged_rdata | cfg_rdata[32*index +: 32];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      response_done <= 1'b0;
    end else begin
      response_done <= |cfg_done;
    end
  end

  always_ff @(posedge core_clk) begin
    response_rdata <= merged_rdata;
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
  single_command: assert property (@(posedge core_clk) disable iff (core_reset_n !== 1'b1 || reset_cycles != 2'd3) (cfg_select & (cfg_select - 8'd1)) == 8'd0);
  answer_expected: assert property (@(posedge core_clk) disable iff (core_reset_n !== 1'b1 || reset_cycles != 2'd3) !response_done | (state == SLICE));

endmodule
