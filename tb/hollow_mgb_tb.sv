`timescale 1ns / 1ps

module hollow_mgb_tb;
  import mgb_model::*;
  import mgb_stimulus::*;

  // RUN SELECTION
  string test_name;
  int unsigned seed;
  real period_ns;
  real reg_period_ns;
  int errors;
  longint cycle;
  bit configured = 0;
  bit trace_registers;

  // CLOCKS AND RESETS
  logic core_clk;
  logic reg_clk;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  // DUT PORTS
  logic in_valid;
  wire in_ready;
  logic [511:0] in_header;
  logic [63:0] in_meta;
  wire copy_valid [PORTS];
  logic copy_ready [PORTS];
  wire [511:0] copy_header [PORTS];
  wire [63:0] copy_meta [PORTS];
  logic reg_req;
  wire reg_ack;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  wire [31:0] reg_rdata;
  logic scan_en;
  logic [209:0] scan_in;
  wire [209:0] scan_out;

  hollow_mgb dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_header    (in_header),
    .in_meta      (in_meta),
    .copy0_valid  (copy_valid[0]),
    .copy0_ready  (copy_ready[0]),
    .copy0_header (copy_header[0]),
    .copy0_meta   (copy_meta[0]),
    .copy1_valid  (copy_valid[1]),
    .copy1_ready  (copy_ready[1]),
    .copy1_header (copy_header[1]),
    .copy1_meta   (copy_meta[1]),
    .copy2_valid  (copy_valid[2]),
    .copy2_ready  (copy_ready[2]),
    .copy2_header (copy_header[2]),
    .copy2_meta   (copy_meta[2]),
    .copy3_valid  (copy_valid[3]),
    .copy3_ready  (copy_ready[3]),
    .copy3_header (copy_header[3]),
    .copy3_meta   (copy_meta[3]),
    .copy4_valid  (copy_valid[4]),
    .copy4_ready  (copy_ready[4]),
    .copy4_header (copy_header[4]),
    .copy4_meta   (copy_meta[4]),
    .copy5_valid  (copy_valid[5]),
    .copy5_ready  (copy_ready[5]),
    .copy5_header (copy_header[5]),
    .copy5_meta   (copy_meta[5]),
    .copy6_valid  (copy_valid[6]),
    .copy6_ready  (copy_ready[6]),
    .copy6_header (copy_header[6]),
    .copy6_meta   (copy_meta[6]),
    .copy7_valid  (copy_valid[7]),
    .copy7_ready  (copy_ready[7]),
    .copy7_header (copy_header[7]),
    .copy7_meta   (copy_meta[7]),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .reg_req      (reg_req),
    .reg_ack      (reg_ack),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // STAND-ALONE SLICE
  // The block's register port hides behind its clock crossing the core edge at
  // which a slice performs a write. This slice of the bench's own is driven at
  // its ports, where the edge that raises cfg_done performs the write. Its clock
  // runs only while it is tested.
  logic edge_clock_on = 1'b0;
  wire edge_clk = core_clk && edge_clock_on;
  logic [1:0] edge_reset_sync = 2'b00;
  logic edge_reset_hold = 1'b0;
  logic edge_rst_n = 1'b0;
  logic edge_bcast_valid = 1'b0;
  logic [9:0] edge_bcast_group = '0;
  logic [511:0] edge_bcast_header = '0;
  logic [23:0] edge_bcast_meta = '0;
  wire edge_space;
  logic edge_cfg_select = 1'b0;
  logic edge_cfg_write = 1'b0;
  logic [11:0] edge_cfg_addr = '0;
  logic [31:0] edge_cfg_wdata = '0;
  wire edge_cfg_done;
  wire [31:0] edge_cfg_rdata;
  wire edge_copy_valid;
  logic edge_copy_ready = 1'b1;
  wire [511:0] edge_copy_header;
  wire [63:0] edge_copy_meta;
  wire [23:0] edge_scan_out;
  int edge_transfers;

  mgb_slice edge_slice (
    .core_clk     (edge_clk),
    .core_rst_n   (edge_rst_n),
    .bcast_valid  (edge_bcast_valid),
    .bcast_marker (1'b0),
    .bcast_group  (edge_bcast_group),
    .bcast_header (edge_bcast_header),
    .bcast_meta   (edge_bcast_meta),
    .slice_space  (edge_space),
    .cfg_select   (edge_cfg_select),
    .cfg_write    (edge_cfg_write),
    .cfg_addr     (edge_cfg_addr),
    .cfg_wdata    (edge_cfg_wdata),
    .cfg_done     (edge_cfg_done),
    .cfg_rdata    (edge_cfg_rdata),
    .copy_valid   (edge_copy_valid),
    .copy_ready   (edge_copy_ready),
    .copy_header  (edge_copy_header),
    .copy_meta    (edge_copy_meta),
    .scan_en      (1'b0),
    .scan_in      (24'd0),
    .scan_out     (edge_scan_out)
  );

  // It takes the block's core reset through two flops, as the slices of the block do.
  always @(posedge core_clk) begin
    edge_reset_sync <= {edge_reset_sync[0], core_rst_n};
    edge_rst_n <= edge_reset_sync[1] && !edge_reset_hold;
  end

  always @(posedge edge_clk) begin
    if (!edge_rst_n)
      edge_transfers = 0;
    else if (edge_copy_valid === 1'b1 && edge_copy_ready)
      edge_transfers++;
  end

  // STAND-ALONE REGISTER ENGINE
  // The same holds for the top's register engine and the edge at which a DRAIN write
  // stores its number or its marker enters the lookup. This engine is driven at its own
  // ports, shares the stand-alone slice's reset and runs its clock only while tested.
  logic engine_clock_on = 1'b0;
  wire engine_clk = core_clk && engine_clock_on;
  logic engine_request = 1'b0;
  logic engine_write = 1'b0;
  logic [15:0] engine_addr = '0;
  logic [31:0] engine_wdata = '0;
  wire engine_done;
  wire [31:0] engine_rdata;
  wire engine_marker_request;
  wire [7:0] engine_marker_number;
  logic engine_marker_taken = 1'b0;
  wire engine_enable;
  wire engine_lookup_hold;
  wire engine_table_access;
  wire [2:0] engine_table_write;
  wire [7:0] engine_table_row;
  wire [255:0] engine_table_wdata;
  wire [1:0] engine_table_read_select;
  wire [2:0] engine_table_word;
  wire [7:0] engine_cfg_select;
  wire engine_cfg_write;
  wire [11:0] engine_cfg_addr;
  wire [31:0] engine_cfg_wdata;

  mgb_reg_engine edge_engine (
    .core_clk          (engine_clk),
    .core_reset_n      (edge_rst_n),
    .slice_reset_n     (edge_rst_n),
    .scan_en           (1'b0),
    .request           (engine_request),
    .request_write     (engine_write),
    .request_addr      (engine_addr),
    .request_wdata     (engine_wdata),
    .done              (engine_done),
    .done_rdata        (engine_rdata),
    .ctrl_enable       (engine_enable),
    .marker_request    (engine_marker_request),
    .marker_number     (engine_marker_number),
    .marker_taken      (engine_marker_taken),
    .header_taken      (1'b0),
    .hit_counted       (1'b0),
    .miss_counted      (1'b0),
    .lookup_hold       (engine_lookup_hold),
    .table_access      (engine_table_access),
    .table_write       (engine_table_write),
    .table_row         (engine_table_row),
    .table_wdata       (engine_table_wdata),
    .table_read_select (engine_table_read_select),
    .table_word        (engine_table_word),
    .table_rdata       (32'd0),
    .cfg_select        (engine_cfg_select),
    .cfg_write         (engine_cfg_write),
    .cfg_addr          (engine_cfg_addr),
    .cfg_wdata         (engine_cfg_wdata),
    .cfg_done          (8'd0),
    .cfg_rdata         (256'd0)
  );

  mgb_reference model;

  // RANDOM NUMBERS AND TABLES
  mgb_random numbers;
  mgb_tables tables;

  function automatic bit [31:0] random32();
    return numbers.random32();
  endfunction

  function automatic int random_below(int limit);
    return numbers.below(limit);
  endfunction

  function automatic int random_between(int low, int high);
    return numbers.between(low, high);
  endfunction

  function automatic bit chance(int percent);
    return numbers.chance(percent);
  endfunction

  function automatic bit [127:0] random128();
    return numbers.random128();
  endfunction

  // FAILURE REPORTING
  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
    if (errors >= 20) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  // CORE CLOCK
  initial begin
    int high_ps;
    int low_ps;
    core_clk = 0;
    wait (configured);
    high_ps = int'(period_ns * 1000.0) / 2;
    low_ps = int'(period_ns * 1000.0) - high_ps;
    forever begin
      #(low_ps * 0.001);
      core_clk = 1;
      #(high_ps * 0.001);
      core_clk = 0;
    end
  end

  // REGISTER CLOCK
  // The first edge comes at a random offset, so the two clocks drift against each other
  // from a different phase in every run.
  initial begin
    int high_ps;
    int low_ps;
    int offset_ps;
    reg_clk = 0;
    wait (configured);
    high_ps = int'(reg_period_ns * 1000.0) / 2;
    low_ps = int'(reg_period_ns * 1000.0) - high_ps;
    offset_ps = 1 + random_below(2 * high_ps - 2);
    #(offset_ps * 0.001);
    forever begin
      reg_clk = 1;
      #(high_ps * 0.001);
      reg_clk = 0;
      #(low_ps * 0.001);
    end
  end

  // RESET TRACKING
  // Mirrors the two-flop view of each reset pin that the specification defines. Nothing
  // is judged before a reset has been seen, because the outputs are unknown until then.
  logic [1:0] core_seen;
  bit core_asserted;
  bit core_checking;
  int core_resets;
  logic [1:0] reg_seen;
  bit reg_asserted;
  bit reg_checking;
  int reg_resets;
  int reg_low_edges;

  // SCOREBOARD STATE
  copy_t expected [PORTS][$];
  stimulus_t ingress_queue [$];
  bit presented;
  int ingress_gap_percent;
  int unsigned serial;
  longint ingress_log [$];
  bit log_ingress;
  int taken_headers;

  bit enable_low;
  bit enable_pending;

  // Ingress flow control
  mgb_flow flow;
  flow_entry arrived;
  bit flow_active;                              // the count is in step with the block
  bit ctrl_writing;
  bit traffic_access;                           // a table access or drain write on the register port
  int access_quiet;
  int transfer_quiet;
  bit flow_blocked [PORTS];
  int ready_low_cycles;
  int ready_low_enable;
  int ready_low_access;
  int ready_low_space;
  int ready_low_unexplained;
  int blocked_cycles [PORTS];
  int flow_cycles;
  int flow_stalls;
  int flow_resumes;
  int flow_firings;
  longint history_cycle [8];
  bit history_ready [8];
  bit history_taken [8];
  bit history_launch [8];
  string history_places [8][PORTS];
  bit history_space [8][PORTS];
  int history_held [8][PORTS];
  int history_count;

  // Copy port statistics
  longint first_copy [PORTS];
  longint last_copy [PORTS];
  int port_copies [PORTS];
  int idle_edges [PORTS];
  int idle_run [PORTS];
  int blocked_edges [PORTS];
  int total_copies;

  longint last_register_cycle;

  // Status bits
  bit lookup_stuck;                             // the run holds the lookup stalled, so a marker waits
  bit drain_writing;
  longint drain_ack_cycle;
  longint last_no_room_cycle;                   // last edge at which a waiting marker could not enter
  bit clear_clean;
  int clear_headers;
  int status_reads [2];                         // DRAIN, PORT
  int status_judged [2];

  // Latency
  bit measure_latency;
  int latency_serial [PORTS];
  int latency_max;
  int latency_min;
  int latency_samples;

  // Previous copy port values
  bit previous_valid [PORTS];
  bit previous_ready [PORTS];
  logic [511:0] previous_header [PORTS];
  logic [63:0] previous_meta [PORTS];
  bit unexpected_reported [PORTS];
  int withdrawn_copies [PORTS];

  // COPY READY DRIVE
  typedef enum int {
    READY_HIGH,
    READY_RANDOM,
    READY_BURSTS,
    READY_PULSE
  } ready_mode_t;

  ready_mode_t ready_mode [PORTS];
  int ready_percent [PORTS];
  bit ready_hold_low [PORTS];
  int ready_run [PORTS];
  bit ready_state [PORTS];
  int ready_period [PORTS];

  function automatic void reset_port_statistics();
    for (int k = 0; k < PORTS; k++) begin
      first_copy[k] = -1;
      last_copy[k] = -1;
      port_copies[k] = 0;
      idle_edges[k] = 0;
      idle_run[k] = 0;
      blocked_edges[k] = 0;
    end
  endfunction

  function automatic int outstanding_copies();
    int count;
    count = 0;
    for (int k = 0; k < PORTS; k++)
      count += expected[k].size();
    return count;
  endfunction

  function automatic string difference(bit [511:0] got, bit [511:0] want);
    string text;
    int shown;
    text = "";
    shown = 0;
    for (int i = 0; i < 64; i++) begin
      if (got[511 - 8 * i -: 8] != want[511 - 8 * i -: 8]) begin
        if (shown < 6)
          text = {text, $sformatf(" byte %0d %02h/%02h", i, got[511 - 8 * i -: 8],
                                  want[511 - 8 * i -: 8])};
        shown++;
      end
    end
    if (shown > 6)
      text = {text, $sformatf(" and %0d more", shown - 6)};
    return text;
  endfunction

  // INGRESS TRANSFER
  function automatic void take_ingress();
    model.problem = "";
    model.take_header(in_header, in_meta, serial, cycle);
    if (model.problem != "")
      fail({"bench tables incomplete: ", model.problem});
    for (int k = 0; k < PORTS; k++)
      for (int i = 0; i < model.predicted[k].size(); i++)
        expected[k].push_back(model.predicted[k][i]);
    arrived = new();
    arrived.hit = model.last_hit;
    if (model.last_hit)
      for (int k = 0; k < PORTS; k++) begin
        bit steps [$];
        arrived.empty[k] = !model.head_valid(k, model.last_group);
        model.chain_steps(k, model.last_group, steps);
        arrived.steps[k] = steps;
      end
    if (log_ingress)
      ingress_log.push_back(cycle);
    taken_headers++;
    serial++;
  endfunction

  // COPY PORT CHECK
  // Once a header has started on a port, its further copies follow at every edge with
  // ready high. A register access may hold the stages, and a node without members may
  // cost an edge, so those are let through. A copy may fall without a transfer only in
  // a core reset and once while a write that sets DISCARD is in flight.
  function automatic void check_port(int k);
    copy_t want;
    bit reset_near;
    bit skip;
    reset_near = !core_rst_n || core_asserted || core_seen != 2'b11;

    if (model.port_strict(k) && copy_ready[k] && copy_valid[k] !== 1'b1 && expected[k].size() != 0
        && expected[k][0].index != 0 && !expected[k][0].after_empty_node && !reset_near
        && cycle - last_register_cycle > 8)
      fail($sformatf("port %0d idle inside the chain of header %0d before copy %0d of %0d", k,
                     expected[k][0].serial, expected[k][0].index, expected[k][0].count));

    skip = 0;
    if (copy_valid[k] === 1'b1 && (model.discard_phase[k] == DISCARD_ON || model.discard_withdrawn[k])) begin
      if (!unexpected_reported[k])
        fail($sformatf("copy offered on port %0d after DISCARD took effect (meta %016h)", k, copy_meta[k]));
      unexpected_reported[k] = 1;
      skip = 1;
    end else if (copy_valid[k] === 1'b1 && model.discard_unsure[k] && !reset_near) begin
      model.problem = "";
      if (!model.resolve_offer(k, copy_header[k], copy_meta[k], expected[k])) begin
        if (!unexpected_reported[k])
          fail($sformatf("copy offered on port %0d after DISCARD was cleared is none of the copies due (meta %016h)",
                         k, copy_meta[k]));
        unexpected_reported[k] = 1;
        skip = 1;
      end
      if (model.problem != "")
        fail(model.problem);
    end

    if (copy_valid[k] !== 1'b1) begin
      unexpected_reported[k] = 0;
      if (first_copy[k] >= 0)
        idle_run[k]++;
    end else if (!skip) begin
      if (expected[k].size() == 0) begin
        if (!unexpected_reported[k])
          fail($sformatf("copy offered on port %0d with none expected (meta %016h)", k, copy_meta[k]));
        unexpected_reported[k] = 1;
      end else if (measure_latency && expected[k][0].index == 0 && !expected[k][0].after_empty_node
                   && expected[k][0].serial != latency_serial[k]) begin
        int latency;
        latency_serial[k] = expected[k][0].serial;
        latency = int'(cycle - 1 - expected[k][0].taken_cycle);
        latency_samples++;
        if (latency > latency_max)
          latency_max = latency;
        if (latency < latency_min)
          latency_min = latency;
      end

      if (copy_ready[k] && expected[k].size() != 0) begin
        want = expected[k].pop_front();
        if (copy_header[k] !== want.header)
          fail($sformatf("port %0d header %0d copy %0d of %0d:%s", k, want.serial, want.index,
                         want.count, difference(copy_header[k], want.header)));
        if (copy_meta[k] !== want.meta)
          fail($sformatf("port %0d header %0d copy %0d meta %016h, expected %016h", k,
                         want.serial, want.index, copy_meta[k], want.meta));
        model.count_copy(k);
        total_copies++;
        if (first_copy[k] < 0)
          first_copy[k] = cycle;
        else
          idle_edges[k] += idle_run[k];
        idle_run[k] = 0;
        last_copy[k] = cycle;
        port_copies[k]++;
      end else if (!copy_ready[k]) begin
        blocked_edges[k]++;
      end
    end

    if (previous_valid[k] && !previous_ready[k] && !reset_near) begin
      if (copy_valid[k] !== 1'b1 && model.withdraw_allowed(k)) begin
        model.discard_withdrawn[k] = 1;
        withdrawn_copies[k]++;
        if (expected[k].size() != 0)
          model.discard_copy(k, expected[k].pop_front());
      end else if (copy_valid[k] !== 1'b1)
        fail($sformatf("copy on port %0d withdrawn before it was taken", k));
      else if (copy_header[k] !== previous_header[k] || copy_meta[k] !== previous_meta[k])
        fail($sformatf("copy on port %0d changed while waiting for ready", k));
    end
    previous_valid[k] = (copy_valid[k] === 1'b1);
    previous_ready[k] = copy_ready[k];
    previous_header[k] = copy_header[k];
    previous_meta[k] = copy_meta[k];
  endfunction

  // INGRESS FLOW CONTROL CHECK
  // in_ready may be low only for a reason that the specification states. A slice without
  // space is judged from the places counted here. Register accesses that hold the lookup or
  // the walk, and drain markers, are not timed by the bench, so the count stops at such an
  // access and starts again from an empty block.
  function automatic void record_flow();
    int slot;
    slot = history_count % 8;
    history_cycle[slot] = cycle;
    history_ready[slot] = (in_ready === 1'b1);
    history_taken[slot] = (arrived != null);
    history_launch[slot] = (flow.launch != null);
    for (int k = 0; k < PORTS; k++) begin
      history_places[slot][k] = flow.places_text(k);
      history_space[slot][k] = flow.space[k];
      history_held[slot][k] = flow.held[k];
    end
    history_count++;
  endfunction

  function automatic void report_flow(string message);
    string text;
    flow_firings++;
    $error("ingress flow control: cycle %0d (%0t): %s", cycle, $realtime, message);
    $display("  cycle   in_ready taken launch  slice places (landing/head/buffer), space flag, held");
    for (int i = (history_count > 6 ? history_count - 6 : 0); i < history_count; i++) begin
      int slot;
      slot = i % 8;
      text = $sformatf("  %0d %0b %0b %0b ", history_cycle[slot], history_ready[slot], history_taken[slot],
                       history_launch[slot]);
      for (int k = 0; k < PORTS; k++)
        text = {text, $sformatf(" %0d:%s %0b %0d", k, history_places[slot][k], history_space[slot][k],
                                history_held[slot][k])};
      $display("%s", text);
    end
  endfunction

  function automatic void check_flow();
    bit ready [PORTS];
    bit in_reset;
    int firings_before;
    firings_before = flow_firings;
    in_reset = core_asserted || core_seen != 2'b11;
    if (in_reset)
      flow_active = 0;
    if (traffic_access) begin
      flow_active = 0;
      access_quiet = 0;
    end else begin
      access_quiet++;
    end

    if (flow_active)
      record_flow();

    // Stated reasons
    if (in_ready !== 1'b1) begin
      ready_low_cycles++;
      if (in_reset || enable_low || ctrl_writing) begin
        ready_low_enable++;
      end else if (!flow_active) begin
        ready_low_access++;
      end else if (flow.skid != null) begin
        ready_low_space++;
      end else begin
        string text;
        ready_low_unexplained++;
        text = "";
        for (int k = 0; k < PORTS; k++)
          text = {text, $sformatf(" %0d:%s flag %0b", k, flow.places_text(k), flow.space[k])};
        report_flow($sformatf("in_ready low with no stated reason, ingress skid empty, launch %0b, slices%s",
                              flow.launch != null, text));
      end
    end

    // Count one edge
    if (flow_active) begin
      if (in_ready === 1'b1 && flow.skid != null)
        report_flow("in_ready high while the counted ingress skid entry is full");
      // A discarding port counts as ready and offers nothing
      for (int k = 0; k < PORTS; k++) begin
        bit discarding;
        discarding = model.discard_phase[k] == DISCARD_ON;
        ready[k] = copy_ready[k] || discarding;
        if ((copy_valid[k] === 1'b1) != (flow.copy_valid[k] && !discarding))
          report_flow($sformatf("copy%0d_valid %0b where the count gives %0b", k, copy_valid[k] === 1'b1,
                                flow.copy_valid[k] && !discarding));
      end
      flow_cycles++;
      flow_stalls += int'(!flow.all_space());
      for (int k = 0; k < PORTS; k++)
        blocked_cycles[k] += int'(!flow.space[k]);
      flow.step(arrived, ready);
      if (flow.problem != "") begin
        report_flow(flow.problem);
        flow.problem = "";
      end
      // Once out of step every cycle reports, so the count stops after each 50 reports
      // and starts again at the next empty block.
      if (flow_firings / 50 != firings_before / 50)
        flow_active = 0;
    end

    // Start again from an empty block
    transfer_quiet = (arrived != null) ? 0 : transfer_quiet + 1;
    arrived = null;
    if (!flow_active && !in_reset && core_checking && access_quiet > 32 && transfer_quiet > 24
        && outstanding_copies() == 0) begin
      bit quiet;
      quiet = 1;
      for (int k = 0; k < PORTS; k++)
        quiet &= (copy_valid[k] === 1'b0);
      if (quiet) begin
        flow.clear();
        flow_active = 1;
        flow_resumes++;
      end
    end
  endfunction

  // WAITING MARKER
  // A waiting marker enters at the first cycle in which the ingress can take it without a
  // header transfer. After two such edges past the acknowledge of the last DRAIN write,
  // WAITING is known to be 0.
  function automatic bit block_quiet();
    bit quiet;
    quiet = !core_asserted && core_seen == 2'b11 && ingress_queue.size() == 0 && !presented
            && transfer_quiet > 24 && outstanding_copies() == 0;
    for (int k = 0; k < PORTS; k++)
      quiet &= (copy_valid[k] === 1'b0);
    return quiet;
  endfunction

  // Only edges after the acknowledge count, so the edges are looked at only while the
  // model does not know the bit.
  function automatic void settle_marker();
    longint since;
    if (model.marker_waiting == STATUS_CLEAR || drain_writing || lookup_stuck)
      return;
    if (!(in_ready === 1'b1 && in_valid !== 1'b1) && !block_quiet())
      last_no_room_cycle = cycle;
    since = (last_no_room_cycle > drain_ack_cycle) ? last_no_room_cycle : drain_ack_cycle;
    if (cycle - since >= 2)
      model.marker_waiting = STATUS_CLEAR;
  endfunction

  // Reserved bits read 0. A status bit is judged when the model knows it at both ends of
  // the read, and a value seen while the model does not know it is kept where it holds.
  function automatic void check_status(bit [15:0] address, bit [31:0] data, status_t start);
    bit [31:0] mask;
    status_t finish;
    bit seen;
    string name;
    finish = model.status_of(address, mask);
    name = (address == ADDRESS_DRAIN) ? "DRAIN.WAITING" : $sformatf("slice %0d PORT.DISCARDED", address[14:12]);
    if (address == ADDRESS_DRAIN && data[31:9] != 0)
      fail($sformatf("DRAIN read %08h, bits 31:9 not zero", data));
    if (address != ADDRESS_DRAIN && data[31:2] != 0)
      fail($sformatf("slice %0d PORT read %08h, bits 31:2 not zero", address[14:12], data));
    seen = (data & mask) != 0;
    status_reads[address != ADDRESS_DRAIN]++;
    if (start != finish)
      return;
    status_judged[address != ADDRESS_DRAIN] += int'(finish != STATUS_EITHER);
    if (finish != STATUS_EITHER) begin
      if (seen != (finish == STATUS_SET))
        fail($sformatf("%s read %0b, expected %0b (register %04h read %08h)", name, seen, finish == STATUS_SET,
                       address, data));
    end else if (address == ADDRESS_DRAIN && !seen) begin
      model.marker_waiting = STATUS_CLEAR;
    end else if (address != ADDRESS_DRAIN && seen) begin
      model.slice_discarded[int'(address[14:12])] = STATUS_SET;
    end
  endfunction

  // CORE MONITOR
  always @(posedge core_clk) begin
    if (reg_req === 1'b1 || reg_ack === 1'b1)
      last_register_cycle = cycle;
    if (core_checking) begin
      if (core_asserted) begin
        if (in_ready !== 1'b0)
          fail("in_ready high while the core is in reset");
        for (int k = 0; k < PORTS; k++)
          if (copy_valid[k] !== 1'b0)
            fail($sformatf("copy%0d_valid high while the core is in reset", k));
      end else if (enable_low && in_ready === 1'b1) begin
        fail("in_ready high while CTRL.ENABLE is 0");
      end

      if (in_valid && in_ready === 1'b1)
        take_ingress();
      for (int k = 0; k < PORTS; k++)
        check_port(k);
      check_flow();
      settle_marker();
    end

    core_seen = {core_seen[0], core_rst_n};
    if (!core_seen[1] && !core_asserted) begin
      core_asserted = 1;
      core_checking = 1;
      core_resets++;
      for (int k = 0; k < PORTS; k++) begin
        expected[k].delete();
        previous_valid[k] = 0;
      end
      model.core_reset();
      lookup_stuck = 0;
      if (drain_writing)
        model.marker_waiting = STATUS_EITHER;
      if (!enable_pending)
        enable_low = 1;
    end else if (core_seen[1] && core_asserted) begin
      core_asserted = 0;
    end
    cycle++;
  end

  // INGRESS DRIVE
  always @(posedge core_clk) begin
    if (presented && in_ready === 1'b1)
      presented = 0;
    if (!presented) begin
      if (ingress_queue.size() != 0 && !chance(ingress_gap_percent)) begin
        stimulus_t item;
        item = ingress_queue.pop_front();
        in_valid <= 1'b1;
        in_header <= item.header;
        in_meta <= item.meta;
        presented = 1;
      end else begin
        in_valid <= 1'b0;
      end
    end
  end

  // COPY READY DRIVE
  always @(posedge core_clk) begin
    for (int k = 0; k < PORTS; k++) begin
      bit next;
      case (ready_mode[k])
        READY_RANDOM: next = chance(ready_percent[k]);
        READY_BURSTS: begin
          if (ready_run[k] <= 0) begin
            ready_state[k] = chance(ready_percent[k]);
            if (ready_state[k])
              ready_run[k] = random_between(1, 24);
            else if (chance(3))
              ready_run[k] = random_between(100, 400);
            else
              ready_run[k] = random_between(1, 10);
          end
          ready_run[k]--;
          next = ready_state[k];
        end
        READY_PULSE: begin
          next = ready_run[k] <= 0;
          ready_run[k] = next ? ready_period[k] - 1 : ready_run[k] - 1;
        end
        default: next = 1'b1;
      endcase
      copy_ready[k] <= next && !ready_hold_low[k];
    end
  end

  // REGISTER PORT MONITOR
  bit request_previous;
  bit ack_previous;
  bit request_acknowledged;
  logic [31:0] rdata_previous;

  always @(posedge reg_clk) begin
    if (trace_registers && (reg_req !== request_previous || (reg_ack === 1'b1) != ack_previous || !reg_rst_n))
      $display("register port at %0t: pin %0b asserted %0b req %0b ack %0b write %0b address %04h data %08h",
               $realtime, reg_rst_n, reg_asserted, reg_req, reg_ack, reg_write, reg_addr,
               reg_write ? reg_wdata : reg_rdata);
    if (reg_checking) begin
      if (reg_asserted && reg_ack !== 1'b0)
        fail("reg_ack high while the register port is in reset");
      if (reg_ack === 1'b1 && !ack_previous) begin
        if (!reg_req)
          fail("reg_ack rose with no request");
        else if (request_acknowledged)
          fail("second reg_ack for one request");
        request_acknowledged = 1;
      end
      if (reg_ack === 1'b0 && ack_previous && reg_req && !reg_asserted)
        fail("reg_ack fell while reg_req was high");
      if (reg_ack === 1'b1 && ack_previous && !reg_write && reg_rdata !== rdata_previous)
        fail("reg_rdata changed while reg_ack was high");
      if (reg_req && !request_previous)
        request_acknowledged = 0;
    end
    request_previous = reg_req;
    ack_previous = (reg_ack === 1'b1);
    rdata_previous = reg_rdata;

    reg_low_edges = reg_rst_n ? 0 : reg_low_edges + 1;
    reg_seen = {reg_seen[0], reg_rst_n};
    if (!reg_seen[1] && !reg_asserted) begin
      reg_asserted = 1;
      reg_checking = 1;
      reg_resets++;
      request_acknowledged = 0;
    end else if (reg_seen[1] && reg_asserted) begin
      reg_asserted = 0;
    end
  end

  // REGISTER HOST
  realtime host_time;
  int register_accesses;

  typedef enum int {
    ACCESS_DONE,
    ACCESS_CUT
  } access_result_t;

  // The host changes its outputs a nanosecond after the edge at which it decides, so
  // that no flop samples them at that same edge. The host itself is reset from the edge
  // at which the block counts its reset as asserted, so it keeps the request up to then.
  task automatic register_access(input bit write, input bit [15:0] address, input bit [31:0] data,
                                 output logic [31:0] read_data, output access_result_t result);
    int waited;
    int low_edges;
    bit raised_in_reset;
    read_data = '0;
    if ($realtime != host_time) begin
      @(posedge reg_clk);
      host_time = $realtime;
    end
    if (!reg_rst_n) begin
      @(posedge reg_clk);
      host_time = $realtime;
      result = ACCESS_CUT;
      return;
    end
    #1;
    reg_addr = address;
    reg_write = write;
    reg_wdata = data;
    reg_req = 1'b1;
    register_accesses++;
    raised_in_reset = core_asserted;

    waited = 0;
    low_edges = 0;
    forever begin
      @(posedge reg_clk);
      host_time = $realtime;
      low_edges = reg_rst_n ? 0 : low_edges + 1;
      if (low_edges >= 2) begin
        #1;
        reg_req = 1'b0;
        result = ACCESS_CUT;
        return;
      end
      if (reg_ack === 1'b1)
        break;
      waited++;
      if (waited > 4000) begin
        fail($sformatf("no reg_ack for access to %04h", address));
        #1;
        reg_req = 1'b0;
        result = ACCESS_CUT;
        return;
      end
    end
    if (raised_in_reset && core_asserted)
      fail($sformatf("access to %04h acknowledged while the core is in reset", address));
    if (write && port_address(address)) begin
      model.finish_port_write(int'(address[14:12]), data[0], serial);
      if (data[1])
        model.clear_discarded(int'(address[14:12]), clear_clean && taken_headers == clear_headers, serial);
    end
    if (write && address == ADDRESS_DRAIN) begin
      drain_writing = 0;
      drain_ack_cycle = cycle;
      model.marker_waiting = lookup_stuck ? STATUS_SET : STATUS_EITHER;
    end
    read_data = reg_rdata;
    #1;
    reg_req = 1'b0;

    waited = 0;
    forever begin
      @(posedge reg_clk);
      host_time = $realtime;
      low_edges = reg_rst_n ? 0 : low_edges + 1;
      if (low_edges >= 2 || reg_ack !== 1'b1)
        break;
      waited++;
      if (waited > 4000) begin
        fail($sformatf("reg_ack stuck high after access to %04h", address));
        break;
      end
    end
    result = ACCESS_DONE;
  endtask

  // A write cut by the register reset is performed at most once, so the words and rows it
  // may have touched are marked unknown until they are read back.
  task automatic forget_cut_write(bit [15:0] address);
    ram_word_t location;
    location = decode_ram(address);
    if (location.kind == RAM_NONE)
      return;
    if (location.word < location.last_word)
      model.forget_staging(location.slice, location.word);
    else
      model.set_ram_row(location, model.ram_row(location), 0);
  endtask

  // One process performs every access, so that each caller only queues a request and
  // waits for its turn.
  typedef enum int {
    HOST_WRITE,
    HOST_RAW_WRITE,
    HOST_READ,
    HOST_CHECK,
    HOST_EXPECT
  } host_kind_t;

  typedef struct {
    host_kind_t kind;
    bit [15:0] address;
    bit [31:0] data;
  } host_request_t;

  host_request_t host_queue [$];
  int host_issued;
  int host_served;
  event host_finished;
  logic [31:0] host_data;
  access_result_t host_result;

  // Table RAMs hold the lookup or the walk, and a drain write inserts a marker. Unnamed
  // addresses among the tables are taken as table accesses too. A PORT write changes the
  // output stage at an edge that the bench cannot see.
  function automatic bit holds_traffic(bit write, bit [15:0] address);
    if (address == ADDRESS_DRAIN)
      return write;
    if (address >= SLICE_BASE && address[11:0] == SLICE_PORT)
      return write;
    if (address >= SLICE_BASE)
      return address[11:0] < SLICE_COPIES;
    return address >= KEY_A_BASE;
  endfunction

  function automatic bit port_address(bit [15:0] address);
    return address >= SLICE_BASE && address[11:0] == SLICE_PORT;
  endfunction

  task automatic serve(host_request_t request);
    logic [31:0] data;
    bit [31:0] want;
    access_result_t result;
    bit write;
    bit [31:0] status_mask;
    status_t status_before;
    write = (request.kind == HOST_WRITE || request.kind == HOST_RAW_WRITE);
    status_before = model.status_of(request.address, status_mask);
    if (write && request.address == ADDRESS_DRAIN) begin
      drain_writing = 1;
      model.marker_waiting = STATUS_EITHER;
    end
    // A clear of DISCARDED is clean when the port can have no discard unresolved or in flight
    if (write && port_address(request.address) && request.data[1]) begin
      int slice;
      slice = int'(request.address[14:12]);
      clear_clean = (model.discard_phase[slice] == DISCARD_OFF && !model.discard_unsure[slice])
                    || expected[slice].size() == 0;
      clear_headers = taken_headers;
    end
    if (request.kind == HOST_WRITE && request.address == ADDRESS_CTRL && request.data[0]) begin
      enable_pending = 1;
      enable_low = 0;
    end
    ctrl_writing = write && request.address == ADDRESS_CTRL;
    traffic_access = holds_traffic(write, request.address);
    if (write && port_address(request.address))
      model.start_port_write(int'(request.address[14:12]), request.data[0]);
    register_access(write, request.address, request.data, data, result);
    ctrl_writing = 0;
    traffic_access = 0;
    host_data = data;
    host_result = result;
    if (result != ACCESS_DONE && write && request.address == ADDRESS_DRAIN) begin
      drain_writing = 0;
      drain_ack_cycle = cycle + 16;
      model.marker_waiting = STATUS_EITHER;
    end
    if (result != ACCESS_DONE && write && port_address(request.address) && request.data[1])
      model.clear_discarded(int'(request.address[14:12]), 0, serial);
    if (result == ACCESS_DONE && !write && status_mask != 0)
      check_status(request.address, data, status_before);
    case (request.kind)
      HOST_WRITE: begin
        if (request.address == ADDRESS_CTRL) begin
          enable_pending = 0;
          if (!request.data[0])
            enable_low = 1;
        end
        if (result == ACCESS_DONE)
          model.write_register(request.address, request.data);
        else
          forget_cut_write(request.address);
      end
      HOST_CHECK: begin
        if (result == ACCESS_DONE && model.read_register(request.address, want)
            && (data & ~status_mask) !== (want & ~status_mask))
          fail($sformatf("register %04h read %08h, expected %08h", request.address, data, want));
      end
      HOST_EXPECT: begin
        if (result == ACCESS_DONE && data !== request.data)
          fail($sformatf("register %04h read %08h, expected %08h", request.address, data, request.data));
      end
      default: ;
    endcase
  endtask

  initial begin
    host_request_t request;
    wait (configured);
    forever begin
      wait (host_queue.size() != 0);
      request = host_queue.pop_front();
      serve(request);
      host_served++;
      -> host_finished;
    end
  end

  task automatic host(input host_kind_t kind, input bit [15:0] address, input bit [31:0] data);
    int ticket;
    host_request_t request;
    request.kind = kind;
    request.address = address;
    request.data = data;
    host_queue.push_back(request);
    host_issued++;
    ticket = host_issued;
    while (host_served < ticket)
      @(host_finished);
  endtask

  task automatic register_write(bit [15:0] address, bit [31:0] data);
    host(HOST_WRITE, address, data);
  endtask

  task automatic register_read(input bit [15:0] address, output bit [31:0] data,
                               output access_result_t result);
    host(HOST_READ, address, '0);
    data = host_data;
    result = host_result;
  endtask

  // Checked against the model where known
  task automatic register_check(bit [15:0] address);
    host(HOST_CHECK, address, '0);
  endtask

  task automatic register_expect(bit [15:0] address, bit [31:0] want);
    host(HOST_EXPECT, address, want);
  endtask

  // ROW WRITES
  function automatic int row_words(ram_kind_t kind);
    case (kind)
      RAM_KEY_A, RAM_KEY_B, RAM_TEMPLATE: return 8;
      RAM_NODE: return 4;
      default: return 2;
    endcase
  endfunction

  function automatic bit [15:0] row_address(ram_kind_t kind, int slice, int row, int word);
    case (kind)
      RAM_KEY_A: return key_a_address(row, word);
      RAM_KEY_B: return key_b_address(row, word);
      RAM_MLID: return mlid_address(row, word);
      RAM_HEAD: return head_address(slice, row, word);
      RAM_NODE: return node_address(slice, row, word);
      default: return template_address(slice, row, word);
    endcase
  endfunction

  // Words that the staging register already holds are skipped unless the whole row is
  // asked for.
  task automatic perform_row_write(ram_kind_t kind, int slice, int row, bit [255:0] value, bit whole);
    int words;
    int level;
    words = row_words(kind);
    level = (kind == RAM_KEY_A || kind == RAM_KEY_B || kind == RAM_MLID) ? -1 : slice;
    for (int w = 0; w < words - 1; w++)
      if (whole || !model.staging_known(level, w) || model.staging_word(level, w) != value[32 * w +: 32])
        register_write(row_address(kind, slice, row, w), value[32 * w +: 32]);
    register_write(row_address(kind, slice, row, words - 1), value[32 * (words - 1) +: 32]);
  endtask

  // Only rows that differ from what the block is known to hold are written.
  task automatic load_row(ram_kind_t kind, int slice, int row, bit [255:0] value);
    ram_word_t location;
    location.kind = kind;
    location.slice = slice;
    location.row = row;
    location.word = 0;
    location.last_word = row_words(kind) - 1;
    if (model.ram_row_known(location) && model.ram_row(location) == value)
      return;
    perform_row_write(kind, slice, row, value, 0);
  endtask

  task automatic perform_load();
    int first_access;
    if (tables.problem != "")
      fail({"bench tables: ", tables.problem});
    first_access = register_accesses;
    for (int s = 0; s < SETS; s++)
      if (tables.set_used[s]) begin
        load_row(RAM_KEY_B, -1, s, tables.want_key_b[s]);
        load_row(RAM_KEY_A, -1, s, tables.want_key_a[s]);
        load_row(RAM_MLID, -1, s, 256'(tables.want_mlid[s]));
      end
    for (int k = 0; k < PORTS; k++) begin
      for (int s = 0; s < SETS; s++)
        if (tables.set_used[s])
          load_row(RAM_HEAD, k, s, 256'(tables.want_head[k][s]));
      for (int n = 0; n < NODES; n++)
        if (tables.node_used[k][n])
          load_row(RAM_NODE, k, n, 256'(tables.want_node[k][n]));
      for (int t = 0; t < TEMPLATES; t++)
        if (tables.template_used[k][t])
          load_row(RAM_TEMPLATE, k, t, tables.want_template[k][t]);
    end
    $display("tables loaded with %0d register accesses by cycle %0d", register_accesses - first_access, cycle);
  endtask

  // Row writes and table loads are also served by one process each.
  typedef struct {
    bit load;
    ram_kind_t kind;
    int slice;
    int row;
    bit [255:0] value;
    bit whole;
  } row_request_t;

  row_request_t row_queue [$];
  int row_issued;
  int row_served;
  event row_finished;

  initial begin
    row_request_t request;
    wait (configured);
    forever begin
      wait (row_queue.size() != 0);
      request = row_queue.pop_front();
      if (request.load)
        perform_load();
      else
        perform_row_write(request.kind, request.slice, request.row, request.value, request.whole);
      row_served++;
      -> row_finished;
    end
  end

  task automatic row_service(row_request_t request);
    int ticket;
    row_queue.push_back(request);
    row_issued++;
    ticket = row_issued;
    while (row_served < ticket)
      @(row_finished);
  endtask

  task automatic write_row(ram_kind_t kind, int slice, int row, bit [255:0] value, bit whole);
    row_request_t request;
    request.load = 0;
    request.kind = kind;
    request.slice = slice;
    request.row = row;
    request.value = value;
    request.whole = whole;
    row_service(request);
  endtask

  task automatic load_tables();
    row_request_t request;
    request.load = 1;
    request.kind = RAM_NONE;
    request.slice = 0;
    request.row = 0;
    request.value = '0;
    request.whole = 0;
    row_service(request);
  endtask

  task automatic check_row(ram_kind_t kind, int slice, int row);
    for (int w = 0; w < row_words(kind); w++)
      register_check(row_address(kind, slice, row, w));
  endtask

  // Members of a group on one port
  function automatic int member_count(int slice, int group);
    member_t members [$];
    bit after_empty [$];
    model.chain_members(slice, {8'(tables.groups[group].set), 2'(tables.groups[group].way)}, members, after_empty);
    return members.size();
  endfunction

  function automatic void send(stimulus_t item);
    if (tables.problem != "") begin
      fail({"bench tables: ", tables.problem});
      tables.problem = "";
    end
    ingress_queue.push_back(item);
  endfunction

  function automatic void send_group(int group);
    send(tables.make_header(group, -1));
  endfunction

  // BACKGROUND TRAFFIC
  bit traffic_on;
  int traffic_groups [$];
  int traffic_miss_percent;

  always @(posedge core_clk) begin
    if (traffic_on && ingress_queue.size() < 4 && traffic_groups.size() != 0) begin
      if (chance(traffic_miss_percent)) begin
        int group;
        group = traffic_groups[random_below(traffic_groups.size())];
        case (random_below(3))
          0: send(tables.make_none_header(tables.groups[group].set));
          1: send(tables.make_miss_header(tables.groups[group].set, 2'(random_below(3))));
          default: send(tables.make_near_miss_header(group));
        endcase
      end else begin
        send_group(traffic_groups[random_below(traffic_groups.size())]);
      end
    end
  end

  // WAITS
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Copies due on ports that take them in order, and on ports that may have discarded them
  function automatic int strict_outstanding();
    int count;
    count = 0;
    for (int k = 0; k < PORTS; k++)
      if (model.port_strict(k))
        count += expected[k].size();
    return count;
  endfunction

  function automatic int unsure_outstanding();
    return outstanding_copies() - strict_outstanding();
  endfunction

  function automatic void flush_discards();
    for (int k = 0; k < PORTS; k++)
      if (!model.port_strict(k)) begin
        model.problem = "";
        model.flush_port(k, expected[k]);
        if (model.problem != "")
          fail(model.problem);
      end
  endfunction

  // A discarding port shows nothing, so its copies are counted as discarded once its walk
  // has had two cycles for each of them.
  task automatic drain_traffic(int limit);
    int waited;
    int extra;
    bit stuck;
    waited = 0;
    stuck = 0;
    forever begin
      while (ingress_queue.size() != 0 || presented || strict_outstanding() != 0) begin
        @(posedge core_clk);
        waited++;
        if (waited > limit) begin
          string text;
          text = "";
          for (int k = 0; k < PORTS; k++)
            text = {text, $sformatf(" %0d", expected[k].size())};
          fail($sformatf("traffic did not drain: %0d headers waiting, copies outstanding per port:%s",
                         ingress_queue.size() + int'(presented), text));
          for (int k = 0; k < PORTS; k++)
            expected[k].delete();
          ingress_queue.delete();
          stuck = 1;
          break;
        end
      end
      if (stuck || unsure_outstanding() == 0)
        break;
      extra = 2 * unsure_outstanding() + 64;
      wait_cycles(extra);
      waited += extra;
      if (strict_outstanding() == 0)
        break;
    end
    flush_discards();
    wait_cycles(40);
  endtask

  // Drain, then settle for stray copies
  int idle_limit;
  int idle_requests;
  int idle_served;
  event idle_finished;

  initial begin
    wait (configured);
    forever begin
      wait (idle_requests > idle_served);
      drain_traffic(idle_limit);
      idle_served++;
      -> idle_finished;
    end
  end

  task automatic wait_idle(int limit);
    idle_limit = limit;
    idle_requests++;
    while (idle_served < idle_requests)
      @(idle_finished);
  endtask

  task automatic wait_core_release();
    int highs;
    highs = 0;
    while (highs < 2) begin
      @(posedge core_clk);
      highs = core_rst_n ? highs + 1 : 0;
    end
  endtask

  task automatic wait_reg_release();
    int highs;
    highs = 0;
    while (highs < 2) begin
      @(posedge reg_clk);
      host_time = $realtime;
      highs = reg_rst_n ? highs + 1 : 0;
    end
  endtask

  // RESET PULSES
  // Pins change at a random point inside a cycle, away from the edges, so that exactly
  // the given number of edges sees them low.
  task automatic pulse_core_reset(int cycles);
    int phase_ps;
    @(posedge core_clk);
    phase_ps = random_between(30, int'(period_ns * 1000.0) - 30);
    #(phase_ps * 0.001);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #(phase_ps * 0.001);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_reg_reset(int cycles);
    int phase_ps;
    @(posedge reg_clk);
    phase_ps = random_between(100, int'(reg_period_ns * 1000.0) - 100);
    #(phase_ps * 0.001);
    reg_rst_n = 1'b0;
    repeat (cycles) @(posedge reg_clk);
    #(phase_ps * 0.001);
    reg_rst_n = 1'b1;
  endtask

  // Both pins fall together, and each is released after its own number of cycles.
  task automatic pulse_both_resets(int cycles);
    int core_phase_ps;
    int reg_phase_ps;
    @(posedge core_clk);
    core_phase_ps = random_between(30, int'(period_ns * 1000.0) - 30);
    reg_phase_ps = random_between(100, int'(reg_period_ns * 1000.0) - 100);
    #(core_phase_ps * 0.001);
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #(core_phase_ps * 0.001);
    core_rst_n = 1'b1;
    wait (reg_low_edges >= cycles);
    #(reg_phase_ps * 0.001);
    reg_rst_n = 1'b1;
  endtask

  // RESET AGENTS
  // Each pin has a process of its own, so that a run can start a pulse and carry on with
  // its register accesses. A pulse may first wait for the next request and then for a
  // number of cycles of its own clock.
  typedef struct {
    bit after_request;
    bit both;
    int delay;
    int cycles;
  } pulse_t;

  pulse_t core_pulse;
  pulse_t reg_pulse;
  int core_pulses_asked;
  int core_pulses_done;
  int reg_pulses_asked;
  int reg_pulses_done;
  event pulse_finished;

  initial begin
    wait (configured);
    forever begin
      wait (core_pulses_asked > core_pulses_done);
      if (core_pulse.after_request)
        wait (reg_req === 1'b1);
      repeat (core_pulse.delay) @(posedge core_clk);
      if (core_pulse.both)
        pulse_both_resets(core_pulse.cycles);
      else
        pulse_core_reset(core_pulse.cycles);
      core_pulses_done++;
      -> pulse_finished;
    end
  end

  initial begin
    wait (configured);
    forever begin
      wait (reg_pulses_asked > reg_pulses_done);
      if (reg_pulse.after_request)
        wait (reg_req === 1'b1);
      repeat (reg_pulse.delay) @(posedge reg_clk);
      pulse_reg_reset(reg_pulse.cycles);
      reg_pulses_done++;
      -> pulse_finished;
    end
  end

  function automatic void start_core_reset(int delay, int cycles, bit after_request, bit both);
    core_pulse.after_request = after_request;
    core_pulse.both = both;
    core_pulse.delay = delay;
    core_pulse.cycles = cycles;
    core_pulses_asked++;
  endfunction

  function automatic void start_reg_reset(int delay, int cycles, bit after_request);
    reg_pulse.after_request = after_request;
    reg_pulse.both = 0;
    reg_pulse.delay = delay;
    reg_pulse.cycles = cycles;
    reg_pulses_asked++;
  endfunction

  function automatic bit pulses_running();
    return core_pulses_done < core_pulses_asked || reg_pulses_done < reg_pulses_asked;
  endfunction

  task automatic wait_pulses();
    while (pulses_running())
      @(pulse_finished);
  endtask

  task automatic power_up();
    wait_cycles(24);
    #(period_ns * 0.41);
    core_rst_n = 1'b1;
    while (reg_low_edges < 12)
      @(posedge core_clk);
    #(reg_period_ns * 0.37);
    reg_rst_n = 1'b1;
    wait_core_release();
    wait_reg_release();
    if (!core_checking || !reg_checking)
      fail("reset tracking did not start");
  endtask

  // COMMON CHECKS
  task automatic check_counters();
    register_check(ADDRESS_HEADERS);
    register_check(ADDRESS_HITS);
    register_check(ADDRESS_MISSES);
    for (int k = 0; k < PORTS; k++) begin
      register_check(slice_address(k, SLICE_COPIES));
      register_check(slice_address(k, SLICE_HEADERS));
      register_check(slice_address(k, SLICE_EMPTY));
    end
  endtask

  task automatic enable_traffic();
    register_write(ADDRESS_CTRL, 32'h1);
  endtask

  function automatic void all_ready(ready_mode_t mode, int percent);
    for (int k = 0; k < PORTS; k++) begin
      ready_mode[k] = mode;
      ready_percent[k] = percent;
      ready_hold_low[k] = 0;
      ready_run[k] = 0;
    end
  endfunction

  function automatic real port_rate(int k);
    if (port_copies[k] == 0)
      return 0.0;
    return 100.0 * real'(port_copies[k]) / real'(last_copy[k] - first_copy[k] + 1);
  endfunction

  // Ingress rate inside a margin
  function automatic real ingress_rate(int margin);
    int first;
    int last;
    first = margin;
    last = ingress_log.size() - 1 - margin;
    if (last <= first)
      return 0.0;
    return 100.0 * real'(last - first) / real'(ingress_log[last] - ingress_log[first]);
  endfunction

  // Unbroken copy stream
  function automatic void expect_continuous(int k, string what);
    if (port_copies[k] == 0)
      fail($sformatf("%s: no copies on port %0d", what, k));
    else if (idle_edges[k] != 0 || blocked_edges[k] != 0)
      fail($sformatf("%s: port %0d idle at %0d edges between copies (%0d copies in %0d edges)", what,
                     k, idle_edges[k], port_copies[k], last_copy[k] - first_copy[k] + 1));
  endfunction

  // LINE RATE
  task automatic test_line_rate();
    int node_first [PORTS];
    int node_second [PORTS];
    int sets [4];
    real rate;
    tables.make_templates(2);
    for (int s = 0; s < 4; s++)
      sets[s] = tables.next_set();
    for (int g = 0; g < 8; g++)
      void'(tables.add_group(2'(g % 3), sets[g / 4], g % 4));
    for (int k = 0; k < PORTS; k++) begin
      member_t member;
      node_first[k] = tables.take_node(k);
      node_second[k] = tables.take_node(k);
      member = tables.new_member(k);
      member.template_index = 6'(tables.template_index[0]);
      tables.set_node(k, node_first[k], member, tables.no_member(), 0, 1);
      member = tables.new_member(k);
      member.template_index = 6'(tables.template_index[1]);
      tables.set_node(k, node_second[k], tables.no_member(), member, 0, 1);
      for (int g = 0; g < 8; g++)
        tables.set_head(k, g, 1, (g + k) % 2 ? node_second[k] : node_first[k]);
    end
    load_tables();
    enable_traffic();

    all_ready(READY_HIGH, 100);
    reset_port_statistics();
    log_ingress = 1;
    for (int i = 0; i < 2000; i++)
      send_group(random_below(8));
    wait_idle(4000);
    log_ingress = 0;

    rate = ingress_rate(100);
    $display("FIGURE ingress_rate_pct %0.2f", rate);
    if (rate < 100.0)
      fail($sformatf("ingress rate %0.2f%% with one member on every port", rate));
    for (int k = 0; k < PORTS; k++)
      expect_continuous(k, "line rate");
    check_counters();
  endtask

  // LATENCY
  // A node without members costs the walk an edge, so a first copy behind one is left out
  // of the figure.
  task automatic test_latency();
    int sets [4];
    tables.make_templates(2);
    for (int s = 0; s < 4; s++)
      sets[s] = tables.next_set();
    for (int g = 0; g < 8; g++) begin
      int group;
      group = tables.add_group(2'(g % 3), sets[g / 4], g % 4);
      for (int k = 0; k < PORTS; k++)
        if (k == g % PORTS)
          tables.build_chain(k, group, '{tables.new_member(k)});
        else
          tables.random_chain(k, group, 3, 20);
    end
    load_tables();
    enable_traffic();
    all_ready(READY_HIGH, 100);

    measure_latency = 1;
    for (int g = 0; g < 8; g++)
      for (int l2 = 0; l2 < 4; l2++) begin
        send(tables.make_header(g, l2));
        wait_idle(200);
      end

    // Ready low on every port
    // Ready rises only long after the first copy is due, and the copy must still be
    // offered after edge 10.
    for (int g = 0; g < 8; g++) begin
      for (int k = 0; k < PORTS; k++)
        ready_hold_low[k] = 1;
      send(tables.make_header(g, -1));
      wait_cycles(40);
      for (int k = 0; k < PORTS; k++)
        ready_hold_low[k] = 0;
      wait_idle(200);
    end

    for (int i = 0; i < 4; i++) begin
      send(tables.make_miss_header(sets[i % 2], 2'(i % 3)));
      send(tables.make_none_header(sets[i % 2]));
      send(tables.make_near_miss_header(random_below(8)));
      wait_idle(200);
    end
    measure_latency = 0;

    $display("latency: %0d first copies, %0d to %0d edges after their header", latency_samples, latency_min,
             latency_max);
    $display("FIGURE first_copy_cycles %0d", latency_max);
    if (latency_samples == 0)
      fail("no latency measured");
    else if (latency_max != 10)
      fail($sformatf("first copy after %0d edges, the specification gives 10 (limit 14)", latency_max));
    check_counters();
  endtask

  // SHARED CHAINS
  // Every slice has one chain of eight full nodes, and each group enters it at one of
  // four places, the same on every slice, so all slices stay equally busy. The sixteen
  // members of the chain each have a template of their own. A header holds every slice
  // for 10 to 16 cycles, so the key table is read about once in 13 cycles. This was the
  // power workload until the runs below, which hit the key table in every cycle.
  task automatic test_workload_shared();
    int chain [PORTS][8];
    int sets [4];
    int planned;
    real lowest;
    longint start_cycle;
    realtime start_time;
    tables.make_templates(16);
    for (int s = 0; s < 4; s++)
      sets[s] = tables.next_set();
    for (int g = 0; g < 8; g++)
      void'(tables.add_group(2'(g % 3), sets[g / 4], g % 4));
    for (int k = 0; k < PORTS; k++) begin
      for (int i = 0; i < 8; i++)
        chain[k][i] = tables.take_node(k);
      for (int i = 0; i < 8; i++) begin
        member_t first;
        member_t second;
        first = tables.new_member(k);
        first.template_index = 6'(tables.template_index[2 * i]);
        second = tables.new_member(k);
        second.template_index = 6'(tables.template_index[2 * i + 1]);
        tables.set_node(k, chain[k][i], first, second, (i < 7) ? chain[k][i + 1] : 0, i == 7);
      end
      for (int g = 0; g < 8; g++)
        tables.set_head(k, g, 1, chain[k][g % 4]);
    end
    load_tables();
    enable_traffic();
    all_ready(READY_HIGH, 100);

    planned = 0;
    while (planned < 18000) begin
      int group;
      stimulus_t item;
      group = random_below(8);
      item = tables.make_header(group, -1);
      send(item);
      planned += 16 - 2 * (group % 4);
    end
    reset_port_statistics();
    start_cycle = cycle;
    start_time = $realtime;
    wait_idle(30000);

    lowest = 100.0;
    for (int k = 0; k < PORTS; k++) begin
      if (port_rate(k) < lowest)
        lowest = port_rate(k);
      if (port_copies[k] == 0)
        lowest = 0.0;
    end
    $display("workload_shared: %0d copies per port over %0d cycles", port_copies[0], cycle - start_cycle);
    $display("FIGURE shared_copy_rate_pct %0.2f", lowest);
    if (cycle - start_cycle > 20000)
      fail($sformatf("workload_shared ran %0d cycles, over 20,000", cycle - start_cycle));
    for (int k = 0; k < PORTS; k++)
      expect_continuous(k, "workload_shared");
    check_counters();
  endtask

  // POWER WORKLOAD
  // The power virus of the specification (Power, Power virus). Every slice has two chains
  // of four full nodes, eight members each, and each of the sixteen templates serves one
  // member of each slice's two chains. Group g has its chain g / 8 on port g mod 8 and no
  // member elsewhere. The headers take the groups in turn over the ports, each of the two
  // groups of a port at random, so every slice gets a group of eight members every eighth
  // header and emits one copy per cycle, the key table hits in every cycle, and every copy
  // on a port uses another template than the copy before it.
  task automatic test_workload();
    int sets [4];
    int chain [PORTS][2][4];
    real lowest;
    real rate;
    longint start_cycle;
    realtime start_time;
    tables.make_templates(16);
    for (int s = 0; s < 4; s++)
      sets[s] = tables.next_set();
    for (int g = 0; g < 16; g++)
      void'(tables.add_group(2'(g % 3), sets[g / 4], g % 4));
    for (int k = 0; k < PORTS; k++)
      for (int c = 0; c < 2; c++) begin
        for (int i = 0; i < 4; i++)
          chain[k][c][i] = tables.take_node(k);
        for (int i = 0; i < 4; i++) begin
          member_t first;
          member_t second;
          first = tables.new_member(k);
          first.template_index = 6'(tables.template_index[(8 * c + 2 * i) % 16]);
          second = tables.new_member(k);
          second.template_index = 6'(tables.template_index[(8 * c + 2 * i + 1) % 16]);
          tables.set_node(k, chain[k][c][i], first, second, (i < 3) ? chain[k][c][i + 1] : 0, i == 3);
        end
      end
    for (int g = 0; g < 16; g++)
      tables.set_head(g % 8, g, 1, chain[g % 8][g / 8][0]);
    load_tables();
    enable_traffic();
    all_ready(READY_HIGH, 100);
    reset_port_statistics();
    log_ingress = 1;
    for (int i = 0; i < 18000; i++)
      send_group(i % 8 + 8 * random_below(2));
    start_cycle = cycle;
    start_time = $realtime;
    wait_idle(30000);
    log_ingress = 0;
    rate = ingress_rate(100);
    lowest = 100.0;
    for (int k = 0; k < PORTS; k++) begin
      if (port_rate(k) < lowest)
        lowest = port_rate(k);
      if (port_copies[k] == 0)
        lowest = 0.0;
    end
    $display("workload: %0d copies per port over %0d cycles", port_copies[0], cycle - start_cycle);
    $display("FIGURE workload_ingress_rate_pct %0.2f", rate);
    $display("FIGURE copy_rate_pct %0.2f", lowest);
    $display("FIGURE traffic_start_ns %0.1f", start_time);
    $display("FIGURE traffic_end_ns %0.1f", $realtime);
    if (rate < 100.0)
      fail($sformatf("workload: ingress rate %0.2f%% with the groups in turn over the ports", rate));
    if (cycle - start_cycle > 20000)
      fail($sformatf("workload ran %0d cycles, over 20,000", cycle - start_cycle));
    for (int k = 0; k < PORTS; k++)
      expect_continuous(k, "workload");
    check_counters();
  endtask

  // SINGLE MEMBERS
  // The power workload's load with chains of one node: one header in every cycle, so that
  // the key table hits in every cycle, and one member of each group on every port, so that
  // every slice stores and walks every header and still emits one copy per cycle. Sixteen
  // groups fill four sets, and each port gives group g a node of its own whose member takes
  // template (g + port) mod 16, in the node's first slot for even g and its second for odd
  // g. A header's group always differs from the one before it, so each copy on a port uses
  // another template than the copy before it. The slice draws more power in this run than
  // in the power workload, and sign-off's IR analysis uses it (Power, Power virus).
  task automatic test_workload_single();
    int sets [4];
    int node;
    int group;
    int previous;
    real lowest;
    real rate;
    longint start_cycle;
    realtime start_time;
    tables.make_templates(16);
    for (int s = 0; s < 4; s++)
      sets[s] = tables.next_set();
    for (int g = 0; g < 16; g++)
      void'(tables.add_group(2'(g % 3), sets[g / 4], g % 4));
    for (int k = 0; k < PORTS; k++) begin
      for (int g = 0; g < 16; g++) begin
        member_t member;
        node = tables.take_node(k);
        member = tables.new_member(k);
        member.template_index = 6'(tables.template_index[(g + k) % 16]);
        if (g % 2 == 0)
          tables.set_node(k, node, member, tables.no_member(), 0, 1);
        else
          tables.set_node(k, node, tables.no_member(), member, 0, 1);
        tables.set_head(k, g, 1, node);
      end
    end
    load_tables();
    enable_traffic();
    all_ready(READY_HIGH, 100);

    reset_port_statistics();
    log_ingress = 1;
    previous = -1;
    for (int i = 0; i < 18000; i++) begin
      group = random_below(16);
      if (group == previous)
        group = (group + 1 + random_below(15)) % 16;
      previous = group;
      send_group(group);
    end
    start_cycle = cycle;
    start_time = $realtime;
    wait_idle(30000);
    log_ingress = 0;

    rate = ingress_rate(100);
    lowest = 100.0;
    for (int k = 0; k < PORTS; k++) begin
      if (port_rate(k) < lowest)
        lowest = port_rate(k);
      if (port_copies[k] == 0)
        lowest = 0.0;
    end
    $display("workload_single: %0d copies per port over %0d cycles", port_copies[0], cycle - start_cycle);
    $display("FIGURE single_ingress_rate_pct %0.2f", rate);
    $display("FIGURE single_copy_rate_pct %0.2f", lowest);
    $display("FIGURE single_traffic_start_ns %0.1f", start_time);
    $display("FIGURE single_traffic_end_ns %0.1f", $realtime);
    if (rate < 100.0)
      fail($sformatf("ingress rate %0.2f%% with one member of each group on every port", rate));
    if (cycle - start_cycle > 20000)
      fail($sformatf("workload_single ran %0d cycles, over 20,000", cycle - start_cycle));
    for (int k = 0; k < PORTS; k++)
      expect_continuous(k, "workload_single");
    check_counters();
  endtask


  // COPY BACK-PRESSURE
  task automatic test_backpressure();
    tables.make_templates(4);
    tables.random_groups(3, 5, 15);
    load_tables();
    enable_traffic();

    for (int k = 0; k < PORTS; k++) begin
      ready_hold_low[k] = 0;
      ready_run[k] = 0;
      case (k % 4)
        0: begin
          ready_mode[k] = READY_RANDOM;
          ready_percent[k] = 50;
        end
        1: begin
          ready_mode[k] = READY_BURSTS;
          ready_percent[k] = 60;
        end
        2: begin
          ready_mode[k] = READY_BURSTS;
          ready_percent[k] = 25;
        end
        default: begin
          ready_mode[k] = READY_HIGH;
          ready_percent[k] = 100;
        end
      endcase
    end
    ingress_gap_percent = 20;
    traffic_groups.delete();
    for (int g = 0; g < tables.groups.size(); g++)
      traffic_groups.push_back(g);
    traffic_miss_percent = 5;
    traffic_on = 1;
    wait_cycles(4000);

    // Enable cleared under traffic
    register_write(ADDRESS_CTRL, 32'h0);
    wait_cycles(300);
    enable_traffic();
    ingress_gap_percent = 0;
    wait_cycles(4000);

    // One port held for a long stretch
    ready_hold_low[5] = 1;
    wait_cycles(1500);
    ready_hold_low[5] = 0;
    wait_cycles(1500);
    traffic_on = 0;
    all_ready(READY_RANDOM, 70);
    wait_idle(20000);
    ingress_gap_percent = 0;
    check_counters();
  endtask

  // COUNTER WRITES UNDER TRAFFIC
  // The written value wins over a count in the same cycle, and counts between the request
  // and the acknowledge may land before or after the write. The final value may therefore
  // exceed the model by up to the counts seen during the access.
  task automatic write_counter_in_traffic(input bit [15:0] address, input bit [31:0] value,
                                          output bit [31:0] slack);
    bit [31:0] count_then;
    bit [31:0] count_now;
    void'(model.read_register(address, count_then));
    host(HOST_RAW_WRITE, address, value);
    void'(model.read_register(address, count_now));
    slack = count_now - count_then;
    model.write_register(address, value);
  endtask

  task automatic check_counter_window(bit [15:0] address, bit [31:0] slack);
    bit [31:0] data;
    bit [31:0] want;
    access_result_t result;
    void'(model.read_register(address, want));
    register_read(address, data, result);
    if (data - want > slack)
      fail($sformatf("counter %04h read %08h after a write under traffic, expected %08h to %08h", address,
                     data, want, want + slack));
    model.write_register(address, data);
  endtask

  // TABLE ACCESS UNDER TRAFFIC
  // Traffic runs on its own rows. The register side reads every RAM kind, rewrites used
  // rows with their own contents and writes rows that traffic never reads.
  task automatic test_table_traffic();
    int spare_sets [$];
    int spare_nodes [PORTS][$];
    int spare_templates [2];
    int operations;
    int sets [4];
    bit [31:0] headers_slack;
    bit [31:0] copies_slack;
    int counted_port;

    tables.make_templates(4);
    for (int s = 0; s < 4; s++)
      sets[s] = tables.next_set();
    // One group has ten members on every port, so that headers wait in the slices.
    for (int g = 0; g < 8; g++) begin
      int group;
      group = tables.add_group(2'(g % 3), sets[g / 4], g % 4);
      for (int k = 0; k < PORTS; k++)
        if (g == 7)
          tables.build_chain(k, group, '{tables.new_member(k), tables.new_member(k), tables.new_member(k),
                                         tables.new_member(k), tables.new_member(k), tables.new_member(k),
                                         tables.new_member(k), tables.new_member(k), tables.new_member(k),
                                         tables.new_member(k)});
        else
          tables.random_chain(k, group, 3, 0);
    end
    spare_sets.push_back(sets[2]);
    spare_sets.push_back(sets[3]);
    foreach (spare_sets[i])
      tables.set_used[spare_sets[i]] = 1;
    for (int k = 0; k < PORTS; k++)
      for (int i = 0; i < 2; i++)
        spare_nodes[k].push_back(tables.take_node(k));
    spare_templates[0] = tables.spare_template();
    spare_templates[1] = 63 - spare_templates[0];
    if (tables.template_used[0][spare_templates[1]])
      spare_templates[1] = spare_templates[0];
    load_tables();
    enable_traffic();

    all_ready(READY_HIGH, 100);
    traffic_groups.delete();
    for (int g = 0; g < tables.groups.size(); g++)
      traffic_groups.push_back(g);
    traffic_miss_percent = 0;
    traffic_on = 1;
    wait_cycles(200);

    counted_port = random_below(PORTS);
    for (operations = 0; operations < 120; operations++) begin
      int slice;
      int choice;
      slice = random_below(PORTS);
      choice = random_below(16);
      // Chain head accesses stop the lookup, so they come three times as often.
      if (choice == 12 || choice == 14)
        choice = 3;
      else if (choice == 13 || choice == 15)
        choice = 7;
      case (choice)
        0: register_check(key_a_address(sets[random_below(2)], random_below(8)));
        1: register_check(key_b_address(sets[random_below(2)], random_below(8)));
        2: register_check(mlid_address(sets[random_below(2)], random_below(2)));
        3: register_check(head_address(slice, sets[random_below(2)], random_below(2)));
        4: begin
          int node;
          node = random_below(NODES);
          if (tables.node_used[slice][node])
            register_check(node_address(slice, node, random_below(4)));
          else
            register_check(template_address(slice, tables.template_index[random_below(4)], random_below(8)));
        end
        5: register_check(template_address(slice, tables.template_index[random_below(4)], random_below(8)));
        6: begin
          int set;
          bit [255:0] row;
          set = spare_sets[random_below(2)];
          row = {random128(), random128()};
          row[127:120] = 8'hFF;
          case (random_below(3))
            0: write_row(RAM_KEY_A, -1, set, row, 1);
            1: write_row(RAM_KEY_B, -1, set, row, 1);
            default: write_row(RAM_MLID, -1, set, 256'(row[63:0]), 1);
          endcase
          register_check(key_a_address(set, random_below(8)));
          register_check(key_b_address(set, random_below(8)));
          register_check(mlid_address(set, random_below(2)));
        end
        7: begin
          int set;
          set = spare_sets[random_below(2)];
          write_row(RAM_HEAD, slice, set, clear_reserved_row(RAM_HEAD, 256'({random32(), random32()})), 1);
          check_row(RAM_HEAD, slice, set);
        end
        8: begin
          int node;
          node = spare_nodes[slice][random_below(2)];
          write_row(RAM_NODE, slice, node, clear_reserved_row(RAM_NODE, 256'(random128())), 1);
          register_check(node_address(slice, node, random_below(4)));
        end
        9: begin
          int index;
          index = spare_templates[random_below(2)];
          write_row(RAM_TEMPLATE, slice, index, tables.random_template(), 1);
          register_check(template_address(slice, index, random_below(8)));
        end
        10: begin
          int set;
          set = sets[random_below(2)];
          case (random_below(5))
            0: write_row(RAM_KEY_A, -1, set, tables.want_key_a[set], 1);
            1: write_row(RAM_KEY_B, -1, set, tables.want_key_b[set], 1);
            2: write_row(RAM_MLID, -1, set, 256'(tables.want_mlid[set]), 1);
            3: write_row(RAM_HEAD, slice, set, 256'(tables.want_head[slice][set]), 1);
            default: begin
              int index;
              index = tables.template_index[random_below(4)];
              write_row(RAM_TEMPLATE, slice, index, tables.want_template[slice][index], 1);
            end
          endcase
        end
        default: begin
          bit [31:0] data;
          access_result_t result;
          bit [31:0] low;
          low = model.headers;
          register_read(ADDRESS_HEADERS, data, result);
          if (data < low || data > model.headers)
            fail($sformatf("HEADERS read %0d under traffic, outside %0d to %0d", data, low, model.headers));
          low = model.slice_copies[slice];
          register_read(slice_address(slice, SLICE_COPIES), data, result);
          if (data < low || data > model.slice_copies[slice])
            fail($sformatf("slice %0d COPIES read %0d under traffic, outside %0d to %0d", slice, data, low,
                           model.slice_copies[slice]));
        end
      endcase
    end

    // Counter writes under traffic
    write_counter_in_traffic(ADDRESS_HEADERS, 32'hFFFF_FF00 + random32() % 256, headers_slack);
    write_counter_in_traffic(slice_address(counted_port, SLICE_COPIES), random32(), copies_slack);
    wait_cycles(500);
    traffic_on = 0;
    wait_idle(4000);
    check_counter_window(ADDRESS_HEADERS, headers_slack);
    check_counter_window(slice_address(counted_port, SLICE_COPIES), copies_slack);

    // Chain head accesses into a full slice
    // Ready pulses once in five cycles and slips a cycle after every access, so that the walk
    // takes an entry at each phase of the access while every place of the slice is full. The
    // accessed row has no valid head, so a header that reads it in place of its own is lost.
    for (int k = 0; k < PORTS; k++) begin
      int group;
      int spare;
      group = 7;
      for (int g = 0; g < 7; g++)
        if (member_count(k, g) > 0 && member_count(k, g) < member_count(k, group))
          group = g;
      spare = spare_sets[random_below(2)];
      write_row(RAM_HEAD, k, spare, '0, 1);
      ready_mode[k] = READY_PULSE;
      ready_period[k] = 5;
      traffic_groups = '{group};
      traffic_on = 1;
      wait_cycles(100);
      for (int i = 0; i < 24; i++) begin
        if (i % 3 == 2)
          register_write(head_address(k, spare, 1), '0);
        else
          register_check(head_address(k, spare, i % 2));
        ready_run[k]++;
      end
      traffic_on = 0;
      ready_mode[k] = READY_HIGH;
      wait_idle(4000);
    end

    $display("table traffic: %0d register operations under %0d headers", operations, taken_headers);
    check_counters();
  endtask

  // TABLE UPDATES
  task automatic check_register_map();
    bit [15:0] unnamed [$];
    register_expect(ADDRESS_ID, BLOCK_ID);
    register_write(ADDRESS_ID, 32'h1234_5678);
    register_expect(ADDRESS_ID, BLOCK_ID);
    register_expect(ADDRESS_CTRL, 0);
    register_write(ADDRESS_CTRL, 32'hFFFF_FFFE);
    register_expect(ADDRESS_CTRL, 0);
    register_write(ADDRESS_DRAIN, 32'h0000_00A5);
    register_expect(ADDRESS_DRAIN, 32'h0000_00A5);

    unnamed = '{16'h0003, 16'h0007, 16'h000B, 16'h0FFF, 16'h2200, 16'h7FFF,
                slice_address(1, 12'h200), slice_address(2, 12'hA00), slice_address(3, 12'hC06),
                slice_address(7, 12'hFFF)};
    foreach (unnamed[i]) begin
      register_write(unnamed[i], random32());
      register_expect(unnamed[i], 0);
    end
    register_write(slice_address(4, SLICE_DRAIN), 32'h0000_005A);
    register_expect(slice_address(4, SLICE_DRAIN), 32'h0000_00A5);

    // Counters start just below their wrap, so that the traffic carries through every byte
    register_write(ADDRESS_HEADERS, 32'hFFFF_FFFF - random_below(8));
    register_write(ADDRESS_HITS, 32'hFFFF_FFFF - random_below(8));
    register_write(ADDRESS_MISSES, 32'hFFFF_FFFF - random_below(4));
    for (int k = 0; k < PORTS; k++) begin
      register_write(slice_address(k, SLICE_COPIES), 32'hFFFF_FFFF - random_below(8));
      register_write(slice_address(k, SLICE_HEADERS), 32'hFFFF_FFFF - random_below(8));
      register_write(slice_address(k, SLICE_EMPTY), 32'hFFFF_FFFF - random_below(4));
    end
    check_counters();
  endtask

  // The staging register is shared by the top's RAMs and by the RAMs of one slice, and a
  // read returns the RAM row, never the staging words.
  task automatic check_staging(int spare_set, int spare_node);
    bit [255:0] row;
    int spare;
    row = {random128(), random128()};
    write_row(RAM_KEY_A, -1, spare_set, row, 1);
    check_row(RAM_KEY_A, -1, spare_set);
    register_write(key_a_address(spare_set, 7), random32());
    check_row(RAM_KEY_A, -1, spare_set);
    register_write(key_b_address(spare_set, 0), random32());
    register_check(key_b_address(spare_set, 0));
    register_write(mlid_address(spare_set, 1), random32());
    check_row(RAM_MLID, -1, spare_set);

    spare = tables.spare_template();
    write_row(RAM_TEMPLATE, 6, spare, tables.random_template(), 1);
    register_write(node_address(6, spare_node, 0), random32());
    register_write(node_address(6, spare_node, 1), clear_reserved(RAM_NODE, 1, random32()));
    register_check(template_address(6, spare, 0));
    register_write(head_address(6, spare_set, 1), clear_reserved(RAM_HEAD, 1, random32()));
    check_row(RAM_HEAD, 6, spare_set);
    register_write(node_address(6, spare_node, 3), clear_reserved(RAM_NODE, 3, random32()));
    check_row(RAM_NODE, 6, spare_node);
  endtask

  task automatic test_table_update();
    int sets [4];
    int spare_set;
    int relinked;
    int deleted_head;
    int deleted_key;
    int replaced;
    int duplicate_low;
    int duplicate_high;
    int without_prefix;
    int old_group;
    int neighbour_group;
    int neighbours [$];
    int slice;
    group_t changed;
    member_t slots [$];

    check_register_map();

    tables.make_templates(4);
    for (int s = 0; s < 4; s++)
      sets[s] = tables.next_set();
    spare_set = sets[3];
    tables.set_used[spare_set] = 1;
    relinked = 3;
    tables.claim_node(5, 8'h05);
    tables.claim_node(5, 8'h0A);
    tables.claim_node(5, 8'h0F);
    for (int g = 0; g < 8; g++) begin
      int group;
      group = tables.add_group(2'(g % 3), sets[g / 4], g % 4);
      for (int k = 0; k < PORTS; k++)
        if (k != 5 || group != relinked)
          tables.random_chain(k, group, 3, 10);
    end
    tables.set_node(5, 8'h05, tables.new_member(5), tables.new_member(5), 8'h0F, 0);
    tables.set_node(5, 8'h0F, tables.new_member(5), tables.no_member(), 0, 1);
    tables.set_node(5, 8'h0A, tables.no_member(), tables.new_member(5), 0, 1);
    tables.set_head(5, relinked, 1, 8'h05);

    // Two ways of one set hold the same key, and the lower way wins.
    duplicate_low = tables.add_group(2'd2, sets[2], 1);
    duplicate_high = tables.add_group(2'd2, sets[2], 3);
    tables.groups[duplicate_high].mgid = tables.groups[duplicate_low].mgid;
    tables.place_key(sets[2], 3, tables.groups[duplicate_low].mgid, tables.groups[duplicate_high].mlid);
    without_prefix = tables.add_group(2'd2, sets[2], 0);
    tables.groups[without_prefix].mgid[127:120] = 8'hFE;
    tables.groups[without_prefix].mgid[7:0] = 8'h00;
    tables.groups[without_prefix].mgid[7:0] = set_hash(tables.groups[without_prefix].mgid) ^ 8'(sets[2]);
    tables.place_key(sets[2], 0, tables.groups[without_prefix].mgid, tables.groups[without_prefix].mlid);
    for (int k = 0; k < PORTS; k++) begin
      tables.build_chain(k, duplicate_low, '{tables.new_member(k)});
      tables.build_chain(k, duplicate_high, '{tables.new_member(k), tables.new_member(k)});
      tables.build_chain(k, without_prefix, '{tables.new_member(k)});
    end

    // A template and its neighbour in each address bit, all in one chain
    neighbour_group = tables.add_group(2'd2, sets[2], 2);
    tables.make_neighbour_templates(tables.template_index[0], neighbours);
    for (int k = 0; k < PORTS; k++) begin
      slots.delete();
      slots.push_back(tables.new_member(k));
      slots[0].template_index = 6'(tables.template_index[0]);
      foreach (neighbours[i]) begin
        slots.push_back(tables.new_member(k));
        slots[i + 1].template_index = 6'(neighbours[i]);
      end
      tables.build_chain(k, neighbour_group, slots);
    end
    load_tables();
    check_staging(spare_set, tables.take_node(6));
    enable_traffic();
    all_ready(READY_HIGH, 100);

    for (int i = 0; i < 150; i++)
      send_group(random_below(tables.groups.size()));
    for (int l2 = 0; l2 < 4; l2++)
      send(tables.make_header(neighbour_group, l2));
    wait_idle(4000);

    // Neighbour rows read back
    slice = random_below(PORTS);
    check_row(RAM_TEMPLATE, slice, tables.template_index[0]);
    foreach (neighbours[i])
      check_row(RAM_TEMPLATE, slice, neighbours[i]);

    // Delete, relink, replace
    deleted_head = 1;
    tables.set_head(2, deleted_head, 0, 0);
    deleted_key = 2;
    changed = tables.groups[deleted_key];
    tables.place_key(changed.set, changed.way, '0, changed.mlid);
    tables.set_node(5, 8'h05, node_member(tables.want_node[5][8'h05], 0), node_member(tables.want_node[5][8'h05], 1),
                    8'h0A, 0);
    replaced = 4;
    tables.groups.push_back(tables.groups[replaced]);
    old_group = tables.groups.size() - 1;
    changed = tables.groups[replaced];
    changed.mgid = tables.make_mgid(changed.l3_kind, changed.set);
    tables.groups[replaced] = changed;
    tables.place_key(changed.set, changed.way, changed.mgid, 16'(random32()));
    tables.place_key(sets[2], 1, '0, tables.groups[duplicate_low].mlid);
    tables.want_template[1][tables.template_index[2]] = tables.random_template();
    // A node with no member, one with the first only and one with the second only
    slots.delete();
    slots.push_back(tables.new_member(0));
    slots.push_back(tables.new_member(0));
    slots.push_back(tables.no_member());
    slots.push_back(tables.no_member());
    slots.push_back(tables.new_member(0));
    slots.push_back(tables.no_member());
    slots.push_back(tables.no_member());
    slots.push_back(tables.new_member(0));
    tables.build_chain(0, 5, slots);
    load_tables();
    check_row(RAM_NODE, 5, 8'h05);
    check_row(RAM_HEAD, 2, tables.groups[deleted_head].set);
    check_row(RAM_KEY_A, -1, sets[2]);

    for (int i = 0; i < 200; i++)
      send_group(random_below(tables.groups.size()));
    send_group(old_group);
    send_group(deleted_key);
    send_group(duplicate_low);
    wait_idle(4000);
    check_counters();
  endtask

  // LONG CHAINS
  // One slice holds a single chain through all 256 nodes in a random order. Groups enter
  // it at four places, giving chains of about 500 and 300 members and of exactly 129 and
  // 127.
  task automatic test_long_chain();
    int slice;
    int order [$];
    int entry [4];
    int counts [4];
    int set;
    bit [31:0] low_words;
    tables.make_templates(2);
    slice = random_below(PORTS);
    set = tables.next_set();
    for (int g = 0; g < 4; g++)
      void'(tables.add_group(2'(g % 3), set, g));
    for (int n = 0; n < NODES; n++) begin
      order.push_back(tables.free_nodes[slice][n]);
      tables.node_used[slice][tables.free_nodes[slice][n]] = 1;
    end
    tables.free_nodes[slice].delete();

    // Words 0 and 2 are the same in every node, so each node costs two writes.
    low_words = random32();
    for (int i = 0; i < NODES; i++) begin
      member_t first;
      member_t second;
      first.valid = !(i == 40 || i == 90 || i == 192);
      first.lid = low_words[15:0];
      first.qp = {8'(i), low_words[31:16]};
      first.template_index = 6'(tables.template_index[i % 2]);
      second.valid = !(i == 41 || i == 120);
      second.lid = low_words[31:16];
      second.qp = {8'(255 - i), low_words[15:0]};
      second.template_index = 6'(tables.template_index[(i + 1) % 2]);
      tables.set_node(slice, order[i], first, second, (i < NODES - 1) ? order[i + 1] : 0, i == NODES - 1);
    end
    entry = '{0, 100, 191, 192};
    for (int g = 0; g < 4; g++) begin
      tables.set_head(slice, g, 1, order[entry[g]]);
      counts[g] = 0;
      for (int i = entry[g]; i < NODES; i++) begin
        counts[g] += node_member(tables.want_node[slice][order[i]], 0).valid;
        counts[g] += node_member(tables.want_node[slice][order[i]], 1).valid;
      end
    end
    $display("long chains on slice %0d: %0d, %0d, %0d and %0d members", slice, counts[0], counts[1],
             counts[2], counts[3]);
    for (int k = 0; k < PORTS; k++)
      if (k != slice)
        for (int g = 0; g < 4; g++)
          if (g == 0)
            tables.build_chain(k, g, '{tables.new_member(k)});
          else
            tables.set_head(k, g, tables.want_head[k][set][15], tables.want_head[k][set][7:0]);
    load_tables();
    enable_traffic();
    all_ready(READY_HIGH, 100);

    reset_port_statistics();
    send_group(0);
    send_group(1);
    send_group(2);
    send_group(3);
    send_group(0);
    send_group(3);
    wait_idle(6000);
    expect_continuous(slice, "long chains");

    // Again under back-pressure on the long port
    ready_mode[slice] = READY_BURSTS;
    ready_percent[slice] = 50;
    send_group(2);
    send_group(1);
    send_group(3);
    wait_idle(20000);
    check_counters();
  endtask

  // MIXED GROUP SIZES
  task automatic test_mixed();
    int single [PORTS];
    int pair [PORTS];
    int rotating [8];
    int pattern [3];
    int backlog;
    int backlog_slice;
    int pattern_slice;
    int sets [4];
    int chain [20];
    real rate;
    real bound;

    tables.make_templates(2);
    for (int s = 0; s < 4; s++)
      sets[s] = tables.next_set();
    for (int g = 0; g < 8; g++)
      rotating[g] = tables.add_group(2'(g % 3), sets[g / 4], g % 4);
    for (int i = 0; i < 3; i++)
      pattern[i] = tables.add_group(2'(i), sets[2], i);
    backlog = tables.add_group(2'd1, sets[2], 3);
    pattern_slice = random_below(PORTS);
    backlog_slice = random_below(PORTS);

    for (int k = 0; k < PORTS; k++) begin
      single[k] = tables.take_node(k);
      pair[k] = tables.take_node(k);
      tables.set_node(k, single[k], tables.new_member(k), tables.no_member(), 0, 1);
      tables.set_node(k, pair[k], tables.new_member(k), tables.new_member(k), 0, 1);
      for (int g = 0; g < 8; g++)
        tables.set_head(k, rotating[g], 1, g == k ? pair[k] : single[k]);
      for (int i = 0; i < 3; i++)
        if (k != pattern_slice)
          tables.set_head(k, pattern[i], 1, single[k]);
      if (k != backlog_slice)
        tables.set_head(k, backlog, 1, single[k]);
    end
    tables.set_head(pattern_slice, pattern[0], 1, pair[pattern_slice]);
    tables.set_head(pattern_slice, pattern[1], 1, single[pattern_slice]);
    tables.set_head(pattern_slice, pattern[2], 0, 0);
    for (int i = 0; i < 20; i++)
      chain[i] = tables.take_node(backlog_slice);
    for (int i = 0; i < 20; i++)
      tables.set_node(backlog_slice, chain[i], tables.new_member(backlog_slice), tables.new_member(backlog_slice),
               (i < 19) ? chain[i + 1] : 0, i == 19);
    tables.set_head(backlog_slice, backlog, 1, chain[0]);
    load_tables();
    enable_traffic();
    all_ready(READY_HIGH, 100);

    // Two members rotating across the ports
    reset_port_statistics();
    log_ingress = 1;
    ingress_log.delete();
    for (int round = 0; round < 90; round++)
      for (int g = 0; g < 8; g++)
        send_group(rotating[g]);
    wait_idle(4000);
    log_ingress = 0;
    rate = ingress_rate(40);
    bound = 100.0 * 8.0 / 9.0;
    $display("mixed: rotating pairs take %0.2f headers per 100 cycles against a bound of %0.2f", rate, bound);

    // Two, one and no members on one slice
    reset_port_statistics();
    log_ingress = 1;
    ingress_log.delete();
    for (int round = 0; round < 200; round++)
      for (int i = 0; i < 3; i++)
        send_group(pattern[i]);
    wait_idle(4000);
    log_ingress = 0;
    rate = ingress_rate(30);
    $display("mixed: 2, 1, 0 members on slice %0d take %0.2f headers per 100 cycles", pattern_slice, rate);
    if (rate < 100.0)
      fail($sformatf("2, 1, 0 members on slice %0d: ingress rate %0.2f%%", pattern_slice, rate));
    for (int k = 0; k < PORTS; k++)
      expect_continuous(k, "2, 1, 0 members");

    // Backlog, then single members
    reset_port_statistics();
    send_group(backlog);
    send_group(backlog);
    for (int i = 0; i < 250; i++)
      send_group(pattern[1]);
    wait_idle(4000);
    expect_continuous(backlog_slice, "backlog then single members");
    check_counters();
  endtask

  // RESET HELPERS
  function automatic void start_random_traffic();
    traffic_groups.delete();
    for (int g = 0; g < tables.groups.size(); g++)
      traffic_groups.push_back(g);
    traffic_miss_percent = 5;
    traffic_on = 1;
    ingress_gap_percent = 10;
    all_ready(READY_BURSTS, 70);
  endfunction

  task automatic check_after_core_reset();
    register_expect(ADDRESS_CTRL, 0);
    register_expect(ADDRESS_DRAIN, 0);
    register_expect(ADDRESS_HEADERS, 0);
    register_expect(ADDRESS_HITS, 0);
    register_expect(ADDRESS_MISSES, 0);
    for (int k = 0; k < PORTS; k++) begin
      register_expect(slice_address(k, SLICE_COPIES), 0);
      register_expect(slice_address(k, SLICE_HEADERS), 0);
      register_expect(slice_address(k, SLICE_EMPTY), 0);
      register_expect(slice_address(k, SLICE_DRAIN), 0);
      register_expect(slice_address(k, SLICE_PORT), 0);
      register_expect(slice_address(k, SLICE_DISCARDS), 0);
    end
  endtask

  // A read of a row cut by the register reset shows the old or the new row.
  task automatic resolve_row(ram_kind_t kind, int slice, int row, bit [255:0] old_row, bit [255:0] new_row);
    bit [255:0] seen;
    bit [31:0] data;
    access_result_t result;
    ram_word_t location;
    for (int w = 0; w < row_words(kind); w++) begin
      register_read(row_address(kind, slice, row, w), data, result);
      seen[32 * w +: 32] = data;
    end
    location.kind = kind;
    location.slice = slice;
    location.row = row;
    location.word = 0;
    location.last_word = row_words(kind) - 1;
    if (seen != old_row && seen != new_row)
      fail($sformatf("row %0d of RAM kind %0d is neither its old nor its new value after a cut write",
                     row, kind));
    model.set_ram_row(location, seen, 1);
  endtask

  // RESETS IN TRAFFIC
  task automatic test_reset_traffic();
    int spare_set;
    int spare_node;
    int spare;
    int slice;
    bit [255:0] old_row;
    bit [255:0] new_row;
    bit [31:0] data;
    access_result_t result;

    tables.make_templates(2);
    tables.random_groups(1, 3, 10);
    spare_set = tables.next_set();
    slice = random_below(PORTS);
    spare_node = tables.take_node(slice);
    load_tables();
    enable_traffic();
    start_random_traffic();
    wait_cycles(1500);

    // Staging words left before the core reset
    write_row(RAM_KEY_A, -1, spare_set, {random128(), random128()}, 1);
    write_row(RAM_NODE, slice, spare_node, clear_reserved_row(RAM_NODE, 256'(random128())), 1);
    for (int w = 0; w < 7; w++)
      register_write(key_a_address(spare_set, w), random32());
    for (int w = 0; w < 3; w++)
      register_write(node_address(slice, spare_node, w), clear_reserved(RAM_NODE, w, random32()));

    // DISCARDED set on one port, then a core reset alone with a read raised while it is
    // asserted. The reset clears DISCARDED.
    set_discard(slice, 1);
    wait_cycles(200);
    set_discard(slice, 0);
    wait_cycles(100);
    register_expect(slice_address(slice, SLICE_PORT), 2);
    start_core_reset(0, random_between(60, 90), 0, 0);
    while (!core_asserted)
      @(posedge core_clk);
    register_check(key_a_address(tables.groups[0].set, random_below(8)));
    wait_pulses();
    traffic_on = 0;
    ingress_queue.delete();
    wait_core_release();
    check_after_core_reset();
    register_write(key_a_address(spare_set, 7), random32());
    check_row(RAM_KEY_A, -1, spare_set);
    register_write(node_address(slice, spare_node, 3), clear_reserved(RAM_NODE, 3, random32()));
    check_row(RAM_NODE, slice, spare_node);
    if (in_ready !== 1'b0)
      fail("in_ready high after the core reset before CTRL.ENABLE is set");

    // Tables survive, so traffic resumes without loading
    enable_traffic();
    start_random_traffic();
    wait_cycles(2000);

    // Register reset alone, cutting a write to a template that traffic does not use.
    // DISCARDED, set before, stays.
    set_discard(slice, 1);
    wait_cycles(200);
    set_discard(slice, 0);
    old_row = tables.random_template();
    spare = tables.spare_template();
    write_row(RAM_TEMPLATE, slice, spare, old_row, 1);
    new_row = old_row;
    new_row[255:224] = random32();
    start_reg_reset(random_between(0, 6), random_between(8, 20), 1);
    register_write(template_address(slice, spare, 7), new_row[255:224]);
    wait_pulses();
    wait_reg_release();
    resolve_row(RAM_TEMPLATE, slice, spare, old_row, new_row);
    register_expect(ADDRESS_CTRL, 1);
    register_expect(slice_address(slice, SLICE_PORT), 2);
    wait_cycles(2000);

    // Core reset in the middle of traffic, first access right after it ends
    start_core_reset(0, random_between(8, 30), 0, 0);
    while (!core_asserted)
      @(posedge core_clk);
    traffic_on = 0;
    ingress_queue.delete();
    wait_pulses();
    wait_core_release();
    register_read(ADDRESS_HEADERS, data, result);
    if (result != ACCESS_DONE || data != 0)
      fail($sformatf("HEADERS read %08h right after the core reset", data));
    enable_traffic();
    start_random_traffic();
    wait_cycles(1500);
    traffic_on = 0;
    all_ready(READY_HIGH, 100);
    ingress_gap_percent = 0;
    wait_idle(6000);
    check_counters();
  endtask

  // RESETS AT MINIMUM LENGTH
  task automatic test_reset_min();
    tables.make_templates(2);
    tables.random_groups(1, 3, 10);
    load_tables();

    for (int round = 0; round < 9; round++) begin
      int kind;
      int delay;
      kind = round % 3;
      enable_traffic();
      start_random_traffic();
      delay = random_between(300, 1500);
      if (kind == 1)
        start_reg_reset(delay / 12, 8, 0);
      else
        start_core_reset(delay, 8, 0, kind == 2);

      // Reads keep the register port busy, so the resets land inside transfers.
      while (pulses_running()) begin
        int set;
        set = tables.groups[0].set;
        register_check(key_a_address(set, random_below(8)));
        register_check(head_address(random_below(PORTS), set, random_below(2)));
      end
      if (kind != 1) begin
        traffic_on = 0;
        ingress_queue.delete();
        wait_core_release();
      end
      if (kind != 0)
        wait_reg_release();
      $display("reset round %0d (%s) ends at cycle %0d", round,
               kind == 0 ? "core" : kind == 1 ? "register" : "both", cycle);
      if (kind == 1) begin
        register_expect(ADDRESS_CTRL, 1);
      end else begin
        register_expect(ADDRESS_CTRL, 0);
        register_expect(ADDRESS_HEADERS, 0);
      end
      wait_cycles(200);
    end
    enable_traffic();
    start_random_traffic();
    wait_cycles(1000);
    traffic_on = 0;
    all_ready(READY_HIGH, 100);
    ingress_gap_percent = 0;
    wait_idle(6000);
    check_counters();
  endtask

  // RESETS ACROSS THE HANDSHAKE
  // A minimum-length reset is asserted at every core cycle, then at every register cycle,
  // of one register transfer.
  task automatic test_reset_handshake();
    int set;
    int slice;
    bit [255:0] old_row;
    bit [255:0] new_row;

    tables.make_templates(2);
    tables.random_groups(1, 2, 0);
    for (int k = 0; k < PORTS; k++)
      tables.set_node(k, tables.take_node(k), tables.new_member(k), tables.new_member(k), 0, 1);
    load_tables();
    set = tables.groups[0].set;

    for (int offset = 0; offset < 150; offset++) begin
      bit write;
      bit [15:0] address;
      bit [31:0] data;
      write = (offset % 3) == 2;
      slice = random_below(PORTS);
      case (offset % 4)
        0: address = key_a_address(set, random_below(7));
        1: begin
          int node;
          node = random_below(NODES);
          while (!tables.node_used[slice][node])
            node = (node + 1) % NODES;
          address = node_address(slice, node, random_below(3));
        end
        2: address = template_address(slice, tables.template_index[random_below(2)], random_below(7));
        default: address = mlid_address(set, 0);
      endcase
      start_core_reset(offset, 8, 1, 0);
      if (write) begin
        ram_word_t location;
        location = decode_ram(address);
        data = clear_reserved(location.kind, location.word, random32());
        register_write(address, data);
      end else begin
        register_check(address);
      end
      wait_pulses();
      wait_core_release();
      // Writes to staging words only, so the tables themselves stay as loaded.
      if (write)
        register_check(address);
    end
    $display("core reset swept across 150 cycles of a transfer by cycle %0d", cycle);

    for (int offset = 0; offset < 14; offset++) begin
      access_result_t result;
      bit [31:0] data;
      slice = random_below(PORTS);
      old_row = model.template_row[slice][tables.template_index[0]];
      write_row(RAM_TEMPLATE, slice, tables.template_index[0], old_row, 0);
      new_row = old_row;
      new_row[255:224] = random32();
      start_reg_reset(offset, 8, 1);
      if (offset % 2 == 0)
        register_write(template_address(slice, tables.template_index[0], 7), new_row[255:224]);
      else
        register_read(key_a_address(set, offset % 8), data, result);
      wait_pulses();
      wait_reg_release();
      // First access on the first edge after the reset ends
      register_check(template_address(slice, tables.template_index[0], 0));
      if (offset % 2 == 0)
        resolve_row(RAM_TEMPLATE, slice, tables.template_index[0], old_row, new_row);
    end
    $display("register reset swept across 14 cycles of a transfer by cycle %0d", cycle);

    for (int round = 0; round < 6; round++) begin
      start_core_reset(random_between(0, 120), 8, 1, 1);
      register_check(key_b_address(set, round));
      wait_pulses();
      wait_reg_release();
      register_check(key_b_address(set, round + 1));
    end

    // Traffic still works from the kept tables
    enable_traffic();
    all_ready(READY_HIGH, 100);
    for (int i = 0; i < 100; i++)
      send_group(random_below(tables.groups.size()));
    wait_idle(3000);
    check_counters();
  endtask

  // DRAIN MARKER
  task automatic test_drain();
    int held;
    int long_group;
    int short_group;
    int chain [15];
    bit [7:0] number;
    bit [31:0] data;
    access_result_t result;

    tables.make_templates(2);
    held = random_below(PORTS);
    long_group = tables.add_group(2'd0, tables.next_set(), 0);
    short_group = tables.add_group(2'd2, tables.groups[long_group].set, 1);
    for (int w = 2; w < 4; w++)
      void'(tables.add_group(2'(w % 3), tables.groups[long_group].set, w));
    for (int i = 0; i < 15; i++)
      chain[i] = tables.take_node(held);
    for (int i = 0; i < 15; i++)
      tables.set_node(held, chain[i], tables.new_member(held), tables.new_member(held), (i < 14) ? chain[i + 1] : 0,
                      i == 14);
    tables.set_head(held, long_group, 1, chain[0]);
    for (int k = 0; k < PORTS; k++) begin
      if (k != held)
        tables.build_chain(k, long_group, '{tables.new_member(k)});
      tables.build_chain(k, short_group, '{tables.new_member(k)});
    end
    load_tables();
    for (int k = 0; k < PORTS; k++)
      register_expect(slice_address(k, SLICE_DRAIN), 0);
    enable_traffic();
    all_ready(READY_HIGH, 100);

    ready_hold_low[held] = 1;
    send_group(long_group);
    send_group(long_group);
    send_group(short_group);
    wait_cycles(60);
    number = 8'(random_between(1, 254));
    register_write(ADDRESS_DRAIN, {24'd0, number});
    register_expect(ADDRESS_DRAIN, {24'd0, number});
    for (int i = 0; i < 6; i++) begin
      register_read(slice_address(held, SLICE_DRAIN), data, result);
      if (data[7:0] == number)
        fail($sformatf("slice %0d shows drain marker %02h while its walk is held", held, number));
      else if (data != 0)
        fail($sformatf("slice %0d DRAIN read %08h while held, expected 0", held, data));
    end
    ready_hold_low[held] = 0;
    wait_idle(2000);
    for (int k = 0; k < PORTS; k++)
      register_expect(slice_address(k, SLICE_DRAIN), {24'd0, number});

    // A marker under running traffic reaches every slice
    traffic_groups = '{long_group, short_group};
    traffic_miss_percent = 10;
    traffic_on = 1;
    wait_cycles(500);
    number = ~number;
    register_write(ADDRESS_DRAIN, {24'd0, number});
    for (int k = 0; k < PORTS; k++) begin
      int polls;
      polls = 0;
      do begin
        register_read(slice_address(k, SLICE_DRAIN), data, result);
        polls++;
      end while (data[7:0] != number && polls < 20);
      if (data != {24'd0, number})
        fail($sformatf("slice %0d DRAIN read %08h under traffic, expected %02h", k, data, number));
    end
    traffic_on = 0;
    wait_idle(3000);
    check_counters();

    // WAITING while the held port stalls the lookup, through a second write that replaces
    // the number, and back to 0 once the marker has entered
    ready_hold_low[held] = 1;
    traffic_on = 1;
    wait_stall(4000);
    lookup_stuck = 1;
    number = number + 8'd1;
    register_write(ADDRESS_DRAIN, {24'd0, number});
    register_expect(ADDRESS_DRAIN, {23'd0, 1'b1, number});
    number = number + 8'd1;
    register_write(ADDRESS_DRAIN, {24'd0, number});
    register_expect(ADDRESS_DRAIN, {23'd0, 1'b1, number});
    release_lookup();
    ready_hold_low[held] = 0;
    traffic_on = 0;
    poll_slice_drains(number, number - 8'd1);
    register_expect(ADDRESS_DRAIN, {24'd0, number});
    wait_idle(3000);
    check_counters();
    check_waiting_edges();
  endtask

  // WAITING EDGES ON THE STAND-ALONE ENGINE
  // The request is raised at a falling edge and rising edges are counted from there. The
  // edge at which done rises ends the access, and a read returns the state from before
  // that edge. taken lists the rising edges at which marker_taken is high, and the
  // engine's marker request is recorded after every edge.
  bit engine_requested [64];
  bit [7:0] engine_numbers [64];

  task automatic engine_access(input bit write, input bit [15:0] address, input bit [31:0] data, input int taken [$],
                               output bit [31:0] read_data, output int done_edge);
    int edge_count;
    engine_request = 1'b1;
    engine_write = write;
    engine_addr = address;
    engine_wdata = data;
    engine_requested[0] = engine_marker_request;
    engine_numbers[0] = engine_marker_number;
    edge_count = 0;
    done_edge = -1;
    while (edge_count < 40) begin
      engine_marker_taken = 1'b0;
      foreach (taken[i])
        if (taken[i] == edge_count + 1)
          engine_marker_taken = 1'b1;
      @(negedge core_clk);
      edge_count++;
      engine_requested[edge_count] = engine_marker_request;
      engine_numbers[edge_count] = engine_marker_number;
      if (engine_done === 1'b1 && done_edge < 0) begin
        done_edge = edge_count;
        read_data = engine_rdata;
        engine_request = 1'b0;
      end
      if (done_edge > 0 && edge_count > done_edge + 4 && engine_done === 1'b0)
        break;
    end
    engine_marker_taken = 1'b0;
    if (done_edge < 0)
      fail($sformatf("stand-alone engine: no done for the access to %04h", address));
    repeat (4) @(negedge core_clk);
  endtask

  function automatic int engine_rise(int last);
    for (int e = 1; e <= last; e++)
      if (engine_requested[e] && !engine_requested[e - 1])
        return e;
    return -1;
  endfunction

  task automatic check_waiting_edges();
    int none [$];
    int done_edge;
    int store_edge;
    int read_edge;
    bit [31:0] data;
    bit [7:0] number;
    bit [7:0] older;

    @(negedge core_clk);
    engine_clock_on = 1'b1;
    edge_clock_on = 1'b1;
    edge_reset_hold = 1'b1;
    repeat (12) @(negedge core_clk);
    edge_reset_hold = 1'b0;
    repeat (4) @(negedge core_clk);
    edge_clock_on = 1'b0;

    // WAITING rises at the edge that stores the number
    number = 8'(random_between(1, 254));
    engine_access(1, ADDRESS_DRAIN, {24'd0, number}, none, data, done_edge);
    store_edge = engine_rise(done_edge);
    if (store_edge < 0 || engine_numbers[store_edge] != number || engine_numbers[store_edge - 1] == number)
      fail($sformatf("stand-alone engine: the marker request rose at edge %0d, not at the edge that stored number %02h",
                     store_edge, number));
    engine_access(0, ADDRESS_DRAIN, 0, none, data, read_edge);
    if (data !== {23'd0, 1'b1, number})
      fail($sformatf("stand-alone engine: DRAIN read %08h with the marker waiting, expected %08h", data,
                     {23'd0, 1'b1, number}));

    // WAITING falls at the edge at which the marker enters. A read shows the state from
    // before the edge that ends it, so an entry at that edge or later leaves WAITING at 1.
    for (int offset = -3; offset <= 1; offset++) begin
      int taken [$];
      if (!engine_marker_request)
        engine_access(1, ADDRESS_DRAIN, {24'd0, number}, none, data, done_edge);
      taken = '{read_edge + offset};
      engine_access(0, ADDRESS_DRAIN, 0, taken, data, done_edge);
      if (done_edge != read_edge)
        fail($sformatf("stand-alone engine: a DRAIN read ended at edge %0d, the first at %0d", done_edge, read_edge));
      if (!engine_requested[read_edge + offset - 1] || engine_requested[read_edge + offset])
        fail($sformatf("stand-alone engine: the marker request did not fall at edge %0d, where the marker entered",
                       read_edge + offset));
      if (data !== {23'd0, offset >= 0, number})
        fail($sformatf("stand-alone engine: DRAIN read %08h with the marker entering %0d edges from the end of the read",
                       data, offset));
    end

    // A write at the edge at which the waiting marker enters: that marker carries the
    // older number and a second one stays requested, as after an entry one edge before the
    // write. An entry one edge after the write takes the new number and leaves none.
    for (int offset = -1; offset <= 1; offset++) begin
      int taken [$];
      if (!engine_marker_request)
        engine_access(1, ADDRESS_DRAIN, {24'd0, number}, none, data, done_edge);
      older = number;
      number = 8'(random_between(1, 254));
      if (number == older)
        number = ~older;
      taken = '{store_edge + offset};
      engine_access(1, ADDRESS_DRAIN, {24'd0, number}, taken, data, done_edge);
      if (engine_numbers[store_edge + offset - 1] != (offset <= 0 ? older : number))
        fail($sformatf("stand-alone engine: a marker entering %0d edges from the DRAIN write's store carried %02h",
                       offset, engine_numbers[store_edge + offset - 1]));
      if (offset < 0 && engine_requested[store_edge - 1])
        fail("stand-alone engine: the marker request did not fall before the write");
      if (engine_requested[done_edge] != (offset <= 0))
        fail($sformatf("stand-alone engine: marker request %0b after a DRAIN write %0d edges before a marker's entry",
                       engine_requested[done_edge], offset));
      engine_access(0, ADDRESS_DRAIN, 0, none, data, done_edge);
      if (data !== {23'd0, offset <= 0, number})
        fail($sformatf("stand-alone engine: DRAIN read %08h after a write %0d edges before a marker's entry, expected %08h",
                       data, offset, {23'd0, offset <= 0, number}));
    end

    // A core reset clears WAITING and drops the marker
    edge_clock_on = 1'b1;
    edge_reset_hold = 1'b1;
    repeat (8) @(negedge core_clk);
    edge_reset_hold = 1'b0;
    repeat (4) @(negedge core_clk);
    edge_clock_on = 1'b0;
    if (engine_marker_request !== 1'b0)
      fail("stand-alone engine: marker still requested after a core reset");
    engine_access(0, ADDRESS_DRAIN, 0, none, data, done_edge);
    if (data !== 32'd0)
      fail($sformatf("stand-alone engine: DRAIN read %08h after a core reset", data));
    $display("waiting edges: a DRAIN write stores at edge %0d after its request, a read ends at edge %0d", store_edge,
             read_edge);
    engine_clock_on = 1'b0;
  endtask

  // PORT DISCARD HELPERS
  task automatic check_port_counters();
    for (int k = 0; k < PORTS; k++) begin
      register_check(slice_address(k, SLICE_COPIES));
      register_check(slice_address(k, SLICE_DISCARDS));
      register_check(slice_address(k, SLICE_PORT));
    end
  endtask

  // The run stops holding the lookup, so a waiting marker may enter from now on.
  function automatic void release_lookup();
    lookup_stuck = 0;
    if (model.marker_waiting == STATUS_SET)
      model.marker_waiting = STATUS_EITHER;
  endfunction

  task automatic set_discard(int slice, bit value);
    register_write(slice_address(slice, SLICE_PORT), {31'd0, value});
  endtask

  // The lookup has stalled once in_ready stays low for 40 cycles with a header waiting.
  task automatic wait_stall(int limit);
    int low;
    int waited;
    low = 0;
    waited = 0;
    while (low < 40) begin
      @(posedge core_clk);
      low = (in_ready !== 1'b1 && presented) ? low + 1 : 0;
      waited++;
      if (waited > limit) begin
        fail($sformatf("the lookup did not stall within %0d cycles", limit));
        break;
      end
    end
  endtask

  task automatic wait_offered(int k, int limit);
    int waited;
    waited = 0;
    while (copy_valid[k] !== 1'b1) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no copy offered on port %0d within %0d cycles", k, limit));
        break;
      end
    end
  endtask

  task automatic wait_copies(int k, int count, int limit);
    int waited;
    waited = 0;
    while (port_copies[k] < count) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("port %0d took %0d copies in %0d cycles, %0d expected", k, port_copies[k], limit, count));
        break;
      end
    end
  endtask

  // DISCARD set while a copy waits with ready low must make that copy fall.
  task automatic set_discard_on_offer(int slice);
    int fallen;
    fallen = withdrawn_copies[slice];
    if (copy_valid[slice] !== 1'b1)
      fail($sformatf("no copy waiting on port %0d before DISCARD is set", slice));
    set_discard(slice, 1);
    if (withdrawn_copies[slice] != fallen + 1)
      fail($sformatf("the waiting copy on port %0d did not fall when DISCARD was set", slice));
  endtask

  // PORT after a write that a core reset met reads 1 or 0, and the model takes it.
  task automatic resolve_port(input int slice, output bit value);
    bit [31:0] data;
    access_result_t result;
    register_read(slice_address(slice, SLICE_PORT), data, result);
    if (result != ACCESS_DONE || data > 1)
      fail($sformatf("slice %0d PORT read %08h after a write met by a core reset", slice, data));
    value = data[0];
    if (value != model.slice_discard[slice]) begin
      model.start_port_write(slice, value);
      model.finish_port_write(slice, value, serial);
      model.write_register(slice_address(slice, SLICE_PORT), data);
    end
  endtask

  task automatic poll_slice_drains(bit [7:0] number, bit [7:0] replaced);
    bit [31:0] data;
    access_result_t result;
    for (int k = 0; k < PORTS; k++) begin
      int polls;
      polls = 0;
      do begin
        register_read(slice_address(k, SLICE_DRAIN), data, result);
        if (data[7:0] == replaced && replaced != number)
          fail($sformatf("slice %0d shows drain number %02h, which a later write replaced", k, replaced));
        polls++;
      end while (data[7:0] != number && polls < 30);
      if (data != {24'd0, number})
        fail($sformatf("slice %0d DRAIN read %08h, expected %02h", k, data, number));
    end
  endtask

  task automatic measure_rate(input stimulus_t items [$], output real rate);
    reset_port_statistics();
    ingress_log.delete();
    log_ingress = 1;
    foreach (items[i])
      send(items[i]);
    wait_idle(8000);
    log_ingress = 0;
    rate = ingress_rate(40);
  endtask

  // DISCARDS is written while the target slice discards a stream that the proxy slice
  // walks in step with it and transfers. A copy that the target discards at edge e is
  // transferred by the proxy at e + 1, and its count falls at e + 1 as well, so a write at
  // edge w loses exactly the discards matched by the proxy's transfers up to w. Those
  // before the request and up to the acknowledge bound them.
  task automatic write_discards_in_stream(input int target, input int proxy, input int stream_start,
                                          input bit [31:0] value, output int lost_low, output int lost_high);
    lost_low = port_copies[proxy] - stream_start;
    host(HOST_RAW_WRITE, slice_address(target, SLICE_DISCARDS), value);
    lost_high = port_copies[proxy] - stream_start;
    model.write_register(slice_address(target, SLICE_DISCARDS), value);
  endtask

  task automatic check_discards_window(int target, int lost_low, int lost_high);
    bit [31:0] data;
    bit [31:0] want;
    access_result_t result;
    want = model.slice_discards[target];
    register_read(slice_address(target, SLICE_DISCARDS), data, result);
    if (want - data < 32'(lost_low) || want - data > 32'(lost_high))
      fail($sformatf("slice %0d DISCARDS read %08h after a write under discards, expected %08h to %08h", target,
                     data, want - 32'(lost_high), want - 32'(lost_low)));
    model.write_register(slice_address(target, SLICE_DISCARDS), data);
  endtask

  // PORT DISCARD
  // The rotating pairs of run mixed give an ingress rate that slice space decides. While
  // DISCARD is 1 the output stage acts as if ready were high, so the same headers meet the
  // same flags in the same cycles, and the held port discarding must give exactly the
  // rate of every port ready. The bound is therefore zero.
  localparam real DISCARD_RATE_BOUND = 0.0;

  task automatic test_discard();
    int held;
    int target;
    int proxy;
    int sets [3];
    int rotating [8];
    int one_member;
    int six_members;
    int long_group;
    int single [PORTS];
    int pair [PORTS];
    int spare_template;
    int spare_node;
    int copies_before [PORTS];
    int start;
    int proxy_start;
    int lost_low;
    int lost_high;
    bit [31:0] copies_slack;
    bit [7:0] first_number;
    bit [7:0] number;
    real ready_rate;
    real discard_rate;
    bit [31:0] low_words;
    stimulus_t rotation [$];
    member_t slots [$];

    held = random_below(PORTS);
    target = random_below(PORTS);
    proxy = (target + 1 + random_below(PORTS - 1)) % PORTS;
    $display("discard: port %0d held, port %0d discards in step with port %0d", held, target, proxy);
    tables.make_templates(1);
    low_words = random32();
    for (int s = 0; s < 3; s++)
      sets[s] = tables.next_set();
    for (int g = 0; g < 8; g++)
      rotating[g] = tables.add_group(2'(g % 3), sets[g / 4], g % 4);
    one_member = tables.add_group(2'd0, sets[2], 0);
    six_members = tables.add_group(2'd1, sets[2], 1);
    long_group = tables.add_group(2'd2, sets[2], 2);
    for (int k = 0; k < PORTS; k++) begin
      single[k] = tables.take_node(k);
      pair[k] = tables.take_node(k);
      tables.set_node(k, single[k], tables.new_member(k), tables.no_member(), 0, 1);
      tables.set_node(k, pair[k], tables.new_member(k), tables.new_member(k), 0, 1);
      for (int g = 0; g < 8; g++)
        tables.set_head(k, rotating[g], 1, g == k ? pair[k] : single[k]);
      tables.set_head(k, one_member, 1, single[k]);
      if (k == target) begin
        slots.delete();
        repeat (6)
          slots.push_back(tables.new_member(k));
        tables.build_chain(k, six_members, slots);
      end else begin
        tables.set_head(k, six_members, 1, pair[k]);
      end
      // Words 0 and 2 are the same in every node of the long chain, so each node costs two
      // writes.
      if (k == target || k == proxy) begin
        int chain [8];
        for (int i = 0; i < 8; i++)
          chain[i] = tables.take_node(k);
        for (int i = 0; i < 8; i++) begin
          member_t first;
          member_t second;
          first.valid = 1;
          first.lid = low_words[15:0];
          first.qp = {8'(2 * i), low_words[31:16]};
          first.template_index = 6'(tables.template_index[0]);
          second = first;
          second.qp = {8'(2 * i + 1), low_words[31:16]};
          tables.set_node(k, chain[i], first, second, (i < 7) ? chain[i + 1] : 0, i == 7);
        end
        tables.set_head(k, long_group, 1, chain[0]);
      end
    end
    spare_node = tables.take_node(target);
    spare_template = tables.spare_template();
    load_tables();
    enable_traffic();
    all_ready(READY_HIGH, 100);

    // Ingress rate with every port ready
    for (int round = 0; round < 60; round++)
      for (int g = 0; g < 8; g++)
        rotation.push_back(tables.make_header(rotating[g], -1));
    measure_rate(rotation, ready_rate);
    $display("FIGURE ready_ingress_rate_pct %0.2f", ready_rate);

    // Port held until the lookup stalls
    ready_hold_low[held] = 1;
    traffic_groups.delete();
    for (int g = 0; g < 8; g++)
      traffic_groups.push_back(rotating[g]);
    traffic_miss_percent = 0;
    traffic_on = 1;
    wait_stall(4000);
    lookup_stuck = 1;

    // Drain writes are acknowledged while the marker waits, and the second replaces the
    // first. WAITING stays 1 through both.
    first_number = 8'(random_between(1, 127));
    number = first_number + 8'd128;
    register_write(ADDRESS_DRAIN, {24'd0, first_number});
    register_expect(ADDRESS_DRAIN, {23'd0, 1'b1, first_number});
    register_write(ADDRESS_DRAIN, {24'd0, number});
    register_expect(ADDRESS_DRAIN, {23'd0, 1'b1, number});
    for (int k = 0; k < PORTS; k++)
      register_expect(slice_address(k, SLICE_DRAIN), 0);
    if (in_ready === 1'b1)
      fail("the lookup resumed before the held port was set to discard");

    // Discard on the held port, then the lookup goes on and the marker reaches every slice
    for (int k = 0; k < PORTS; k++)
      copies_before[k] = port_copies[k];
    release_lookup();
    set_discard_on_offer(held);
    poll_slice_drains(number, first_number);
    wait_cycles(300);
    for (int k = 0; k < PORTS; k++)
      if (k != held && port_copies[k] == copies_before[k])
        fail($sformatf("port %0d took no copy after port %0d was set to discard", k, held));
    traffic_on = 0;
    wait_idle(6000);
    check_port_counters();
    register_expect(ADDRESS_DRAIN, {24'd0, number});
    register_expect(slice_address(held, SLICE_PORT), 3);

    // The same headers with the held port discarding
    measure_rate(rotation, discard_rate);
    $display("FIGURE discard_ingress_rate_pct %0.2f", discard_rate);
    if (discard_rate < ready_rate - DISCARD_RATE_BOUND)
      fail($sformatf("ingress rate %0.2f%% with port %0d discarding, %0.2f%% with every port ready", discard_rate,
                     held, ready_rate));

    // Cleared and set again under traffic, with copies resuming in order. A drain write
    // follows each set, so it may meet a waiting marker or one that enters the lookup.
    ready_hold_low[held] = 0;
    ready_mode[held] = READY_RANDOM;
    ready_percent[held] = 60;
    traffic_groups.push_back(one_member);
    traffic_groups.push_back(six_members);
    ingress_gap_percent = 10;
    traffic_on = 1;
    for (int round = 0; round < 4; round++) begin
      int taken;
      wait_cycles(random_between(50, 300));
      taken = port_copies[held];
      set_discard(held, 0);
      wait_cycles(random_between(100, 300));
      if (port_copies[held] == taken)
        fail($sformatf("no copy on port %0d after DISCARD was cleared under traffic", held));
      set_discard(held, 1);
      number++;
      register_write(ADDRESS_DRAIN, {24'd0, number});
    end
    wait_cycles(200);
    set_discard(held, 0);
    wait_cycles(300);
    traffic_on = 0;
    ingress_gap_percent = 0;
    all_ready(READY_HIGH, 100);
    wait_idle(6000);
    for (int k = 0; k < PORTS; k++)
      register_expect(slice_address(k, SLICE_DRAIN), {24'd0, number});
    check_port_counters();

    // Writes of PORT with bit 1 at 0, and of DISCARDS, leave DISCARDED set
    register_expect(slice_address(held, SLICE_PORT), 2);
    register_write(slice_address(held, SLICE_DISCARDS), random32());
    register_write(slice_address(held, SLICE_PORT), 32'hFFFF_FFFD);
    register_expect(slice_address(held, SLICE_PORT), 3);
    register_write(slice_address(held, SLICE_PORT), 32'h7FFF_FFFC);
    register_expect(slice_address(held, SLICE_PORT), 2);
    register_check(slice_address(held, SLICE_DISCARDS));

    // PORT and DISCARDS of every slice answer at their own addresses only, though staging
    // words of the three RAMs share their low address bits. PORT bits other than DISCARD
    // read as zero. DISCARDS starts just below its wrap so that the discards carry through
    // every byte.
    for (int k = 0; k < PORTS; k++) begin
      register_write(slice_address(k, SLICE_PORT), 32'hFFFF_FFFE);
      register_write(slice_address(k, SLICE_DISCARDS), 32'hFFFF_FFFF - random_below(4));
      register_write(head_address(k, 2, 0), clear_reserved(RAM_HEAD, 0, 32'hFFFF_FFFF));
      register_write(node_address(k, 1, 0), 32'hFFFF_FFFF);
      register_write(node_address(k, 1, 1), clear_reserved(RAM_NODE, 1, random32()));
      register_write(template_address(k, 0, 4), 32'hFFFF_FFFF);
      register_write(template_address(k, 0, 5), random32());
      register_expect(slice_address(k, SLICE_PORT), 0);
      register_check(slice_address(k, SLICE_DISCARDS));
    end

    // Set on every port while a lone copy waits with ready low. Writing the value that
    // DISCARD holds first must leave the copy as it is.
    for (int k = 0; k < PORTS; k++)
      ready_hold_low[k] = 1;
    send_group(one_member);
    for (int k = 0; k < PORTS; k++)
      wait_offered(k, 100);
    wait_cycles(8);
    for (int k = 0; k < PORTS; k++) begin
      register_write(slice_address(k, SLICE_PORT), 32'h8000_0000);
      set_discard_on_offer(k);
    end
    register_write(slice_address(target, SLICE_PORT), 32'hFFFF_FFFF);
    register_expect(slice_address(target, SLICE_PORT), 1);
    all_ready(READY_HIGH, 100);
    wait_idle(2000);

    // Cleared while idle, so the next copy is offered
    for (int k = 0; k < PORTS; k++) begin
      set_discard(k, 0);
      ready_hold_low[k] = 1;
    end
    send_group(one_member);
    for (int k = 0; k < PORTS; k++)
      wait_offered(k, 100);
    all_ready(READY_HIGH, 100);
    wait_idle(2000);

    // Set on every port with the output register and the skid entry full, so two copies go
    // at one edge. On every port but the target these are its only discards since
    // DISCARDED was cleared.
    for (int k = 0; k < PORTS; k++) begin
      register_write(slice_address(k, SLICE_PORT), 32'd2);
      register_expect(slice_address(k, SLICE_PORT), 0);
    end
    for (int k = 0; k < PORTS; k++)
      ready_hold_low[k] = 1;
    send_group(six_members);
    for (int k = 0; k < PORTS; k++)
      wait_offered(k, 100);
    wait_cycles(20);
    for (int k = 0; k < PORTS; k++)
      set_discard_on_offer(k);
    all_ready(READY_HIGH, 100);
    wait_idle(2000);
    check_port_counters();
    for (int k = 0; k < PORTS; k++)
      register_expect(slice_address(k, SLICE_PORT), 3);
    for (int k = 0; k < PORTS; k++)
      if (k != target)
        set_discard(k, 0);

    // Cleared while a stream is discarded with ready low: the next copy waits, the skid fills
    ready_hold_low[target] = 1;
    start = port_copies[proxy];
    repeat (12)
      send_group(long_group);
    wait_copies(proxy, start + 24, 400);
    set_discard(target, 0);
    wait_offered(target, 200);
    wait_cycles(30);
    ready_hold_low[target] = 0;
    wait_idle(4000);
    register_check(slice_address(target, SLICE_DISCARDS));
    register_check(slice_address(target, SLICE_COPIES));

    // Set and then cleared on every port while one copy goes out on each at every edge
    for (int pass = 0; pass < 2; pass++) begin
      repeat (2000)
        send_group(one_member);
      wait_cycles(60);
      for (int k = 0; k < PORTS; k++) begin
        copies_before[k] = port_copies[k];
        set_discard(k, pass == 0);
      end
      wait_cycles(20);
      if (pass == 1)
        for (int k = 0; k < PORTS; k++)
          if (port_copies[k] == copies_before[k])
            fail($sformatf("port %0d took no copy after DISCARD was cleared at line rate", k));
      wait_idle(4000);
    end
    check_port_counters();

    // Set while a copy is taken at every edge, so the offered copy goes out at that edge.
    // Then both counters are written while the target discards and the proxy transfers at
    // every edge. DISCARDED, cleared before, is set after.
    register_write(slice_address(target, SLICE_PORT), 32'd2);
    register_expect(slice_address(target, SLICE_PORT), 0);
    start = port_copies[target];
    proxy_start = port_copies[proxy];
    repeat (40)
      send_group(long_group);
    wait_copies(target, start + 16, 400);
    set_discard(target, 1);
    write_discards_in_stream(target, proxy, proxy_start + (port_copies[target] - start), random32(), lost_low,
                             lost_high);
    write_counter_in_traffic(slice_address(proxy, SLICE_COPIES), random32(), copies_slack);
    if (port_copies[proxy] >= proxy_start + 40 * 16)
      fail("the stream ended before both counters were written");
    wait_idle(4000);
    check_discards_window(target, lost_low, lost_high);
    check_counter_window(slice_address(proxy, SLICE_COPIES), copies_slack);
    register_expect(slice_address(target, SLICE_PORT), 3);

    // Cleared while a stream is discarded with ready high: copies resume at once. Before
    // that, DISCARDED is cleared in the middle of the stream, and the discards after its
    // edge set it again. Once the slice is idle a clear holds.
    start = port_copies[proxy];
    repeat (12)
      send_group(long_group);
    wait_copies(proxy, start + 16, 400);
    register_write(slice_address(target, SLICE_PORT), 32'd3);
    start = port_copies[target];
    set_discard(target, 0);
    wait_cycles(20);
    if (port_copies[target] == start)
      fail($sformatf("port %0d took no copy after DISCARD was cleared in a stream", target));
    wait_idle(4000);
    register_expect(slice_address(target, SLICE_PORT), 2);
    register_write(slice_address(target, SLICE_PORT), 32'd2);
    register_expect(slice_address(target, SLICE_PORT), 0);

    // A marker passes the slice while DISCARD is set and cleared
    set_discard(target, 1);
    start = port_copies[proxy];
    repeat (8)
      send_group(long_group);
    wait_copies(proxy, start + 8, 400);
    number ^= 8'(random_between(1, 255));
    register_write(ADDRESS_DRAIN, {24'd0, number});
    set_discard(target, 0);
    set_discard(target, 1);
    poll_slice_drains(number, number);
    wait_idle(4000);

    // Table accesses while the slice discards
    start = port_copies[proxy];
    repeat (12)
      send_group(long_group);
    wait_copies(proxy, start + 8, 400);
    check_row(RAM_NODE, target, single[target]);
    register_check(template_address(target, tables.template_index[0], random_below(8)));
    write_row(RAM_TEMPLATE, target, spare_template, tables.random_template(), 1);
    write_row(RAM_NODE, target, spare_node, clear_reserved_row(RAM_NODE, 256'(random128())), 1);
    set_discard(target, 0);
    register_check(node_address(target, spare_node, random_below(4)));
    set_discard(target, 1);
    register_check(template_address(target, spare_template, random_below(8)));
    wait_idle(4000);
    check_port_counters();

    // Phases at random on random ports, with ready at random
    all_ready(READY_RANDOM, 50);
    for (int round = 0; round < 12; round++) begin
      int slice;
      slice = random_below(PORTS);
      send_group(long_group);
      send_group(six_members);
      send_group(one_member);
      wait_cycles(random_between(1, 60));
      set_discard(slice, !model.slice_discard[slice]);
    end
    for (int k = 0; k < PORTS; k++)
      set_discard(k, 0);
    all_ready(READY_HIGH, 100);
    wait_idle(6000);
    check_counters();
    check_port_counters();

    // The edge at which a DISCARD write acts
    check_discard_edges();
  endtask

  // DISCARD EDGES ON THE STAND-ALONE SLICE
  // The stand-alone slice is driven and read at falling edges, so that no input
  // changes in the time step of a rising edge. A command returns at the falling edge
  // after the rising edge that performed it, where the copy port still shows the
  // state before DISCARD acts.
  localparam int EDGE_NODES = 32;
  localparam int EDGE_SET = 5;
  localparam int EDGE_WAY = 2;

  task automatic edge_wait(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic edge_command(input bit write, input bit [11:0] address, input bit [31:0] data,
                              output bit [31:0] read_data);
    int waited;
    @(negedge core_clk);
    edge_cfg_select = 1'b1;
    edge_cfg_write = write;
    edge_cfg_addr = address;
    edge_cfg_wdata = data;
    @(negedge core_clk);
    edge_cfg_select = 1'b0;
    waited = 0;
    while (edge_cfg_done !== 1'b1) begin
      @(negedge core_clk);
      waited++;
      if (waited > 20) begin
        fail($sformatf("stand-alone slice: no cfg_done for the command at %03h", address));
        break;
      end
    end
    read_data = edge_cfg_rdata;
  endtask

  task automatic edge_write_row(bit [11:0] base, int words, bit [255:0] row);
    bit [31:0] unused;
    for (int w = 0; w < words; w++)
      edge_command(1, base + 12'(w), row[32 * w +: 32], unused);
  endtask

  task automatic edge_send();
    @(negedge core_clk);
    while (edge_space !== 1'b1)
      @(negedge core_clk);
    edge_bcast_valid = 1'b1;
    edge_bcast_group = {8'(EDGE_SET), 2'(EDGE_WAY)};
    edge_bcast_header = numbers.window();
    edge_bcast_meta = {16'(random32()), 8'h00};
    @(negedge core_clk);
    edge_bcast_valid = 1'b0;
  endtask

  task automatic edge_wait_offered();
    int waited;
    waited = 0;
    while (edge_copy_valid !== 1'b1 && waited < 100) begin
      @(negedge core_clk);
      waited++;
    end
    if (edge_copy_valid !== 1'b1)
      fail("stand-alone slice: no copy offered");
  endtask

  // A set acts at the edge after its write: the offered copy is still there before
  // that edge and gone after it.
  task automatic edge_set(string phase);
    bit [31:0] unused;
    edge_command(1, SLICE_PORT, 32'd1, unused);
    if (edge_copy_valid !== 1'b1)
      fail($sformatf("stand-alone slice, %s: the offered copy fell at the edge that wrote DISCARD", phase));
    @(negedge core_clk);
    if (edge_copy_valid !== 1'b0)
      fail($sformatf("stand-alone slice, %s: copy still offered at the first edge after the DISCARD write", phase));
  endtask

  // A clear acts at the edge after its write. The walk gives a copy at every edge
  // while the slice discards, so a copy that arrives at that edge is offered.
  task automatic edge_clear(string phase);
    bit [31:0] unused;
    edge_command(1, SLICE_PORT, 32'd0, unused);
    if (edge_copy_valid !== 1'b0)
      fail($sformatf("stand-alone slice, %s: copy offered at the edge that cleared DISCARD", phase));
    @(negedge core_clk);
    if (edge_copy_valid !== 1'b1)
      fail($sformatf("stand-alone slice, %s: no copy offered at the first edge after DISCARD was cleared", phase));
  endtask

  task automatic check_discard_edges();
    bit [255:0] row;
    bit [31:0] copies;
    bit [31:0] discards;
    int sent;

    // Reset and tables: one group with a chain of two members per node
    @(negedge core_clk);
    edge_clock_on = 1'b1;
    edge_reset_hold = 1'b1;
    edge_wait(12);
    edge_reset_hold = 1'b0;
    edge_wait(4);
    row = '0;
    row[16 * EDGE_WAY +: 16] = {1'b1, 7'd0, 8'd1};
    row[16 * EDGE_ONE_WAY +: 16] = {1'b1, 7'd0, 8'(EDGE_ONE_NODE)};
    row[16 * EDGE_PAIR_WAY +: 16] = {1'b1, 7'd0, 8'(EDGE_PAIR_NODE)};
    edge_write_row(HEAD_BASE + 12'(2 * EDGE_SET), 2, row);
    row = '0;
    row[127:0] = node_row(edge_member(), no_edge_member(), 8'd0, 1);
    edge_write_row(NODE_BASE + 12'(4 * EDGE_ONE_NODE), 4, row);
    row[127:0] = node_row(edge_member(), edge_member(), 8'd0, 1);
    edge_write_row(NODE_BASE + 12'(4 * EDGE_PAIR_NODE), 4, row);
    for (int n = 1; n <= EDGE_NODES; n++) begin
      row = '0;
      row[127:0] = {1'b1, 17'd0, 6'd0, 24'(random32()), 16'(random32()),
                    1'b1, 6'd0, n == EDGE_NODES, 8'(n + 1), 2'd0, 6'd0, 24'(random32()), 16'(random32())};
      edge_write_row(NODE_BASE + 12'(4 * n), 4, row);
    end
    edge_write_row(TEMPLATE_BASE, 8, tables.random_template());
    sent = 0;

    // Set with a copy offered and one in the skid entry, ready low
    edge_copy_ready = 1'b0;
    edge_send();
    sent++;
    edge_wait_offered();
    edge_wait(10);
    edge_set("ready low");
    edge_wait(2 * EDGE_NODES + 20);

    // Cleared in the middle of a discarded chain, ready high
    edge_copy_ready = 1'b1;
    edge_send();
    sent++;
    edge_wait(24);
    edge_clear("ready high");
    edge_wait(2 * EDGE_NODES + 20);

    // Set while a copy is taken at every edge
    edge_send();
    sent++;
    edge_wait_offered();
    edge_wait(10);
    edge_set("ready high");
    edge_wait(2 * EDGE_NODES + 20);

    // Cleared in the middle of a discarded chain, ready low
    edge_copy_ready = 1'b0;
    edge_send();
    sent++;
    edge_wait(24);
    edge_clear("ready low");
    edge_wait(10);
    if (edge_copy_valid !== 1'b1)
      fail("stand-alone slice: the first copy after the clear was not held for ready");
    edge_copy_ready = 1'b1;
    edge_wait(2 * EDGE_NODES + 20);

    // Every copy is transferred or discarded, and counted once
    edge_command(0, SLICE_COPIES, 0, copies);
    edge_command(0, SLICE_DISCARDS, 0, discards);
    if (copies != 32'(edge_transfers) || copies + discards != 32'(2 * EDGE_NODES * sent))
      fail($sformatf("stand-alone slice: COPIES %0d and DISCARDS %0d, with %0d copies transferred of %0d given",
                     copies, discards, edge_transfers, 2 * EDGE_NODES * sent));
    $display("discard edges: %0d copies transferred and %0d discarded on the stand-alone slice", copies, discards);
    check_discarded_edges();
    @(negedge core_clk);
    edge_clock_on = 1'b0;
  endtask

  // DISCARDED EDGES ON THE STAND-ALONE SLICE
  // Each trial starts from an idle slice. A header is launched at a falling edge, and
  // rising edges are counted from there. A command raised at falling edge k is performed
  // at rising edge k + 2, and a read returns the state from before that edge. Trials with
  // the same inputs repeat exactly, so one trial can locate an edge and the next act at it.
  localparam int EDGE_ONE_WAY = 0;              // one member
  localparam int EDGE_PAIR_WAY = 1;             // two members in one node
  localparam int EDGE_ONE_NODE = 40;
  localparam int EDGE_PAIR_NODE = 41;
  localparam int EDGE_FIRST_RAISE = 1;
  localparam int EDGE_LAST_RAISE = 14;

  function automatic member_t edge_member();
    member_t member;
    member.valid = 1;
    member.lid = 16'(random32());
    member.qp = 24'(random32());
    member.template_index = 0;
    return member;
  endfunction

  function automatic member_t no_edge_member();
    member_t member;
    member = edge_member();
    member.valid = 0;
    return member;
  endfunction

  // Called at a falling edge, returns at the falling edge after the one that performs it
  task automatic edge_step(input bit write, input bit [11:0] address, input bit [31:0] data,
                           output bit [31:0] read_data);
    edge_cfg_select = 1'b1;
    edge_cfg_write = write;
    edge_cfg_addr = address;
    edge_cfg_wdata = data;
    @(negedge core_clk);
    edge_cfg_select = 1'b0;
    @(negedge core_clk);
    if (edge_cfg_done !== 1'b1)
      fail($sformatf("stand-alone slice: no cfg_done two edges after the command at %03h", address));
    read_data = edge_cfg_rdata;
  endtask

  task automatic edge_expect(bit [11:0] address, bit [31:0] want, string what);
    bit [31:0] data;
    edge_command(0, address, 0, data);
    if (data !== want)
      fail($sformatf("stand-alone slice, %s: register %03h read %08h, expected %08h", what, address, data, want));
  endtask

  // Launches a header at the current falling edge and raises one command at falling edge
  // raise, so that it is performed at rising edge raise + 2.
  task automatic edge_trial(input int way, input int raise, input bit write, input bit [11:0] address,
                            input bit [31:0] data, output bit [31:0] read_data);
    edge_bcast_valid = 1'b1;
    edge_bcast_group = {8'(EDGE_SET), 2'(way)};
    edge_bcast_header = numbers.window();
    edge_bcast_meta = {16'(random32()), 8'h00};
    @(negedge core_clk);
    edge_bcast_valid = 1'b0;
    edge_wait(raise - 1);
    edge_step(write, address, data, read_data);
    edge_wait(16);
  endtask

  // The trial's slice state: DISCARD as given, DISCARDED cleared, and DISCARDS read
  task automatic edge_prepare(input bit discard_on, output bit [31:0] discards);
    bit [31:0] unused;
    edge_command(1, SLICE_PORT, {30'd1, discard_on}, unused);
    edge_command(0, SLICE_DISCARDS, 0, discards);
    edge_wait(4);
    if (edge_space !== 1'b1 || edge_copy_valid !== 1'b0)
      fail("stand-alone slice: not idle at the start of a trial");
  endtask

  task automatic check_discarded_edges();
    bit [31:0] base;
    bit [31:0] data;
    bit [31:0] value;
    bit counted [EDGE_LAST_RAISE + 1];
    int count_edge;

    edge_copy_ready = 1'b1;

    // A discard is counted in DISCARDS at one edge. DISCARDED must read as set exactly
    // from the reads that show that count, at every edge of the window.
    count_edge = -1;
    for (int raise = EDGE_FIRST_RAISE; raise <= EDGE_LAST_RAISE; raise++) begin
      edge_prepare(1, base);
      edge_trial(EDGE_ONE_WAY, raise, 0, SLICE_DISCARDS, 0, data);
      counted[raise] = data != base;
      if (counted[raise] && count_edge < 0)
        count_edge = raise + 1;
      edge_prepare(1, base);
      edge_trial(EDGE_ONE_WAY, raise, 0, SLICE_PORT, 0, data);
      if (data[31:2] != 0 || data[0] !== 1'b1)
        fail($sformatf("stand-alone slice: PORT read %08h with DISCARD set", data));
      if (data[1] != counted[raise])
        fail($sformatf("stand-alone slice: DISCARDED read %0b at rising edge %0d after the launch, where DISCARDS read %0s the discard",
                       data[1], raise + 2, counted[raise] ? "with" : "without"));
    end
    if (count_edge <= EDGE_FIRST_RAISE + 1 || !counted[EDGE_LAST_RAISE])
      fail($sformatf("stand-alone slice: DISCARDS took the discard outside the window of rising edges %0d to %0d",
                     EDGE_FIRST_RAISE + 2, EDGE_LAST_RAISE + 2));
    $display("discarded edges: a single discard is counted at rising edge %0d after the launch", count_edge);

    // A PORT write that clears DISCARDED at the counting edge loses to the discard. One
    // edge later it clears the bit that the discard set.
    for (int offset = -1; offset <= 1; offset++) begin
      edge_prepare(1, base);
      edge_trial(EDGE_ONE_WAY, count_edge + offset - 2, 1, SLICE_PORT, 32'd3, data);
      edge_expect(SLICE_PORT, offset <= 0 ? 32'd3 : 32'd1,
                  $sformatf("PORT cleared %0d edges after the discard was counted", offset));
    end

    // A DISCARDS write at the counting edge wins, and DISCARDED still shows the discard
    for (int offset = -1; offset <= 1; offset++) begin
      value = random32() & 32'hFFFF_FFF0;
      edge_prepare(1, base);
      edge_trial(EDGE_ONE_WAY, count_edge + offset - 2, 1, SLICE_DISCARDS, value, data);
      edge_expect(SLICE_DISCARDS, offset < 0 ? value + 1 : value,
                  $sformatf("DISCARDS written %0d edges after the discard was counted", offset));
      edge_expect(SLICE_PORT, 32'd3, $sformatf("DISCARDS written %0d edges after the discard was counted", offset));
    end

    // Two copies discarded at one edge: DISCARD set at edge w with a copy offered and one
    // in the skid entry, ready low. Both go at w + 1 and are counted at w + 2.
    for (int variant = 0; variant < 5; variant++) begin
      edge_prepare(0, base);
      edge_copy_ready = 1'b0;
      edge_trial(EDGE_PAIR_WAY, 1, 0, SLICE_DISCARDS, 0, data);
      if (edge_copy_valid !== 1'b1)
        fail("stand-alone slice: no copy offered before DISCARD is set");
      edge_step(1, SLICE_PORT, 32'd1, data);
      if (variant % 2 == 1)
        @(negedge core_clk);
      case (variant)
        0, 1: begin
          edge_step(0, SLICE_PORT, 0, data);
          if (data !== {31'd0, 1'b1} + {30'd0, variant == 1, 1'b0})
            fail($sformatf("stand-alone slice: PORT read %08h at edge w + %0d after two copies went at w + 1",
                           data, variant + 2));
        end
        2, 3: begin
          edge_step(0, SLICE_DISCARDS, 0, data);
          if (data !== base + (variant == 3 ? 32'd2 : 32'd0))
            fail($sformatf("stand-alone slice: DISCARDS read %08h at edge w + %0d, %08h before two copies went at w + 1",
                           data, variant, base));
        end
        default: begin
          value = random32();
          edge_step(1, SLICE_DISCARDS, value, data);
          edge_expect(SLICE_DISCARDS, value, "DISCARDS written where two discards are counted");
          edge_expect(SLICE_PORT, 32'd3, "DISCARDS written where two discards are counted");
        end
      endcase
      edge_copy_ready = 1'b1;
      edge_wait(16);
    end

    // Writes that leave DISCARDED set: PORT with bit 1 at 0, whatever DISCARD becomes,
    // and DISCARDS
    edge_command(1, SLICE_PORT, 32'd0, data);
    edge_expect(SLICE_PORT, 32'd2, "PORT written 0");
    edge_command(1, SLICE_PORT, 32'hFFFF_FFFD, data);
    edge_expect(SLICE_PORT, 32'd3, "PORT written with bit 1 at 0 and DISCARD at 1");
    edge_command(1, SLICE_DISCARDS, random32(), data);
    edge_expect(SLICE_PORT, 32'd3, "DISCARDS written");
    edge_command(1, SLICE_PORT, 32'h8000_0000, data);
    edge_expect(SLICE_PORT, 32'd2, "PORT written with bit 1 at 0 and DISCARD at 0");

    // A core reset clears it
    edge_reset_hold = 1'b1;
    edge_wait(8);
    edge_reset_hold = 1'b0;
    edge_wait(4);
    edge_expect(SLICE_PORT, 32'd0, "after a core reset");
  endtask

  // PORT DISCARD AND RESETS
  task automatic test_discard_reset();
    int held;
    int sets [2];
    int single [PORTS];
    int pair [PORTS];
    int lost;
    bit kept;
    bit [7:0] number;
    bit [31:0] data;
    access_result_t result;

    held = random_below(PORTS);
    $display("discard_reset: port %0d", held);
    tables.make_templates(1);
    for (int s = 0; s < 2; s++)
      sets[s] = tables.next_set();
    for (int k = 0; k < PORTS; k++) begin
      single[k] = tables.take_node(k);
      pair[k] = tables.take_node(k);
      tables.set_node(k, single[k], tables.new_member(k), tables.no_member(), 0, 1);
      tables.set_node(k, pair[k], tables.new_member(k), tables.new_member(k), 0, 1);
    end
    for (int g = 0; g < 8; g++) begin
      int group;
      group = tables.add_group(2'(g % 3), sets[g / 4], g % 4);
      for (int k = 0; k < PORTS; k++)
        tables.set_head(k, group, 1, g == k ? pair[k] : single[k]);
    end
    load_tables();
    enable_traffic();
    start_random_traffic();
    wait_cycles(800);

    // Core reset in the middle of traffic with DISCARD at 1 on every port. The core reset
    // clears DISCARDED with DISCARD.
    for (int k = 0; k < PORTS; k++)
      set_discard((held + k) % PORTS, 1);
    wait_cycles(random_between(200, 600));
    register_expect(slice_address(held, SLICE_PORT), 3);
    start_core_reset(0, random_between(8, 30), 0, 0);
    while (!core_asserted)
      @(posedge core_clk);
    traffic_on = 0;
    ingress_queue.delete();
    wait_pulses();
    wait_core_release();
    register_expect(slice_address(held, SLICE_PORT), 0);
    check_after_core_reset();

    // The port offers its copies again
    enable_traffic();
    start_random_traffic();
    wait_cycles(800);

    // Core reset in the middle of traffic with DISCARD at 0 and a copy waiting
    all_ready(READY_HIGH, 100);
    ready_hold_low[held] = 1;
    wait_offered(held, 400);
    wait_cycles(random_between(1, 100));
    start_core_reset(0, random_between(8, 30), 0, 0);
    while (!core_asserted)
      @(posedge core_clk);
    traffic_on = 0;
    ingress_queue.delete();
    wait_pulses();
    wait_core_release();
    register_read(slice_address(held, SLICE_DISCARDS), data, result);
    if (result != ACCESS_DONE || data != 0)
      fail($sformatf("DISCARDS read %08h right after the core reset", data));
    register_expect(ADDRESS_CTRL, 0);
    register_expect(slice_address(held, SLICE_COPIES), 0);
    ready_hold_low[held] = 0;

    // PORT writes met by a core reset at each point of the access. A write that the core
    // has not performed yet is performed once the reset ends. One that it has performed is
    // cleared by the reset and is not repeated, since its done level survives the reset.
    lost = 0;
    for (int delay = 0; delay < 48; delay += 4) begin
      start_core_reset(delay, 8, 1, 0);
      set_discard(held, 1);
      wait_pulses();
      wait_core_release();
      resolve_port(held, kept);
      lost += int'(!kept);
      set_discard(held, 0);
    end
    $display("discard_reset: %0d of 12 PORT writes met by a core reset were cleared by it", lost);

    // Register reset alone while a drain marker waits for the stalled lookup, with
    // DISCARDED set on the next port. Both status bits stay.
    enable_traffic();
    start_random_traffic();
    set_discard((held + 1) % PORTS, 1);
    wait_cycles(200);
    set_discard((held + 1) % PORTS, 0);
    all_ready(READY_HIGH, 100);
    ready_hold_low[held] = 1;
    wait_stall(4000);
    lookup_stuck = 1;
    register_expect(slice_address((held + 1) % PORTS, SLICE_PORT), 2);
    number = 8'(random_between(1, 254));
    register_write(ADDRESS_DRAIN, {24'd0, number});
    register_expect(ADDRESS_DRAIN, {23'd0, 1'b1, number});
    start_reg_reset(random_between(0, 4), random_between(8, 20), 0);
    wait_pulses();
    wait_reg_release();
    register_expect(ADDRESS_DRAIN, {23'd0, 1'b1, number});
    register_expect(slice_address((held + 1) % PORTS, SLICE_PORT), 2);
    register_expect(ADDRESS_CTRL, 1);
    register_expect(slice_address(held, SLICE_DRAIN), 0);
    register_expect(slice_address((held + 1) % PORTS, SLICE_DRAIN), 0);
    release_lookup();
    set_discard_on_offer(held);
    poll_slice_drains(number, number);
    register_expect(ADDRESS_DRAIN, {24'd0, number});
    traffic_on = 0;
    wait_idle(6000);
    check_port_counters();

    // A core reset clears a waiting marker, and drops it, and clears DISCARDED
    set_discard(held, 0);
    traffic_on = 1;
    wait_stall(4000);
    lookup_stuck = 1;
    number = ~number;
    register_write(ADDRESS_DRAIN, {24'd0, number});
    register_expect(ADDRESS_DRAIN, {23'd0, 1'b1, number});
    register_expect(slice_address(held, SLICE_PORT), 2);
    start_core_reset(0, random_between(8, 30), 0, 0);
    while (!core_asserted)
      @(posedge core_clk);
    traffic_on = 0;
    ingress_queue.delete();
    ready_hold_low[held] = 0;
    wait_pulses();
    wait_core_release();
    register_expect(ADDRESS_DRAIN, 0);
    register_expect(ADDRESS_CTRL, 0);
    register_expect(slice_address(held, SLICE_PORT), 0);
    enable_traffic();
    for (int i = 0; i < 100; i++)
      send_group(random_below(tables.groups.size()));
    wait_idle(4000);
    for (int k = 0; k < PORTS; k++)
      register_expect(slice_address(k, SLICE_DRAIN), 0);
    check_counters();
    check_port_counters();
  endtask

  // RUN SEQUENCE
  task automatic run_test(string name);
    case (name)
      "line_rate": test_line_rate();
      "latency": test_latency();
      "workload": test_workload();
      "workload_shared": test_workload_shared();
      "workload_single": test_workload_single();
      "backpressure": test_backpressure();
      "table_traffic": test_table_traffic();
      "table_update": test_table_update();
      "long_chain": test_long_chain();
      "mixed": test_mixed();
      "reset_traffic": test_reset_traffic();
      "reset_min": test_reset_min();
      "reset_handshake": test_reset_handshake();
      "drain": test_drain();
      "discard": test_discard();
      "discard_reset": test_discard_reset();
      default: fail({"unknown run ", name});
    endcase
  endtask

  // The next run of a joined list starts from an idle block after a core reset, with
  // tables of its own. RAM rows of the run before stay as they are.
  task automatic next_test();
    traffic_on = 0;
    all_ready(READY_HIGH, 100);
    ingress_gap_percent = 0;
    wait_idle(20000);
    start_core_reset(0, 16, 0, 0);
    wait_pulses();
    wait_core_release();
    tables.clear();
    reset_port_statistics();
    ingress_log.delete();
    log_ingress = 0;
    measure_latency = 0;
  endtask

  // WATCHDOG
  initial begin
    real limit_us;
    string text;
    wait (configured);
    limit_us = 500.0;
    if ($value$plusargs("watchdog_us=%s", text))
      limit_us = text.atoreal();
    #(limit_us * 1000.0);
    $display("ERROR watchdog: run %s still going after %0.0f us, at cycle %0d", test_name, limit_us, cycle);
    $display("BENCH FAIL");
    $finish;
  end

  // RUN
  initial begin
    string text;
    test_name = "line_rate";
    seed = 1;
    period_ns = 0.833;
    reg_period_ns = 10.0;
    errors = 0;
    cycle = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace_registers = $test$plusargs("trace_registers");
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
    if ($value$plusargs("reg_period_ns=%s", text))
      reg_period_ns = text.atoreal();
    numbers = new(seed);
    tables = new(numbers);

    model = new();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    in_valid = 1'b0;
    in_header = '0;
    in_meta = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    core_seen = 2'b11;
    core_asserted = 0;
    core_checking = 0;
    core_resets = 0;
    last_register_cycle = 0;
    reg_seen = 2'b11;
    reg_asserted = 0;
    reg_checking = 0;
    reg_resets = 0;
    reg_low_edges = 0;
    core_pulses_asked = 0;
    core_pulses_done = 0;
    reg_pulses_asked = 0;
    reg_pulses_done = 0;
    presented = 0;
    ingress_gap_percent = 0;
    serial = 0;
    log_ingress = 0;
    taken_headers = 0;
    enable_low = 1;
    enable_pending = 0;
    flow = new();
    arrived = null;
    flow_active = 0;
    ctrl_writing = 0;
    traffic_access = 0;
    access_quiet = 0;
    transfer_quiet = 0;
    ready_low_cycles = 0;
    ready_low_enable = 0;
    ready_low_access = 0;
    ready_low_space = 0;
    ready_low_unexplained = 0;
    flow_cycles = 0;
    flow_stalls = 0;
    flow_resumes = 0;
    flow_firings = 0;
    history_count = 0;
    total_copies = 0;
    measure_latency = 0;
    latency_max = 0;
    latency_min = 1000;
    latency_samples = 0;
    request_previous = 0;
    ack_previous = 0;
    request_acknowledged = 0;
    rdata_previous = '0;
    host_time = -1.0;
    register_accesses = 0;
    host_issued = 0;
    host_served = 0;
    idle_limit = 0;
    idle_requests = 0;
    idle_served = 0;
    row_issued = 0;
    row_served = 0;
    traffic_on = 0;
    traffic_miss_percent = 0;
    for (int k = 0; k < PORTS; k++) begin
      copy_ready[k] = 1'b1;
      ready_mode[k] = READY_HIGH;
      ready_percent[k] = 100;
      ready_hold_low[k] = 0;
      ready_run[k] = 0;
      ready_state[k] = 1;
      ready_period[k] = 1;
      latency_serial[k] = -1;
      blocked_cycles[k] = 0;
      previous_valid[k] = 0;
      previous_ready[k] = 0;
      previous_header[k] = '0;
      previous_meta[k] = '0;
      unexpected_reported[k] = 0;
    end
    reset_port_statistics();
    configured = 1;

    $display("run %s, seed %0d, core clock %0.3f ns, register clock %0.3f ns", test_name, seed, period_ns,
             reg_period_ns);
    power_up();
    register_expect(ADDRESS_ID, BLOCK_ID);

    // Runs joined by "+" share one simulation
    begin
      string part;
      bit first;
      first = 1;
      part = "";
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == "+") begin
          if (!first)
            next_test();
          run_test(part);
          first = 0;
          part = "";
        end else begin
          part = {part, test_name.substr(i, i)};
        end
    end

    if (outstanding_copies() != 0)
      fail($sformatf("%0d copies never arrived", outstanding_copies()));
    begin
      string text;
      text = "";
      for (int k = 0; k < PORTS; k++)
        text = {text, $sformatf(" %0d", blocked_cycles[k])};
      $display("flow control: in_ready low in %0d cycles: %0d enable or reset, %0d slice space, %0d table access or drain, %0d with no stated reason",
               ready_low_cycles, ready_low_enable, ready_low_space, ready_low_access, ready_low_unexplained);
      $display("flow control: counted over %0d cycles from %0d empty starts, lookup stalled in %0d, slices without space:%s",
               flow_cycles, flow_resumes, flow_stalls, text);
      if (flow_resumes == 0)
        fail("flow control was never counted");
      if (flow_firings != 0)
        fail($sformatf("flow control check fired %0d times", flow_firings));
    end
    $display("status bits: WAITING judged in %0d of %0d DRAIN reads, DISCARDED in %0d of %0d PORT reads",
             status_judged[0], status_reads[0], status_judged[1], status_reads[1]);
    $display("run %s: %0d headers, %0d copies, %0d register accesses, %0d core and %0d register resets, %0d cycles",
             test_name, taken_headers, total_copies, register_accesses, core_resets, reg_resets, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

endmodule
