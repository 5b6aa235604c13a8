`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam int PORTS = 8;
  localparam int RESET_CYCLES = 8;          // minimum length of either reset
  localparam int ACCESS_LIMIT = 100;        // reg_clk cycles for one handshake phase
  localparam int READY_LIMIT = 32;          // core_clk cycles from CTRL.ENABLE to in_ready
  localparam logic [15:0] CTRL = 16'h0001;

  // RUN SETTINGS
  int core_reset_cycles = RESET_CYCLES;
  int reg_reset_cycles = RESET_CYCLES;
  int window = 200;                         // reg_clk cycles watched after each step
  bit valid_unknown = 0;                    // drive in_valid X, against the specification
  bit scan_out_low = 0;                     // judge scan_out low throughout (the RTL)
  int errors = 0;

  // CLOCKS
  // The register clock starts at an odd offset, so its edges drift against the core's.
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;

  always begin
    #0.416 core_clk = 1'b1;
    #0.417 core_clk = 1'b0;
  end

  initial begin
    #3.1;
    forever #5.0 reg_clk = ~reg_clk;
  end

  // DUT PORTS
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic in_valid = 1'b0;
  wire in_ready;
  logic [511:0] in_header = 'x;
  logic [63:0] in_meta = 'x;
  wire copy_valid [PORTS];
  logic copy_ready [PORTS];
  wire [511:0] copy_header [PORTS];
  wire [63:0] copy_meta [PORTS];
  logic reg_req = 1'b0;
  wire reg_ack;
  logic reg_write = 1'bx;
  logic [15:0] reg_addr = 'x;
  logic [31:0] reg_wdata = 'x;
  wire [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [209:0] scan_in = 'x;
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
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // COPY READY
  // Known at every edge, so that nothing but the design itself can make a valid unknown.
  always @(negedge core_clk) begin
    foreach (copy_ready[k]) begin
      copy_ready[k] = 1'($urandom_range(1));
    end
  end

  // The first failure of each output is printed, and every one is counted.
  int failures [string];

  task automatic fail(string output_name, string message);
    errors++;
    if (!failures.exists(output_name)) begin
      failures[output_name] = 0;
      $display("%t: %s", $realtime, message);
    end
    failures[output_name]++;
  endtask

  // RESET WINDOWS
  // A reset is asserted from the second edge of its clock that sees the pin low to the
  // second edge that sees it high. Outputs are judged from the first assertion on.
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_asserted = 0;
  bit core_watched = 0;
  int reg_low_edges = 0;
  int reg_high_edges = 0;
  bit reg_asserted = 0;
  bit reg_watched = 0;
  bit enable_written = 0;                   // CTRL.ENABLE may be 1
  bit access_open = 0;                      // a register access is in progress

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges == 2) begin
        core_asserted = 1;
        core_watched = 1;
        enable_written = 0;
      end
    end else begin
      core_high_edges++;
      core_low_edges = 0;
      if (core_high_edges == 2) begin
        core_asserted = 0;
      end
    end
  end

  always @(posedge reg_clk) begin
    if (reg_rst_n === 1'b0) begin
      reg_low_edges++;
      reg_high_edges = 0;
      if (reg_low_edges == 2) begin
        reg_asserted = 1;
        reg_watched = 1;
      end
    end else begin
      reg_high_edges++;
      reg_low_edges = 0;
      if (reg_high_edges == 2) begin
        reg_asserted = 0;
      end
    end
  end

  // The bits of a vector that are not 0, as a list of ranges.
  function automatic string bits_not_low(logic [209:0] value);
    string list = "";
    int first = -1;
    for (int bit_index = 0; bit_index <= $bits(value); bit_index++) begin
      if (bit_index < $bits(value) && value[bit_index] !== 1'b0) begin
        if (first < 0) first = bit_index;
      end else if (first >= 0) begin
        list = {list, (first == bit_index - 1) ? $sformatf(" %0d", first)
                                               : $sformatf(" %0d-%0d", first, bit_index - 1)};
        first = -1;
      end
    end
    return list;
  endfunction

  // SCAN OUTPUTS
  // The RTL drives every scan output low (HOLLOW-MGB interface, Ports), so with
  // +scan_out_low each bit must be a known 0 at every falling core_clk edge,
  // from time zero and whatever the resets do. In a netlist the chains are
  // stitched and scan_out shows the last flop of each chain, often a data
  // register with no reset, so there it is listed at the end but not judged.
  always @(negedge core_clk) begin
    if (scan_out_low && scan_out !== '0) begin
      fail("scan_out", $sformatf("scan_out is not low in the RTL, bits%s (%0d of them unknown)",
                                 bits_not_low(scan_out), $countbits(scan_out, 1'bx, 1'bz)));
    end
  end

  // CORE OUTPUTS
  always @(negedge core_clk) begin
    if (core_watched) begin
      if ($isunknown(in_ready)) begin
        fail("in_ready", "in_ready is unknown");
      end else if (in_ready && core_asserted) begin
        fail("in_ready", "in_ready is high during the core reset");
      end else if (in_ready && !enable_written) begin
        fail("in_ready", "in_ready is high while CTRL.ENABLE is 0");
      end
      foreach (copy_valid[k]) begin
        if ($isunknown(copy_valid[k])) begin
          fail($sformatf("copy%0d_valid", k), $sformatf("copy%0d_valid is unknown", k));
        end else if (copy_valid[k]) begin
          fail($sformatf("copy%0d_valid", k), $sformatf("copy%0d_valid is high, but no header was taken", k));
        end
      end
    end
  end

  // REGISTER OUTPUTS
  always @(negedge reg_clk) begin
    if (reg_watched) begin
      if ($isunknown(reg_ack)) begin
        fail("reg_ack", "reg_ack is unknown");
      end else if (reg_ack && reg_asserted) begin
        fail("reg_ack", "reg_ack is high during the register reset");
      end else if (reg_ack && !access_open) begin
        fail("reg_ack", "reg_ack is high with no access in progress");
      end
    end
  end

  // STEPS
  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic reg_cycles(int count);
    repeat (count) @(negedge reg_clk);
  endtask

  task automatic wait_ack(logic level);
    for (int cycle = 0; reg_ack !== level; cycle++) begin
      if (cycle == ACCESS_LIMIT) begin
        fail("reg_ack", $sformatf("reg_ack did not go to %b", level));
        return;
      end
      @(negedge reg_clk);
    end
  endtask

  task automatic register_write(logic [15:0] address, logic [31:0] data);
    @(negedge reg_clk);
    access_open = 1;
    reg_write = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    @(negedge reg_clk);
    reg_req = 1'b1;
    wait_ack(1'b1);
    @(negedge reg_clk);
    reg_req = 1'b0;
    reg_write = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    wait_ack(1'b0);
    access_open = 0;
  endtask

  // The pin is seen low at exactly the given number of rising edges.
  task automatic pulse_core_reset(int edges);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (edges) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_reg_reset(int edges);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (edges) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  // WATCHDOG
  initial begin
    #100us;
    $display("RESET X CHECK FAIL: watchdog");
    $fatal(1, "watchdog");
  end

  // SEQUENCE
  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("reg_reset_cycles=%d", reg_reset_cycles));
    void'($value$plusargs("window=%d", window));
    valid_unknown = $test$plusargs("valid_unknown");
    scan_out_low = $test$plusargs("scan_out_low");
    $timeformat(-9, 3, " ns", 12);
    if (valid_unknown) begin
      in_valid = 1'bx;
    end

    // BOTH RESETS FROM POWER-UP
    fork
      begin
        repeat (core_reset_cycles) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (reg_reset_cycles) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join
    if (!core_watched || !reg_watched) begin
      fail("resets", "a reset was not asserted at power-up, so its outputs went unjudged");
    end
    reg_cycles(window);
    $display("%t: both resets done, %0d errors", $realtime, errors);

    // ENABLE
    enable_written = 1;
    register_write(CTRL, 32'd1);
    for (int cycle = 0; in_ready !== 1'b1; cycle++) begin
      if (cycle == READY_LIMIT) begin
        fail("in_ready", "in_ready did not rise after CTRL.ENABLE was set");
        break;
      end
      @(negedge core_clk);
    end
    reg_cycles(window / 2);
    $display("%t: enabled, %0d errors", $realtime, errors);

    // CORE RESET ALONE
    pulse_core_reset(RESET_CYCLES);
    reg_cycles(window / 2);
    $display("%t: core reset alone done, %0d errors", $realtime, errors);

    // REGISTER RESET ALONE
    pulse_reg_reset(RESET_CYCLES);
    reg_cycles(window / 2);
    $display("%t: register reset alone done, %0d errors", $realtime, errors);

    if ($isunknown(scan_out)) begin
      automatic string unknown_list = "";
      for (int bit_index = 0; bit_index < $bits(scan_out); bit_index++) begin
        if ($isunknown(scan_out[bit_index])) begin
          unknown_list = {unknown_list, $sformatf(" %0d", bit_index)};
        end
      end
      $display("  scan_out bits unknown at the end:%s", unknown_list);
    end
    if (errors > 0) begin
      foreach (failures[output_name]) begin
        $display("  %s failed in %0d cycles", output_name, failures[output_name]);
      end
      $display("RESET X CHECK FAIL: %0d errors", errors);
      $error("reset check failed");
    end else begin
      $display("RESET X CHECK PASS");
    end
    $finish;
  end

endmodule
