`timescale 1ns / 1ps

module scan_shift_tb;
  import scan_chains::*;

  localparam real PERIOD = 10.0;            // shift at 100 MHz
  localparam int PATTERN_BITS = 128;        // bits seen at scan_out beyond the chain's length
  localparam int CYCLES = LONGEST + PATTERN_BITS;

  // CLOCKS
  // The tester drives both clock ports with the shift clock.
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;

  always begin
    #(PERIOD / 2);
    core_clk = ~core_clk;
    reg_clk = ~reg_clk;
  end

  // DUT
  logic scan_en = 1'b1;
  logic [SCAN_BITS-1:0] scan_in = 'x;
  wire [SCAN_BITS-1:0] scan_out;
  logic flop_state [CHAINS][LONGEST];

  scan_dut dut (
    .core_clk   (core_clk),
    .reg_clk    (reg_clk),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .flop_state (flop_state)
  );

  // PATTERN
  // A 16-bit LFSR for each chain, seeded from the chain number, so neighbouring chains differ.
  logic [15:0] lfsr [CHAINS];
  bit sent [CHAINS][CYCLES];

  function automatic logic [15:0] lfsr_step(logic [15:0] value);
    return {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
  endfunction

  // SHIFT
  int wrong_cycle [CHAINS];
  int wrong_count [CHAINS];
  int failed_chains = 0;

  initial begin
    $timeformat(-9, 1, " ns", 10);
    foreach (lfsr[chain]) begin
      lfsr[chain] = 16'hACE1 ^ 16'(INDEX[chain] * 40503);
      wrong_cycle[chain] = -1;
      wrong_count[chain] = 0;
    end

    // Bit n goes in before edge n + 1 and reaches scan_out with edge n + LENGTH.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      foreach (lfsr[chain]) begin
        lfsr[chain] = lfsr_step(lfsr[chain]);
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[INDEX[chain]] = lfsr[chain][0];
      end
      @(posedge core_clk);
      @(negedge core_clk);
      foreach (lfsr[chain]) begin
        automatic int first = cycle + 1 - LENGTH[chain];
        if (first >= 0 && scan_out[INDEX[chain]] !== sent[chain][first]) begin
          if (wrong_cycle[chain] < 0) begin
            wrong_cycle[chain] = cycle + 1;
          end
          wrong_count[chain]++;
        end
      end
    end

    // RESULTS
    // After the last edge, flop p of a chain holds the bit sent LENGTH - p edges before the
    // chain's last output, inverted where the chain list says so.
    foreach (lfsr[chain]) begin
      automatic int first_wrong_flop = -1;
      for (int position = 0; position < LENGTH[chain]; position++) begin
        automatic bit expected = sent[chain][CYCLES - 1 - position] ^ INVERTED[chain][position];
        if (flop_state[chain][position] !== expected && first_wrong_flop < 0) begin
          first_wrong_flop = position + 1;
        end
      end
      if (wrong_count[chain] == 0 && first_wrong_flop < 0) begin
        $display("chain %0d: %0d flops on %s, passed", INDEX[chain], LENGTH[chain],
                 ON_REG_CLOCK[chain] ? "reg_clk" : "core_clk");
      end else begin
        failed_chains++;
        $display("chain %0d: %0d flops on %s, FAILED: %0d of %0d output bits wrong from edge %0d, first flop off the pattern at position %0d",
                 INDEX[chain], LENGTH[chain], ON_REG_CLOCK[chain] ? "reg_clk" : "core_clk",
                 wrong_count[chain], CYCLES - LENGTH[chain] + 1, wrong_cycle[chain], first_wrong_flop);
      end
    end

    if (failed_chains > 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed_chains, CHAINS);
      $error("scan shift failed");
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d cycles at %0.0f MHz", CHAINS, CYCLES, 1000.0 / PERIOD);
    end
    $finish;
  end

endmodule
