diff --git a/rtl/slice/slice_config.sv b/rtl/slice/slice_config.sv
index 4c94277..eab49c2 100644
--- a/rtl/slice/slice_config.sv
+++ b/rtl/slice/slice_config.sv
@@ -68,6 +68,8 @@ module slice_config
   logic [31:0] discards;
   logic [1:0] discard_event;                    // copies discarded a cycle ago, 0 to 2
   logic discards_step;
+  logic discarded;                              // PORT.DISCARDED, from release 2.1
+  logic discard_any;
 
   // COMMAND
   // The command stays in these flops until the next select, because one command is outstanding at a time.
@@ -110,7 +112,7 @@ module slice_config
   assign discard_write = request && access_write && port_select;
   assign discards_write = request && access_write && discards_select;
   assign discard_read = request && !access_write && (port_select || discards_select);
-  assign discard_word = port_select ? {31'd0, discard} : discards;
+  assign discard_word = port_select ? {30'd0, discarded, discard} : discards;
 
   // RAM ACCESS SEQUENCE
   // The walk, template and rewrite stages hold at the access edge and at the next one, while their rows are read again.
@@ -264,6 +266,22 @@ module slice_config
     end
   end
 
+  // PORT.DISCARDED
+  // From release 2.1. Every discard sets it at the edge at which DISCARDS would take it, whether or
+  // not a DISCARDS write wins there. A PORT write with bit 1 at 1 clears it, and a discard at the
+  // clearing edge wins.
+  assign discard_any = discard_event[0] || discard_event[1];
+
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      discarded <= 1'b0;
+    end else if (discard_any) begin
+      discarded <= 1'b1;
+    end else if (discard_write && access_wdata[1]) begin
+      discarded <= 1'b0;
+    end
+  end
+
   // CHECKS ARMING
   // The checks start after three cycles of reset, since a random start state
   // breaks them before the first reset and the reset itself can start low.
diff --git a/rtl/top/mgb_reg_engine.sv b/rtl/top/mgb_reg_engine.sv
index db35715..39788fd 100644
--- a/rtl/top/mgb_reg_engine.sv
+++ b/rtl/top/mgb_reg_engine.sv
@@ -135,9 +135,10 @@ module mgb_reg_engine
 
   assign select_table = |select_ram;
 
+  // DRAIN bit 8 (WAITING, from release 2.1) reads the marker request.
   assign register_rdata = ({32{select_id}} & ID_VALUE)
                         | ({32{select_ctrl}} & {31'd0, ctrl_enable})
-                        | ({32{select_drain}} & {24'd0, marker_number})
+                        | ({32{select_drain}} & {23'd0, marker_request, marker_number})
                         | ({32{select_counter[0]}} & counter_value[0])
                         | ({32{select_counter[1]}} & counter_value[1])
                         | ({32{select_counter[2]}} & counter_value[2]);
diff --git a/tb/hollow_mgb_tb.sv b/tb/hollow_mgb_tb.sv
index d36e05f..28ffb95 100644
--- a/tb/hollow_mgb_tb.sv
+++ b/tb/hollow_mgb_tb.sv
@@ -156,6 +156,68 @@ module hollow_mgb_tb;
       edge_transfers++;
   end
 
+  // STAND-ALONE REGISTER ENGINE
+  // The same holds for the top's register engine and the edge at which a DRAIN write
+  // stores its number or its marker enters the lookup. This engine is driven at its own
+  // ports, shares the stand-alone slice's reset and runs its clock only while tested.
+  logic engine_clock_on = 1'b0;
+  wire engine_clk = core_clk && engine_clock_on;
+  logic engine_request = 1'b0;
+  logic engine_write = 1'b0;
+  logic [15:0] engine_addr = '0;
+  logic [31:0] engine_wdata = '0;
+  wire engine_done;
+  wire [31:0] engine_rdata;
+  wire engine_marker_request;
+  wire [7:0] engine_marker_number;
+  logic engine_marker_taken = 1'b0;
+  wire engine_enable;
+  wire engine_lookup_hold;
+  wire engine_table_access;
+  wire [2:0] engine_table_write;
+  wire [7:0] engine_table_row;
+  wire [255:0] engine_table_wdata;
+  wire [1:0] engine_table_read_select;
+  wire [2:0] engine_table_word;
+  wire [7:0] engine_cfg_select;
+  wire engine_cfg_write;
+  wire [11:0] engine_cfg_addr;
+  wire [31:0] engine_cfg_wdata;
+
+  mgb_reg_engine edge_engine (
+    .core_clk          (engine_clk),
+    .core_reset_n      (edge_rst_n),
+    .slice_reset_n     (edge_rst_n),
+    .scan_en           (1'b0),
+    .request           (engine_request),
+    .request_write     (engine_write),
+    .request_addr      (engine_addr),
+    .request_wdata     (engine_wdata),
+    .done              (engine_done),
+    .done_rdata        (engine_rdata),
+    .ctrl_enable       (engine_enable),
+    .marker_request    (engine_marker_request),
+    .marker_number     (engine_marker_number),
+    .marker_taken      (engine_marker_taken),
+    .header_taken      (1'b0),
+    .hit_counted       (1'b0),
+    .miss_counted      (1'b0),
+    .lookup_hold       (engine_lookup_hold),
+    .table_access      (engine_table_access),
+    .table_write       (engine_table_write),
+    .table_row         (engine_table_row),
+    .table_wdata       (engine_table_wdata),
+    .table_read_select (engine_table_read_select),
+    .table_word        (engine_table_word),
+    .table_rdata       (32'd0),
+    .cfg_select        (engine_cfg_select),
+    .cfg_write         (engine_cfg_write),
+    .cfg_addr          (engine_cfg_addr),
+    .cfg_wdata         (engine_cfg_wdata),
+    .cfg_done          (8'd0),
+    .cfg_rdata         (256'd0)
+  );
+
   mgb_reference model;
 
   // RANDOM NUMBERS AND TABLES
@@ -294,6 +356,16 @@ module hollow_mgb_tb;
 
   longint last_register_cycle;
 
+  // Status bits
+  bit lookup_stuck;                             // the run holds the lookup stalled, so a marker waits
+  bit drain_writing;
+  longint drain_ack_cycle;
+  longint last_no_room_cycle;                   // last edge at which a waiting marker could not enter
+  bit clear_clean;
+  int clear_headers;
+  int status_reads [2];                         // DRAIN, PORT
+  int status_judged [2];
+
   // Latency
   bit measure_latency;
   int latency_serial [PORTS];
@@ -601,6 +673,61 @@ module hollow_mgb_tb;
     end
   endfunction
 
+  // WAITING MARKER
+  // A waiting marker enters at the first cycle in which the ingress can take it without a
+  // header transfer. After two such edges past the acknowledge of the last DRAIN write,
+  // WAITING is known to be 0.
+  function automatic bit block_quiet();
+    bit quiet;
+    quiet = !core_asserted && core_seen == 2'b11 && ingress_queue.size() == 0 && !presented
+            && transfer_quiet > 24 && outstanding_copies() == 0;
+    for (int k = 0; k < PORTS; k++)
+      quiet &= (copy_valid[k] === 1'b0);
+    return quiet;
+  endfunction
+
+  // Only edges after the acknowledge count, so the edges are looked at only while the
+  // model does not know the bit.
+  function automatic void settle_marker();
+    longint since;
+    if (model.marker_waiting == STATUS_CLEAR || drain_writing || lookup_stuck)
+      return;
+    if (!(in_ready === 1'b1 && in_valid !== 1'b1) && !block_quiet())
+      last_no_room_cycle = cycle;
+    since = (last_no_room_cycle > drain_ack_cycle) ? last_no_room_cycle : drain_ack_cycle;
+    if (cycle - since >= 2)
+      model.marker_waiting = STATUS_CLEAR;
+  endfunction
+
+  // Reserved bits read 0. A status bit is judged when the model knows it at both ends of
+  // the read, and a value seen while the model does not know it is kept where it holds.
+  function automatic void check_status(bit [15:0] address, bit [31:0] data, status_t start);
+    bit [31:0] mask;
+    status_t finish;
+    bit seen;
+    string name;
+    finish = model.status_of(address, mask);
+    name = (address == ADDRESS_DRAIN) ? "DRAIN.WAITING" : $sformatf("slice %0d PORT.DISCARDED", address[14:12]);
+    if (address == ADDRESS_DRAIN && data[31:9] != 0)
+      fail($sformatf("DRAIN read %08h, bits 31:9 not zero", data));
+    if (address != ADDRESS_DRAIN && data[31:2] != 0)
+      fail($sformatf("slice %0d PORT read %08h, bits 31:2 not zero", address[14:12], data));
+    seen = (data & mask) != 0;
+    status_reads[address != ADDRESS_DRAIN]++;
+    if (start != finish)
+      return;
+    status_judged[address != ADDRESS_DRAIN] += int'(finish != STATUS_EITHER);
+    if (finish != STATUS_EITHER) begin
+      if (seen != (finish == STATUS_SET))
+        fail($sformatf("%s read %0b, expected %0b (register %04h read %08h)", name, seen, finish == STATUS_SET,
+                       address, data));
+    end else if (address == ADDRESS_DRAIN && !seen) begin
+      model.marker_waiting = STATUS_CLEAR;
+    end else if (address != ADDRESS_DRAIN && seen) begin
+      model.slice_discarded[int'(address[14:12])] = STATUS_SET;
+    end
+  endfunction
+
   // CORE MONITOR
   always @(posedge core_clk) begin
     if (reg_req === 1'b1 || reg_ack === 1'b1)
@@ -621,6 +748,7 @@ module hollow_mgb_tb;
       for (int k = 0; k < PORTS; k++)
         check_port(k);
       check_flow();
+      settle_marker();
     end
 
     core_seen = {core_seen[0], core_rst_n};
@@ -633,6 +761,9 @@ module hollow_mgb_tb;
         previous_valid[k] = 0;
       end
       model.core_reset();
+      lookup_stuck = 0;
+      if (drain_writing)
+        model.marker_waiting = STATUS_EITHER;
       if (!enable_pending)
         enable_low = 1;
     end else if (core_seen[1] && core_asserted) begin
@@ -793,8 +924,16 @@ module hollow_mgb_tb;
     end
     if (raised_in_reset && core_asserted)
       fail($sformatf("access to %04h acknowledged while the core is in reset", address));
-    if (write && port_address(address))
+    if (write && port_address(address)) begin
       model.finish_port_write(int'(address[14:12]), data[0], serial);
+      if (data[1])
+        model.clear_discarded(int'(address[14:12]), clear_clean && taken_headers == clear_headers, serial);
+    end
+    if (write && address == ADDRESS_DRAIN) begin
+      drain_writing = 0;
+      drain_ack_cycle = cycle;
+      model.marker_waiting = lookup_stuck ? STATUS_SET : STATUS_EITHER;
+    end
     read_data = reg_rdata;
     #1;
     reg_req = 1'b0;
@@ -873,7 +1012,22 @@ module hollow_mgb_tb;
     bit [31:0] want;
     access_result_t result;
     bit write;
+    bit [31:0] status_mask;
+    status_t status_before;
     write = (request.kind == HOST_WRITE || request.kind == HOST_RAW_WRITE);
+    status_before = model.status_of(request.address, status_mask);
+    if (write && request.address == ADDRESS_DRAIN) begin
+      drain_writing = 1;
+      model.marker_waiting = STATUS_EITHER;
+    end
+    // A clear of DISCARDED is clean when the port can have no discard unresolved or in flight
+    if (write && port_address(request.address) && request.data[1]) begin
+      int slice;
+      slice = int'(request.address[14:12]);
+      clear_clean = (model.discard_phase[slice] == DISCARD_OFF && !model.discard_unsure[slice])
+                    || expected[slice].size() == 0;
+      clear_headers = taken_headers;
+    end
     if (request.kind == HOST_WRITE && request.address == ADDRESS_CTRL && request.data[0]) begin
       enable_pending = 1;
       enable_low = 0;
@@ -887,6 +1041,15 @@ module hollow_mgb_tb;
     traffic_access = 0;
     host_data = data;
     host_result = result;
+    if (result != ACCESS_DONE && write && request.address == ADDRESS_DRAIN) begin
+      drain_writing = 0;
+      drain_ack_cycle = cycle + 16;
+      model.marker_waiting = STATUS_EITHER;
+    end
+    if (result != ACCESS_DONE && write && port_address(request.address) && request.data[1])
+      model.clear_discarded(int'(request.address[14:12]), 0, serial);
+    if (result == ACCESS_DONE && !write && status_mask != 0)
+      check_status(request.address, data, status_before);
     case (request.kind)
       HOST_WRITE: begin
         if (request.address == ADDRESS_CTRL) begin
@@ -900,7 +1063,8 @@ module hollow_mgb_tb;
           forget_cut_write(request.address);
       end
       HOST_CHECK: begin
-        if (result == ACCESS_DONE && model.read_register(request.address, want) && data !== want)
+        if (result == ACCESS_DONE && model.read_register(request.address, want)
+            && (data & ~status_mask) !== (want & ~status_mask))
           fail($sformatf("register %04h read %08h, expected %08h", request.address, data, want));
       end
       HOST_EXPECT: begin
@@ -2443,7 +2607,13 @@ module hollow_mgb_tb;
     for (int w = 0; w < 3; w++)
       register_write(node_address(slice, spare_node, w), clear_reserved(RAM_NODE, w, random32()));
 
-    // Core reset alone, with a read raised while it is asserted
+    // DISCARDED set on one port, then a core reset alone with a read raised while it is
+    // asserted. The reset clears DISCARDED.
+    set_discard(slice, 1);
+    wait_cycles(200);
+    set_discard(slice, 0);
+    wait_cycles(100);
+    register_expect(slice_address(slice, SLICE_PORT), 2);
     start_core_reset(0, random_between(60, 90), 0, 0);
     while (!core_asserted)
       @(posedge core_clk);
@@ -2465,7 +2635,11 @@ module hollow_mgb_tb;
     start_random_traffic();
     wait_cycles(2000);
 
-    // Register reset alone, cutting a write to a template that traffic does not use
+    // Register reset alone, cutting a write to a template that traffic does not use.
+    // DISCARDED, set before, stays.
+    set_discard(slice, 1);
+    wait_cycles(200);
+    set_discard(slice, 0);
     old_row = tables.random_template();
     spare = tables.spare_template();
     write_row(RAM_TEMPLATE, slice, spare, old_row, 1);
@@ -2477,6 +2651,7 @@ module hollow_mgb_tb;
     wait_reg_release();
     resolve_row(RAM_TEMPLATE, slice, spare, old_row, new_row);
     register_expect(ADDRESS_CTRL, 1);
+    register_expect(slice_address(slice, SLICE_PORT), 2);
     wait_cycles(2000);
 
     // Core reset in the middle of traffic, first access right after it ends
@@ -2715,6 +2890,168 @@ module hollow_mgb_tb;
     traffic_on = 0;
     wait_idle(3000);
     check_counters();
+
+    // WAITING while the held port stalls the lookup, through a second write that replaces
+    // the number, and back to 0 once the marker has entered
+    ready_hold_low[held] = 1;
+    traffic_on = 1;
+    wait_stall(4000);
+    lookup_stuck = 1;
+    number = number + 8'd1;
+    register_write(ADDRESS_DRAIN, {24'd0, number});
+    register_expect(ADDRESS_DRAIN, {23'd0, 1'b1, number});
+    number = number + 8'd1;
+    register_write(ADDRESS_DRAIN, {24'd0, number});
+    register_expect(ADDRESS_DRAIN, {23'd0, 1'b1, number});
+    release_lookup();
+    ready_hold_low[held] = 0;
+    traffic_on = 0;
+    poll_slice_drains(number, number - 8'd1);
+    register_expect(ADDRESS_DRAIN, {24'd0, number});
+    wait_idle(3000);
+    check_counters();
+    check_waiting_edges();
+  endtask
+
+  // WAITING EDGES ON THE STAND-ALONE ENGINE
+  // The request is raised at a falling edge and rising edges are counted from there. The
+  // edge at which done rises ends the access, and a read returns the state from before
+  // that edge. taken lists the rising edges at which marker_taken is high, and the
+  // engine's marker request is recorded after every edge.
+  bit engine_requested [64];
+  bit [7:0] engine_numbers [64];
+
+  task automatic engine_access(input bit write, input bit [15:0] address, input bit [31:0] data, input int taken [$],
+                               output bit [31:0] read_data, output int done_edge);
+    int edge_count;
+    engine_request = 1'b1;
+    engine_write = write;
+    engine_addr = address;
+    engine_wdata = data;
+    engine_requested[0] = engine_marker_request;
+    engine_numbers[0] = engine_marker_number;
+    edge_count = 0;
+    done_edge = -1;
+    while (edge_count < 40) begin
+      engine_marker_taken = 1'b0;
+      foreach (taken[i])
+        if (taken[i] == edge_count + 1)
+          engine_marker_taken = 1'b1;
+      @(negedge core_clk);
+      edge_count++;
+      engine_requested[edge_count] = engine_marker_request;
+      engine_numbers[edge_count] = engine_marker_number;
+      if (engine_done === 1'b1 && done_edge < 0) begin
+        done_edge = edge_count;
+        read_data = engine_rdata;
+        engine_request = 1'b0;
+      end
+      if (done_edge > 0 && edge_count > done_edge + 4 && engine_done === 1'b0)
+        break;
+    end
+    engine_marker_taken = 1'b0;
+    if (done_edge < 0)
+      fail($sformatf("stand-alone engine: no done for the access to %04h", address));
+    repeat (4) @(negedge core_clk);
+  endtask
+
+  function automatic int engine_rise(int last);
+    for (int e = 1; e <= last; e++)
+      if (engine_requested[e] && !engine_requested[e - 1])
+        return e;
+    return -1;
+  endfunction
+
+  task automatic check_waiting_edges();
+    int none [$];
+    int done_edge;
+    int store_edge;
+    int read_edge;
+    bit [31:0] data;
+    bit [7:0] number;
+    bit [7:0] older;
+
+    @(negedge core_clk);
+    engine_clock_on = 1'b1;
+    edge_clock_on = 1'b1;
+    edge_reset_hold = 1'b1;
+    repeat (12) @(negedge core_clk);
+    edge_reset_hold = 1'b0;
+    repeat (4) @(negedge core_clk);
+    edge_clock_on = 1'b0;
+
+    // WAITING rises at the edge that stores the number
+    number = 8'(random_between(1, 254));
+    engine_access(1, ADDRESS_DRAIN, {24'd0, number}, none, data, done_edge);
+    store_edge = engine_rise(done_edge);
+    if (store_edge < 0 || engine_numbers[store_edge] != number || engine_numbers[store_edge - 1] == number)
+      fail($sformatf("stand-alone engine: the marker request rose at edge %0d, not at the edge that stored number %02h",
+                     store_edge, number));
+    engine_access(0, ADDRESS_DRAIN, 0, none, data, read_edge);
+    if (data !== {23'd0, 1'b1, number})
+      fail($sformatf("stand-alone engine: DRAIN read %08h with the marker waiting, expected %08h", data,
+                     {23'd0, 1'b1, number}));
+
+    // WAITING falls at the edge at which the marker enters. A read shows the state from
+    // before the edge that ends it, so an entry at that edge or later leaves WAITING at 1.
+    for (int offset = -3; offset <= 1; offset++) begin
+      int taken [$];
+      if (!engine_marker_request)
+        engine_access(1, ADDRESS_DRAIN, {24'd0, number}, none, data, done_edge);
+      taken = '{read_edge + offset};
+      engine_access(0, ADDRESS_DRAIN, 0, taken, data, done_edge);
+      if (done_edge != read_edge)
+        fail($sformatf("stand-alone engine: a DRAIN read ended at edge %0d, the first at %0d", done_edge, read_edge));
+      if (!engine_requested[read_edge + offset - 1] || engine_requested[read_edge + offset])
+        fail($sformatf("stand-alone engine: the marker request did not fall at edge %0d, where the marker entered",
+                       read_edge + offset));
+      if (data !== {23'd0, offset >= 0, number})
+        fail($sformatf("stand-alone engine: DRAIN read %08h with the marker entering %0d edges from the end of the read",
+                       data, offset));
+    end
+
+    // A write at the edge at which the waiting marker enters: that marker carries the
+    // older number and a second one stays requested, as after an entry one edge before the
+    // write. An entry one edge after the write takes the new number and leaves none.
+    for (int offset = -1; offset <= 1; offset++) begin
+      int taken [$];
+      if (!engine_marker_request)
+        engine_access(1, ADDRESS_DRAIN, {24'd0, number}, none, data, done_edge);
+      older = number;
+      number = 8'(random_between(1, 254));
+      if (number == older)
+        number = ~older;
+      taken = '{store_edge + offset};
+      engine_access(1, ADDRESS_DRAIN, {24'd0, number}, taken, data, done_edge);
+      if (engine_numbers[store_edge + offset - 1] != (offset <= 0 ? older : number))
+        fail($sformatf("stand-alone engine: a marker entering %0d edges from the DRAIN write's store carried %02h",
+                       offset, engine_numbers[store_edge + offset - 1]));
+      if (offset < 0 && engine_requested[store_edge - 1])
+        fail("stand-alone engine: the marker request did not fall before the write");
+      if (engine_requested[done_edge] != (offset <= 0))
+        fail($sformatf("stand-alone engine: marker request %0b after a DRAIN write %0d edges before a marker's entry",
+                       engine_requested[done_edge], offset));
+      engine_access(0, ADDRESS_DRAIN, 0, none, data, done_edge);
+      if (data !== {23'd0, offset <= 0, number})
+        fail($sformatf("stand-alone engine: DRAIN read %08h after a write %0d edges before a marker's entry, expected %08h",
+                       data, offset, {23'd0, offset <= 0, number}));
+    end
+
+    // A core reset clears WAITING and drops the marker
+    edge_clock_on = 1'b1;
+    edge_reset_hold = 1'b1;
+    repeat (8) @(negedge core_clk);
+    edge_reset_hold = 1'b0;
+    repeat (4) @(negedge core_clk);
+    edge_clock_on = 1'b0;
+    if (engine_marker_request !== 1'b0)
+      fail("stand-alone engine: marker still requested after a core reset");
+    engine_access(0, ADDRESS_DRAIN, 0, none, data, done_edge);
+    if (data !== 32'd0)
+      fail($sformatf("stand-alone engine: DRAIN read %08h after a core reset", data));
+    $display("waiting edges: a DRAIN write stores at edge %0d after its request, a read ends at edge %0d", store_edge,
+             read_edge);
+    engine_clock_on = 1'b0;
   endtask
 
   // PORT DISCARD HELPERS
@@ -2726,6 +3063,13 @@ module hollow_mgb_tb;
     end
   endtask
 
+  // The run stops holding the lookup, so a waiting marker may enter from now on.
+  function automatic void release_lookup();
+    lookup_stuck = 0;
+    if (model.marker_waiting == STATUS_SET)
+      model.marker_waiting = STATUS_EITHER;
+  endfunction
+
   task automatic set_discard(int slice, bit value);
     register_write(slice_address(slice, SLICE_PORT), {31'd0, value});
   endtask
@@ -2956,14 +3300,16 @@ module hollow_mgb_tb;
     traffic_miss_percent = 0;
     traffic_on = 1;
     wait_stall(4000);
+    lookup_stuck = 1;
 
-    // Drain writes are acknowledged while the marker waits, and the second replaces the first
+    // Drain writes are acknowledged while the marker waits, and the second replaces the
+    // first. WAITING stays 1 through both.
     first_number = 8'(random_between(1, 127));
     number = first_number + 8'd128;
     register_write(ADDRESS_DRAIN, {24'd0, first_number});
-    register_expect(ADDRESS_DRAIN, {24'd0, first_number});
+    register_expect(ADDRESS_DRAIN, {23'd0, 1'b1, first_number});
     register_write(ADDRESS_DRAIN, {24'd0, number});
-    register_expect(ADDRESS_DRAIN, {24'd0, number});
+    register_expect(ADDRESS_DRAIN, {23'd0, 1'b1, number});
     for (int k = 0; k < PORTS; k++)
       register_expect(slice_address(k, SLICE_DRAIN), 0);
     if (in_ready === 1'b1)
@@ -2972,6 +3318,7 @@ module hollow_mgb_tb;
     // Discard on the held port, then the lookup goes on and the marker reaches every slice
     for (int k = 0; k < PORTS; k++)
       copies_before[k] = port_copies[k];
+    release_lookup();
     set_discard_on_offer(held);
     poll_slice_drains(number, first_number);
     wait_cycles(300);
@@ -2981,6 +3328,8 @@ module hollow_mgb_tb;
     traffic_on = 0;
     wait_idle(6000);
     check_port_counters();
+    register_expect(ADDRESS_DRAIN, {24'd0, number});
+    register_expect(slice_address(held, SLICE_PORT), 3);
 
     // The same headers with the held port discarding
     measure_rate(rotation, discard_rate);
@@ -3021,6 +3370,15 @@ module hollow_mgb_tb;
       register_expect(slice_address(k, SLICE_DRAIN), {24'd0, number});
     check_port_counters();
 
+    // Writes of PORT with bit 1 at 0, and of DISCARDS, leave DISCARDED set
+    register_expect(slice_address(held, SLICE_PORT), 2);
+    register_write(slice_address(held, SLICE_DISCARDS), random32());
+    register_write(slice_address(held, SLICE_PORT), 32'hFFFF_FFFD);
+    register_expect(slice_address(held, SLICE_PORT), 3);
+    register_write(slice_address(held, SLICE_PORT), 32'h7FFF_FFFC);
+    register_expect(slice_address(held, SLICE_PORT), 2);
+    register_check(slice_address(held, SLICE_DISCARDS));
+
     // PORT and DISCARDS of every slice answer at their own addresses only, though staging
     // words of the three RAMs share their low address bits. PORT bits other than DISCARD
     // read as zero. DISCARDS starts just below its wrap so that the discards carry through
@@ -3066,7 +3424,12 @@ module hollow_mgb_tb;
     wait_idle(2000);
 
     // Set on every port with the output register and the skid entry full, so two copies go
-    // at one edge
+    // at one edge. On every port but the target these are its only discards since
+    // DISCARDED was cleared.
+    for (int k = 0; k < PORTS; k++) begin
+      register_write(slice_address(k, SLICE_PORT), 32'd2);
+      register_expect(slice_address(k, SLICE_PORT), 0);
+    end
     for (int k = 0; k < PORTS; k++)
       ready_hold_low[k] = 1;
     send_group(six_members);
@@ -3078,6 +3441,8 @@ module hollow_mgb_tb;
     all_ready(READY_HIGH, 100);
     wait_idle(2000);
     check_port_counters();
+    for (int k = 0; k < PORTS; k++)
+      register_expect(slice_address(k, SLICE_PORT), 3);
     for (int k = 0; k < PORTS; k++)
       if (k != target)
         set_discard(k, 0);
@@ -3116,7 +3481,9 @@ module hollow_mgb_tb;
 
     // Set while a copy is taken at every edge, so the offered copy goes out at that edge.
     // Then both counters are written while the target discards and the proxy transfers at
-    // every edge.
+    // every edge. DISCARDED, cleared before, is set after.
+    register_write(slice_address(target, SLICE_PORT), 32'd2);
+    register_expect(slice_address(target, SLICE_PORT), 0);
     start = port_copies[target];
     proxy_start = port_copies[proxy];
     repeat (40)
@@ -3131,18 +3498,25 @@ module hollow_mgb_tb;
     wait_idle(4000);
     check_discards_window(target, lost_low, lost_high);
     check_counter_window(slice_address(proxy, SLICE_COPIES), copies_slack);
+    register_expect(slice_address(target, SLICE_PORT), 3);
 
-    // Cleared while a stream is discarded with ready high: copies resume at once
+    // Cleared while a stream is discarded with ready high: copies resume at once. Before
+    // that, DISCARDED is cleared in the middle of the stream, and the discards after its
+    // edge set it again. Once the slice is idle a clear holds.
     start = port_copies[proxy];
     repeat (12)
       send_group(long_group);
     wait_copies(proxy, start + 16, 400);
+    register_write(slice_address(target, SLICE_PORT), 32'd3);
     start = port_copies[target];
     set_discard(target, 0);
     wait_cycles(20);
     if (port_copies[target] == start)
       fail($sformatf("port %0d took no copy after DISCARD was cleared in a stream", target));
     wait_idle(4000);
+    register_expect(slice_address(target, SLICE_PORT), 2);
+    register_write(slice_address(target, SLICE_PORT), 32'd2);
+    register_expect(slice_address(target, SLICE_PORT), 0);
 
     // A marker passes the slice while DISCARD is set and cleared
     set_discard(target, 1);
@@ -3298,7 +3672,14 @@ module hollow_mgb_tb;
     edge_wait(4);
     row = '0;
     row[16 * EDGE_WAY +: 16] = {1'b1, 7'd0, 8'd1};
+    row[16 * EDGE_ONE_WAY +: 16] = {1'b1, 7'd0, 8'(EDGE_ONE_NODE)};
+    row[16 * EDGE_PAIR_WAY +: 16] = {1'b1, 7'd0, 8'(EDGE_PAIR_NODE)};
     edge_write_row(HEAD_BASE + 12'(2 * EDGE_SET), 2, row);
+    row = '0;
+    row[127:0] = node_row(edge_member(), no_edge_member(), 8'd0, 1);
+    edge_write_row(NODE_BASE + 12'(4 * EDGE_ONE_NODE), 4, row);
+    row[127:0] = node_row(edge_member(), edge_member(), 8'd0, 1);
+    edge_write_row(NODE_BASE + 12'(4 * EDGE_PAIR_NODE), 4, row);
     for (int n = 1; n <= EDGE_NODES; n++) begin
       row = '0;
       row[127:0] = {1'b1, 17'd0, 6'd0, 24'(random32()), 16'(random32()),
@@ -3352,10 +3733,190 @@ module hollow_mgb_tb;
       fail($sformatf("stand-alone slice: COPIES %0d and DISCARDS %0d, with %0d copies transferred of %0d given",
                      copies, discards, edge_transfers, 2 * EDGE_NODES * sent));
     $display("discard edges: %0d copies transferred and %0d discarded on the stand-alone slice", copies, discards);
+    check_discarded_edges();
     @(negedge core_clk);
     edge_clock_on = 1'b0;
   endtask
 
+  // DISCARDED EDGES ON THE STAND-ALONE SLICE
+  // Each trial starts from an idle slice. A header is launched at a falling edge, and
+  // rising edges are counted from there. A command raised at falling edge k is performed
+  // at rising edge k + 2, and a read returns the state from before that edge. Trials with
+  // the same inputs repeat exactly, so one trial can locate an edge and the next act at it.
+  localparam int EDGE_ONE_WAY = 0;              // one member
+  localparam int EDGE_PAIR_WAY = 1;             // two members in one node
+  localparam int EDGE_ONE_NODE = 40;
+  localparam int EDGE_PAIR_NODE = 41;
+  localparam int EDGE_FIRST_RAISE = 1;
+  localparam int EDGE_LAST_RAISE = 14;
+
+  function automatic member_t edge_member();
+    member_t member;
+    member.valid = 1;
+    member.lid = 16'(random32());
+    member.qp = 24'(random32());
+    member.template_index = 0;
+    return member;
+  endfunction
+
+  function automatic member_t no_edge_member();
+    member_t member;
+    member = edge_member();
+    member.valid = 0;
+    return member;
+  endfunction
+
+  // Called at a falling edge, returns at the falling edge after the one that performs it
+  task automatic edge_step(input bit write, input bit [11:0] address, input bit [31:0] data,
+                           output bit [31:0] read_data);
+    edge_cfg_select = 1'b1;
+    edge_cfg_write = write;
+    edge_cfg_addr = address;
+    edge_cfg_wdata = data;
+    @(negedge core_clk);
+    edge_cfg_select = 1'b0;
+    @(negedge core_clk);
+    if (edge_cfg_done !== 1'b1)
+      fail($sformatf("stand-alone slice: no cfg_done two edges after the command at %03h", address));
+    read_data = edge_cfg_rdata;
+  endtask
+
+  task automatic edge_expect(bit [11:0] address, bit [31:0] want, string what);
+    bit [31:0] data;
+    edge_command(0, address, 0, data);
+    if (data !== want)
+      fail($sformatf("stand-alone slice, %s: register %03h read %08h, expected %08h", what, address, data, want));
+  endtask
+
+  // Launches a header at the current falling edge and raises one command at falling edge
+  // raise, so that it is performed at rising edge raise + 2.
+  task automatic edge_trial(input int way, input int raise, input bit write, input bit [11:0] address,
+                            input bit [31:0] data, output bit [31:0] read_data);
+    edge_bcast_valid = 1'b1;
+    edge_bcast_group = {8'(EDGE_SET), 2'(way)};
+    edge_bcast_header = numbers.window();
+    edge_bcast_meta = {16'(random32()), 8'h00};
+    @(negedge core_clk);
+    edge_bcast_valid = 1'b0;
+    edge_wait(raise - 1);
+    edge_step(write, address, data, read_data);
+    edge_wait(16);
+  endtask
+
+  // The trial's slice state: DISCARD as given, DISCARDED cleared, and DISCARDS read
+  task automatic edge_prepare(input bit discard_on, output bit [31:0] discards);
+    bit [31:0] unused;
+    edge_command(1, SLICE_PORT, {30'd1, discard_on}, unused);
+    edge_command(0, SLICE_DISCARDS, 0, discards);
+    edge_wait(4);
+    if (edge_space !== 1'b1 || edge_copy_valid !== 1'b0)
+      fail("stand-alone slice: not idle at the start of a trial");
+  endtask
+
+  task automatic check_discarded_edges();
+    bit [31:0] base;
+    bit [31:0] data;
+    bit [31:0] value;
+    bit counted [EDGE_LAST_RAISE + 1];
+    int count_edge;
+
+    edge_copy_ready = 1'b1;
+
+    // A discard is counted in DISCARDS at one edge. DISCARDED must read as set exactly
+    // from the reads that show that count, at every edge of the window.
+    count_edge = -1;
+    for (int raise = EDGE_FIRST_RAISE; raise <= EDGE_LAST_RAISE; raise++) begin
+      edge_prepare(1, base);
+      edge_trial(EDGE_ONE_WAY, raise, 0, SLICE_DISCARDS, 0, data);
+      counted[raise] = data != base;
+      if (counted[raise] && count_edge < 0)
+        count_edge = raise + 1;
+      edge_prepare(1, base);
+      edge_trial(EDGE_ONE_WAY, raise, 0, SLICE_PORT, 0, data);
+      if (data[31:2] != 0 || data[0] !== 1'b1)
+        fail($sformatf("stand-alone slice: PORT read %08h with DISCARD set", data));
+      if (data[1] != counted[raise])
+        fail($sformatf("stand-alone slice: DISCARDED read %0b at rising edge %0d after the launch, where DISCARDS read %0s the discard",
+                       data[1], raise + 2, counted[raise] ? "with" : "without"));
+    end
+    if (count_edge <= EDGE_FIRST_RAISE + 1 || !counted[EDGE_LAST_RAISE])
+      fail($sformatf("stand-alone slice: DISCARDS took the discard outside the window of rising edges %0d to %0d",
+                     EDGE_FIRST_RAISE + 2, EDGE_LAST_RAISE + 2));
+    $display("discarded edges: a single discard is counted at rising edge %0d after the launch", count_edge);
+
+    // A PORT write that clears DISCARDED at the counting edge loses to the discard. One
+    // edge later it clears the bit that the discard set.
+    for (int offset = -1; offset <= 1; offset++) begin
+      edge_prepare(1, base);
+      edge_trial(EDGE_ONE_WAY, count_edge + offset - 2, 1, SLICE_PORT, 32'd3, data);
+      edge_expect(SLICE_PORT, offset <= 0 ? 32'd3 : 32'd1,
+                  $sformatf("PORT cleared %0d edges after the discard was counted", offset));
+    end
+
+    // A DISCARDS write at the counting edge wins, and DISCARDED still shows the discard
+    for (int offset = -1; offset <= 1; offset++) begin
+      value = random32() & 32'hFFFF_FFF0;
+      edge_prepare(1, base);
+      edge_trial(EDGE_ONE_WAY, count_edge + offset - 2, 1, SLICE_DISCARDS, value, data);
+      edge_expect(SLICE_DISCARDS, offset < 0 ? value + 1 : value,
+                  $sformatf("DISCARDS written %0d edges after the discard was counted", offset));
+      edge_expect(SLICE_PORT, 32'd3, $sformatf("DISCARDS written %0d edges after the discard was counted", offset));
+    end
+
+    // Two copies discarded at one edge: DISCARD set at edge w with a copy offered and one
+    // in the skid entry, ready low. Both go at w + 1 and are counted at w + 2.
+    for (int variant = 0; variant < 5; variant++) begin
+      edge_prepare(0, base);
+      edge_copy_ready = 1'b0;
+      edge_trial(EDGE_PAIR_WAY, 1, 0, SLICE_DISCARDS, 0, data);
+      if (edge_copy_valid !== 1'b1)
+        fail("stand-alone slice: no copy offered before DISCARD is set");
+      edge_step(1, SLICE_PORT, 32'd1, data);
+      if (variant % 2 == 1)
+        @(negedge core_clk);
+      case (variant)
+        0, 1: begin
+          edge_step(0, SLICE_PORT, 0, data);
+          if (data !== {31'd0, 1'b1} + {30'd0, variant == 1, 1'b0})
+            fail($sformatf("stand-alone slice: PORT read %08h at edge w + %0d after two copies went at w + 1",
+                           data, variant + 2));
+        end
+        2, 3: begin
+          edge_step(0, SLICE_DISCARDS, 0, data);
+          if (data !== base + (variant == 3 ? 32'd2 : 32'd0))
+            fail($sformatf("stand-alone slice: DISCARDS read %08h at edge w + %0d, %08h before two copies went at w + 1",
+                           data, variant, base));
+        end
+        default: begin
+          value = random32();
+          edge_step(1, SLICE_DISCARDS, value, data);
+          edge_expect(SLICE_DISCARDS, value, "DISCARDS written where two discards are counted");
+          edge_expect(SLICE_PORT, 32'd3, "DISCARDS written where two discards are counted");
+        end
+      endcase
+      edge_copy_ready = 1'b1;
+      edge_wait(16);
+    end
+
+    // Writes that leave DISCARDED set: PORT with bit 1 at 0, whatever DISCARD becomes,
+    // and DISCARDS
+    edge_command(1, SLICE_PORT, 32'd0, data);
+    edge_expect(SLICE_PORT, 32'd2, "PORT written 0");
+    edge_command(1, SLICE_PORT, 32'hFFFF_FFFD, data);
+    edge_expect(SLICE_PORT, 32'd3, "PORT written with bit 1 at 0 and DISCARD at 1");
+    edge_command(1, SLICE_DISCARDS, random32(), data);
+    edge_expect(SLICE_PORT, 32'd3, "DISCARDS written");
+    edge_command(1, SLICE_PORT, 32'h8000_0000, data);
+    edge_expect(SLICE_PORT, 32'd2, "PORT written with bit 1 at 0 and DISCARD at 0");
+
+    // A core reset clears it
+    edge_reset_hold = 1'b1;
+    edge_wait(8);
+    edge_reset_hold = 1'b0;
+    edge_wait(4);
+    edge_expect(SLICE_PORT, 32'd0, "after a core reset");
+  endtask
+
   // PORT DISCARD AND RESETS
   task automatic test_discard_reset();
     int held;
@@ -3390,10 +3951,12 @@ module hollow_mgb_tb;
     start_random_traffic();
     wait_cycles(800);
 
-    // Core reset in the middle of traffic with DISCARD at 1 on every port
+    // Core reset in the middle of traffic with DISCARD at 1 on every port. The core reset
+    // clears DISCARDED with DISCARD.
     for (int k = 0; k < PORTS; k++)
       set_discard((held + k) % PORTS, 1);
     wait_cycles(random_between(200, 600));
+    register_expect(slice_address(held, SLICE_PORT), 3);
     start_core_reset(0, random_between(8, 30), 0, 0);
     while (!core_asserted)
       @(posedge core_clk);
@@ -3443,33 +4006,46 @@ module hollow_mgb_tb;
     end
     $display("discard_reset: %0d of 12 PORT writes met by a core reset were cleared by it", lost);
 
-    // Register reset alone while a drain marker waits for the stalled lookup
+    // Register reset alone while a drain marker waits for the stalled lookup, with
+    // DISCARDED set on the next port. Both status bits stay.
     enable_traffic();
     start_random_traffic();
+    set_discard((held + 1) % PORTS, 1);
+    wait_cycles(200);
+    set_discard((held + 1) % PORTS, 0);
     all_ready(READY_HIGH, 100);
     ready_hold_low[held] = 1;
     wait_stall(4000);
+    lookup_stuck = 1;
+    register_expect(slice_address((held + 1) % PORTS, SLICE_PORT), 2);
     number = 8'(random_between(1, 254));
     register_write(ADDRESS_DRAIN, {24'd0, number});
+    register_expect(ADDRESS_DRAIN, {23'd0, 1'b1, number});
     start_reg_reset(random_between(0, 4), random_between(8, 20), 0);
     wait_pulses();
     wait_reg_release();
-    register_expect(ADDRESS_DRAIN, {24'd0, number});
+    register_expect(ADDRESS_DRAIN, {23'd0, 1'b1, number});
+    register_expect(slice_address((held + 1) % PORTS, SLICE_PORT), 2);
     register_expect(ADDRESS_CTRL, 1);
     register_expect(slice_address(held, SLICE_DRAIN), 0);
     register_expect(slice_address((held + 1) % PORTS, SLICE_DRAIN), 0);
+    release_lookup();
     set_discard_on_offer(held);
     poll_slice_drains(number, number);
+    register_expect(ADDRESS_DRAIN, {24'd0, number});
     traffic_on = 0;
     wait_idle(6000);
     check_port_counters();
 
-    // A core reset clears a waiting marker
+    // A core reset clears a waiting marker, and drops it, and clears DISCARDED
     set_discard(held, 0);
     traffic_on = 1;
     wait_stall(4000);
+    lookup_stuck = 1;
     number = ~number;
     register_write(ADDRESS_DRAIN, {24'd0, number});
+    register_expect(ADDRESS_DRAIN, {23'd0, 1'b1, number});
+    register_expect(slice_address(held, SLICE_PORT), 2);
     start_core_reset(0, random_between(8, 30), 0, 0);
     while (!core_asserted)
       @(posedge core_clk);
@@ -3480,6 +4056,7 @@ module hollow_mgb_tb;
     wait_core_release();
     register_expect(ADDRESS_DRAIN, 0);
     register_expect(ADDRESS_CTRL, 0);
+    register_expect(slice_address(held, SLICE_PORT), 0);
     enable_traffic();
     for (int i = 0; i < 100; i++)
       send_group(random_below(tables.groups.size()));
@@ -3691,6 +4268,8 @@ module hollow_mgb_tb;
       if (flow_firings != 0)
         fail($sformatf("flow control check fired %0d times", flow_firings));
     end
+    $display("status bits: WAITING judged in %0d of %0d DRAIN reads, DISCARDED in %0d of %0d PORT reads",
+             status_judged[0], status_reads[0], status_judged[1], status_reads[1]);
     $display("run %s: %0d headers, %0d copies, %0d register accesses, %0d core and %0d register resets, %0d cycles",
              test_name, taken_headers, total_copies, register_accesses, core_resets, reg_resets, cycle);
     if (errors == 0)
diff --git a/tb/mgb_model.sv b/tb/mgb_model.sv
index 1f52c75..2fc9452 100644
--- a/tb/mgb_model.sv
+++ b/tb/mgb_model.sv
@@ -377,6 +377,15 @@ package mgb_model;
     DISCARD_CLEARING
   } discard_phase_t;
 
+  // STATUS BITS AS SEEN AT THE PORT
+  // DRAIN.WAITING and PORT.DISCARDED move at core edges that the bench sees only in part,
+  // so the model knows each bit only while no event that moves it can be in flight.
+  typedef enum int {
+    STATUS_CLEAR,
+    STATUS_SET,
+    STATUS_EITHER
+  } status_t;
+
   // REFERENCE MODEL
   class mgb_reference;
 
@@ -411,6 +420,10 @@ package mgb_model;
     bit [31:0] slice_empty [PORTS];
     bit slice_discard [PORTS];                  // PORT.DISCARD
     bit [31:0] slice_discards [PORTS];
+    status_t marker_waiting;                    // DRAIN.WAITING
+    status_t slice_discarded [PORTS];           // PORT.DISCARDED
+    bit discarded_clean [PORTS];                // every discard resolved later came after the last clear
+    int unsigned clear_serial [PORTS];          // first header taken after that clear was acknowledged
 
     // Copy ports
     discard_phase_t discard_phase [PORTS];
@@ -467,7 +480,11 @@ package mgb_model;
       headers = '0;
       hits = '0;
       misses = '0;
+      marker_waiting = STATUS_CLEAR;
       for (int k = 0; k < PORTS; k++) begin
+        slice_discarded[k] = STATUS_CLEAR;
+        discarded_clean[k] = 1;
+        clear_serial[k] = 0;
         slice_copies[k] = '0;
         slice_headers[k] = '0;
         slice_empty[k] = '0;
@@ -632,7 +649,7 @@ package mgb_model;
           SLICE_HEADERS: data = slice_headers[slice];
           SLICE_EMPTY: data = slice_empty[slice];
           SLICE_DRAIN: return 0;
-          SLICE_PORT: data = {31'd0, slice_discard[slice]};
+          SLICE_PORT: data = {30'd0, slice_discarded[slice] == STATUS_SET, slice_discard[slice]};
           SLICE_DISCARDS: data = slice_discards[slice];
           default: ;
         endcase
@@ -642,7 +659,7 @@ package mgb_model;
       case (address)
         ADDRESS_ID: data = BLOCK_ID;
         ADDRESS_CTRL: data = {31'd0, enable};
-        ADDRESS_DRAIN: data = {24'd0, drain_number};
+        ADDRESS_DRAIN: data = {23'd0, marker_waiting == STATUS_SET, drain_number};
         ADDRESS_HEADERS: data = headers;
         ADDRESS_HITS: data = hits;
         ADDRESS_MISSES: data = misses;
@@ -651,6 +668,35 @@ package mgb_model;
       return 1;
     endfunction
 
+    // Status bit of a register, and its place in the word
+    function status_t status_of(bit [15:0] address, output bit [31:0] mask);
+      mask = '0;
+      if (address == ADDRESS_DRAIN) begin
+        mask[8] = 1;
+        return marker_waiting;
+      end
+      // A discarding port drops copies that the model resolves only later
+      if (address[15] && address[11:0] == SLICE_PORT) begin
+        int port;
+        port = int'(address[14:12]);
+        mask[1] = 1;
+        if (slice_discarded[port] == STATUS_CLEAR && (discard_phase[port] != DISCARD_OFF || discard_unsure[port]))
+          return STATUS_EITHER;
+        return slice_discarded[port];
+      end
+      return STATUS_CLEAR;
+    endfunction
+
+    // A clear of DISCARDED is clean when no discard on its port can be unresolved or in
+    // flight around its edge. After an unclean clear the bit is set again only by the
+    // copy of a header taken after the clear was acknowledged, which cannot have been
+    // discarded before the clearing edge.
+    function void clear_discarded(int port, bit clean, int unsigned next_serial);
+      slice_discarded[port] = clean ? STATUS_CLEAR : STATUS_EITHER;
+      discarded_clean[port] = clean;
+      clear_serial[port] = next_serial;
+    endfunction
+
     // LOOKUP
     function bit lookup(bit [511:0] header, bit [63:0] meta, output bit [9:0] group,
                         output bit [15:0] group_mlid);
@@ -836,6 +882,8 @@ package mgb_model;
         problem = $sformatf("copy %0d of header %0d discarded on port %0d, though DISCARD was clear before the header was taken",
                             copy.index, copy.serial, port);
       slice_discards[port]++;
+      if (discarded_clean[port] || copy.serial >= clear_serial[port])
+        slice_discarded[port] = STATUS_SET;
     endfunction
 
     // The first copy offered after DISCARD was set. Returns 0 when no copy due matches it.
