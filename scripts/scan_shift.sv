// ----------------------------------------------------------------------------
// scan_shift.sv : shift a pattern through every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift;

  // chain lengths and inversions, traced from the netlist
  `include "chains.svh"

  localparam real PERIOD          = 10.0;
  localparam int  EXPECTED_CHAINS = 16;
  localparam int  EXTRA           = 64;
  localparam int  REPORT_LIMIT    = 5;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         core_clk;
  logic         ring_clk;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  rxd dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (1'b1),
    .ring_rst_n     (1'b1),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .hdr0_valid     (1'b0),
    .hdr0_data      (128'd0),
    .hdr1_valid     (1'b0),
    .hdr1_data      (128'd0),
    .dfr0_valid     (),
    .dfr0_data      (),
    .dfr1_valid     (),
    .dfr1_data      (),
    .res0_valid     (),
    .res0_data      (),
    .res1_valid     (),
    .res1_data      (),
    .cpl_valid      (),
    .cpl_data       (),
    .cpl_ready      (1'b0),
    .upd_valid      (1'b0),
    .upd_data       (192'd0),
    .upd_ready      (),
    .ring_in_valid  (1'b0),
    .ring_in_data   (50'd0),
    .ring_out_valid (),
    .ring_out_data  ()
  );

  // Both clocks at the shift period, in phase
  initial begin
    core_clk = 1'b0;
    ring_clk = 1'b0;
    forever begin
      #(PERIOD / 2.0);
      core_clk = ~core_clk;
      ring_clk = ~ring_clk;
    end
  end

  // ==========================================================================
  // Shift and compare, at the falling edges
  // ==========================================================================

  // Each chain gets its own random stream. A bit driven before rising edge
  // n leaves the chain before rising edge n + length, so it is compared at
  // the falling edge where bit n + length is driven.
  bit history [CHAINS][$];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int early [CHAINS];
  int longest;
  int total;

  initial begin
    longest = 0;
    total = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
      total += CHAIN_LENGTH[chain];
    end
    // The edge before the first driven bit shifts in an unknown one, which
    // must still be unknown at the chain's end a cycle before bit 0.
    scan_en = 1'b1;
    scan_in = 'x;
    void'($urandom(11));

    for (int cycle = 0; cycle < longest + EXTRA; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        // The flops start unknown, so a chain shorter than its table shows a
        // known bit a cycle early.
        if (cycle == CHAIN_LENGTH[chain] - 1 && !$isunknown(scan_out[chain]))
          early[chain]++;
        if (cycle >= CHAIN_LENGTH[chain]) begin
          logic expected;
          expected = history[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTED[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= REPORT_LIMIT)
              $display("chain %0d: scan_out %b, expected %b, bit %0d", chain, scan_out[chain], expected,
                       cycle - CHAIN_LENGTH[chain]);
          end
        end
        history[chain].push_back($urandom_range(1));
        scan_in[chain] = history[chain][cycle];
      end
    end

    // ========================================================================
    // Verdict
    // ========================================================================

    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("chain %2d  length %5d  inverted %0d  checked %4d  mismatches %4d%s", chain,
                 CHAIN_LENGTH[chain], CHAIN_INVERTED[chain], checked[chain], mismatches[chain],
                 early[chain] ? "  known a cycle early" : "");
        if (mismatches[chain] != 0 || early[chain] != 0 || checked[chain] < EXTRA)
          failed++;
      end
      if (CHAINS != EXPECTED_CHAINS)
        failed++;
      if (failed != 0) begin
        $display("FAIL scan-shift: %0d of %0d chains lost or changed their pattern", failed, CHAINS);
        $error("scan shift failed");
      end else begin
        $display("PASS scan-shift: %0d chains, %0d flops, every bit out after its chain's length", CHAINS, total);
      end
    end
    $finish;
  end

  // watchdog
  initial begin
    #1ms;
    $display("FAIL scan-shift: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
