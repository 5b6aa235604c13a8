`timescale 1ns / 1ps

module head_access_tb;
  import mgb_pkg::*;

  localparam int RESET_CYCLES = 8;
  localparam int CHAIN_NODES = 24;
  localparam int FILL_HEADERS = 4;          // one in the walk, three in the buffer
  localparam int GROUP_SET = 3;
  localparam int MEMBER_WAY = 0;            // chain from node 1
  localparam int EMPTY_WAY = 1;             // no member on this port
  localparam int TEST_SET = 9;              // row written and read by the tested access
  localparam logic [31:0] TEST_LOW = 32'h8005_8011;
  localparam logic [31:0] TEST_HIGH = 32'h0000_8022;
  localparam int DONE_LIMIT = 20;
  localparam int DRAIN_LIMIT = 1000;

  int errors = 0;
  int transfers = 0;

  // CLOCK
  logic core_clk = 1'b0;

  always begin
    #0.416 core_clk = 1'b1;
    #0.417 core_clk = 1'b0;
  end

  // DUT PORTS
  logic core_rst_n = 1'b0;
  logic bcast_valid = 1'b0;
  logic bcast_marker = 1'b0;
  logic [GROUP_BITS-1:0] bcast_group = '0;
  logic [HEADER_BITS-1:0] bcast_header = '0;
  logic [BCAST_META_BITS-1:0] bcast_meta = '0;
  wire slice_space;
  logic cfg_select = 1'b0;
  logic cfg_write = 1'b0;
  logic [CFG_ADDR_BITS-1:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire cfg_done;
  wire [31:0] cfg_rdata;
  wire copy_valid;
  logic copy_ready = 1'b1;
  wire [HEADER_BITS-1:0] copy_header;
  wire [COPY_META_BITS-1:0] copy_meta;
  wire [SLICE_SCAN_CHAINS-1:0] scan_out;

  mgb_slice dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .bcast_valid  (bcast_valid),
    .bcast_marker (bcast_marker),
    .bcast_group  (bcast_group),
    .bcast_header (bcast_header),
    .bcast_meta   (bcast_meta),
    .slice_space  (slice_space),
    .cfg_select   (cfg_select),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_done     (cfg_done),
    .cfg_rdata    (cfg_rdata),
    .copy_valid   (copy_valid),
    .copy_ready   (copy_ready),
    .copy_header  (copy_header),
    .copy_meta    (copy_meta),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  // COPY COUNT
  always @(posedge core_clk) begin
    if (!core_rst_n)
      transfers <= 0;
    else if (copy_valid === 1'b1 && copy_ready)
      transfers <= transfers + 1;
  end

  // WATCHDOG
  initial begin
    #20000;
    $display("HEAD ACCESS FAIL: watchdog");
    $fatal(1, "watchdog");
  end

  task automatic fail(string message);
    errors++;
    $error("%0.3f ns: %s", $realtime, message);
  endtask

  // Inputs change at falling edges only, and the slice is read there too.
  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    wait_cycles(RESET_CYCLES);
    core_rst_n = 1'b1;
    wait_cycles(2);
  endtask

  // REGISTER COMMANDS
  task automatic command(input bit write, input logic [CFG_ADDR_BITS-1:0] address, input logic [31:0] data,
                         output logic [31:0] read_data);
    int waited;
    @(negedge core_clk);
    cfg_select = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    @(negedge core_clk);
    cfg_select = 1'b0;
    waited = 0;
    while (cfg_done !== 1'b1 && waited < DONE_LIMIT) begin
      @(negedge core_clk);
      waited++;
    end
    if (cfg_done !== 1'b1)
      fail($sformatf("no cfg_done for the command at %03h", address));
    read_data = cfg_rdata;
  endtask

  task automatic write_row(logic [CFG_ADDR_BITS-1:0] base, int words, logic [255:0] row);
    logic [31:0] unused;
    for (int w = 0; w < words; w++)
      command(1'b1, base + CFG_ADDR_BITS'(w), row[32 * w +: 32], unused);
  endtask

  task automatic read_word(logic [CFG_ADDR_BITS-1:0] address, logic [31:0] expected, string name);
    logic [31:0] data;
    command(1'b0, address, '0, data);
    if (data !== expected)
      fail($sformatf("%s: register %03h read %08h, expected %08h", name, address, data, expected));
  endtask

  // TABLES
  // One group with a chain of single members on every node, and one empty
  // group in the same head row.
  task automatic load_tables();
    logic [255:0] row;

    row = '0;
    row[16 * MEMBER_WAY +: 16] = {1'b1, 7'd0, 8'd1};
    row[16 * EMPTY_WAY +: 16] = 16'd0;
    write_row(SLICE_HEAD_BASE + CFG_ADDR_BITS'(2 * GROUP_SET), 2, row);

    for (int n = 1; n <= CHAIN_NODES; n++) begin
      row = '0;
      row[15:0] = 16'(16'h0100 + n);
      row[39:16] = 24'(24'h00_0400 + n);
      row[45:40] = 6'd0;
      row[55:48] = 8'(n + 1);
      row[56] = n == CHAIN_NODES;
      row[63] = 1'b1;
      write_row(SLICE_NODE_BASE + CFG_ADDR_BITS'(4 * n), 4, row);
    end

    row = {32'h1111_2222, 32'h3333_4444, 32'h5555_6666, 32'h7777_8888,
           32'h9999_aaaa, 32'hbbbb_cccc, 32'hdddd_eeee, 32'hffff_0000};
    write_row(SLICE_TEMPLATE_BASE, 8, row);
  endtask

  // LAUNCH
  // A header goes out as the top's launch register would send it: only in a
  // cycle after one in which the slice flag was high.
  task automatic launch(int way, int number);
    @(negedge core_clk);
    while (slice_space !== 1'b1)
      @(negedge core_clk);
    @(negedge core_clk);
    bcast_valid = 1'b1;
    bcast_group = {8'(GROUP_SET), 2'(way)};
    bcast_header = {16{32'(number) ^ 32'h5a5a_0000}};
    bcast_meta = {16'(16'hc000 + number), 8'h00};
    @(negedge core_clk);
    bcast_valid = 1'b0;
  endtask

  task automatic wait_quiet(string phase);
    int waited;
    waited = 0;
    while (!(dut.u_buffer.buffer_full === 1'b1 && dut.u_head.head_valid === 1'b0
             && dut.landing_valid === 1'b0) && waited < 50) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited == 50)
      $fatal(1, "HEAD ACCESS FAIL: %s: the buffer did not fill behind the held walk", phase);
  endtask

  // FULL BUFFER, EMPTY HEAD STAGE
  // The walk holds on the first group's chain with copy_ready low, three more
  // headers fill the buffer, and a header of the empty group passes the head
  // stage and is dropped there.
  task automatic fill(string phase);
    copy_ready = 1'b0;
    for (int h = 1; h <= FILL_HEADERS; h++)
      launch(MEMBER_WAY, h);
    launch(EMPTY_WAY, 99);
    wait_cycles(4);
    wait_quiet(phase);
    if (dut.u_walk.walk_enable !== 1'b0)
      $fatal(1, "HEAD ACCESS FAIL: %s: the walk is not held", phase);
  endtask

  // CHAIN HEAD ACCESS AGAINST A WAITING HEADER
  // The command goes out in a cycle with the flag high and a header is launched
  // in the next cycle, so the header lands at the edge at which the access becomes
  // pending. The top stops launching when it sends the command and never gives
  // this order, but no other order finds the head stage empty with the buffer
  // full while the access waits.
  task automatic access_against_header(string phase, bit write, logic [CFG_ADDR_BITS-1:0] address,
                                       logic [31:0] data, logic [31:0] expected);
    int waited;
    bit done_seen;
    logic [31:0] read_data;

    @(negedge core_clk);
    while (slice_space !== 1'b1)
      @(negedge core_clk);
    cfg_select = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    @(negedge core_clk);
    cfg_select = 1'b0;
    bcast_valid = 1'b1;
    bcast_group = {8'(GROUP_SET), 2'(MEMBER_WAY)};
    bcast_header = {16{32'h5a5a_0005}};
    bcast_meta = {16'hc005, 8'h00};
    @(negedge core_clk);
    bcast_valid = 1'b0;

    // Landing edge: the state under test
    if (!(dut.u_buffer.buffer_full === 1'b1 && dut.u_head.head_valid === 1'b0
          && dut.landing_valid === 1'b1 && dut.landing_marker === 1'b0
          && dut.u_config.head_pending === 1'b1))
      $fatal(1, "HEAD ACCESS FAIL: %s: buffer full, empty head stage, waiting header and pending access not reached", phase);
    if (dut.u_head.landing_advance !== 1'b1 || dut.u_config.head_access !== 1'b0)
      fail($sformatf("%s: the chain head access was taken ahead of the header waiting for the empty head stage", phase));

    // First edge: the header enters, the access still waits
    @(negedge core_clk);
    if (dut.u_head.head_valid !== 1'b1 || dut.u_head.head_forward !== 1'b1 || dut.landing_valid !== 1'b0)
      fail($sformatf("%s: the header did not enter the head stage at the first edge", phase));
    if (dut.u_config.capture !== 1'b0 || dut.u_config.head_pending !== 1'b1)
      fail($sformatf("%s: the chain head access was made at the edge that took the header", phase));
    if (dut.u_config.head_access !== 1'b1)
      fail($sformatf("%s: the chain head access is not allowed with the head stage held and the buffer full", phase));

    // Second edge: the access
    @(negedge core_clk);
    if (dut.u_config.capture !== 1'b1 || dut.u_config.head_pending !== 1'b0)
      fail($sformatf("%s: the chain head access was not made at the second edge", phase));
    if (dut.u_head.head_valid !== 1'b1)
      fail($sformatf("%s: the header left the head stage with the buffer full", phase));
    done_seen = cfg_done === 1'b1;
    read_data = cfg_rdata;
    if (done_seen)
      fail($sformatf("%s: cfg_done rose before the third edge", phase));

    // Third edge: done and read data
    if (!done_seen) begin
      @(negedge core_clk);
      if (cfg_done !== 1'b1)
        fail($sformatf("%s: cfg_done did not rise at the third edge", phase));
      waited = 0;
      while (cfg_done !== 1'b1 && waited < DONE_LIMIT) begin
        @(negedge core_clk);
        waited++;
      end
      if (cfg_done !== 1'b1)
        $fatal(1, "HEAD ACCESS FAIL: %s: no cfg_done for the command at %03h", phase, address);
      read_data = cfg_rdata;
    end
    if (read_data !== expected)
      fail($sformatf("%s: register %03h read %08h, expected %08h", phase, address, read_data, expected));
  endtask

  // STIMULUS
  logic [31:0] unused;

  initial begin
    core_reset();
    load_tables();

    // Write: the low word stages, the high word commits the row against the header
    fill("write");
    command(1'b1, SLICE_HEAD_BASE + CFG_ADDR_BITS'(2 * TEST_SET), TEST_LOW, unused);
    access_against_header("write", 1'b1, SLICE_HEAD_BASE + CFG_ADDR_BITS'(2 * TEST_SET + 1), TEST_HIGH, 32'd0);
    read_word(SLICE_HEAD_BASE + CFG_ADDR_BITS'(2 * TEST_SET), TEST_LOW, "write, low word read back");
    read_word(SLICE_HEAD_BASE + CFG_ADDR_BITS'(2 * TEST_SET + 1), TEST_HIGH, "write, high word read back");

    // Read: the same order from a fresh start, tables kept
    core_reset();
    fill("read");
    access_against_header("read", 1'b0, SLICE_HEAD_BASE + CFG_ADDR_BITS'(2 * TEST_SET), 32'd0, TEST_LOW);

    // Every header reaches the port once the copies move
    copy_ready = 1'b1;
    begin
      int waited;
      waited = 0;
      while (transfers < (FILL_HEADERS + 1) * CHAIN_NODES && waited < DRAIN_LIMIT) begin
        @(negedge core_clk);
        waited++;
      end
    end
    wait_cycles(20);
    if (transfers != (FILL_HEADERS + 1) * CHAIN_NODES)
      fail($sformatf("%0d copies, expected %0d", transfers, (FILL_HEADERS + 1) * CHAIN_NODES));
    read_word(SLICE_EMPTY, 32'd1, "EMPTY");
    read_word(SLICE_HEADERS, 32'(FILL_HEADERS + 1), "HEADERS");

    if (errors != 0) begin
      $display("HEAD ACCESS FAIL: %0d errors", errors);
      $fatal(1, "head access check failed");
    end
    $display("HEAD ACCESS PASS: %0d copies", transfers);
    $finish;
  end

endmodule
