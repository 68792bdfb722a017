// ----------------------------------------------------------------------------
// rxd_tb.sv : top-level testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module rxd_tb;

  import rxd_bench_pkg::*;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         core_clk;
  logic         ring_clk;
  logic         core_rst_n;
  logic         ring_rst_n;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  logic         hdr0_valid;
  logic [127:0] hdr0_data;
  logic         hdr1_valid;
  logic [127:0] hdr1_data;
  wire          dfr0_valid;
  wire  [23:0]  dfr0_data;
  wire          dfr1_valid;
  wire  [23:0]  dfr1_data;
  wire          res0_valid;
  wire  [159:0] res0_data;
  wire          res1_valid;
  wire  [159:0] res1_data;
  wire          cpl_valid;
  wire  [255:0] cpl_data;
  logic         cpl_ready;
  logic         upd_valid;
  logic [191:0] upd_data;
  wire          upd_ready;
  logic         ring_in_valid;
  logic [49:0]  ring_in_data;
  wire          ring_out_valid;
  wire  [49:0]  ring_out_data;

  rxd dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .hdr0_valid     (hdr0_valid),
    .hdr0_data      (hdr0_data),
    .hdr1_valid     (hdr1_valid),
    .hdr1_data      (hdr1_data),
    .dfr0_valid     (dfr0_valid),
    .dfr0_data      (dfr0_data),
    .dfr1_valid     (dfr1_valid),
    .dfr1_data      (dfr1_data),
    .res0_valid     (res0_valid),
    .res0_data      (res0_data),
    .res1_valid     (res1_valid),
    .res1_data      (res1_data),
    .cpl_valid      (cpl_valid),
    .cpl_data       (cpl_data),
    .cpl_ready      (cpl_ready),
    .upd_valid      (upd_valid),
    .upd_data       (upd_data),
    .upd_ready      (upd_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // ==========================================================================
  // Run settings and clocks
  // ==========================================================================

  rxd_bench b;
  real      period_ns;

  initial begin
    string test;
    int    seed;
    period_ns = 0.909;
    test = "workload";
    seed = 1;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    hdr0_valid = 1'b0;
    hdr0_data = '0;
    hdr1_valid = 1'b0;
    hdr1_data = '0;
    cpl_ready = 1'b1;
    upd_valid = 1'b0;
    upd_data = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    b = new(test, seed);
  end

  // The high phase is cut to whole picoseconds so that the period stays exact.
  initial begin
    real high;
    real low;
    core_clk = 1'b0;
    #0.001;
    high = $floor(period_ns * 500.0) / 1000.0;
    low  = period_ns - high;
    forever begin
      #(low)  core_clk = 1'b1;
      #(high) core_clk = 1'b0;
    end
  end

  // ring_clk runs at 8 ns with an offset, so its edges drift against core_clk
  initial begin
    ring_clk = 1'b0;
    #3.137;
    forever #4.0 ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Both sides, at the falling edges
  // ==========================================================================

  always @(negedge core_clk) begin : core_side
    bit         v0;
    bit [127:0] h0;
    bit         v1;
    bit [127:0] h1;
    bit         ready;
    bit         uv;
    bit [191:0] ud;
    bit         rst_n;
    // a clock that starts unknown falls at time 0, before the bench exists
    if (b == null)
      disable core_side;
    b.now_ns = $realtime;
    b.core_cycle($isunknown({res0_valid, res1_valid, dfr0_valid, dfr1_valid, cpl_valid, upd_ready}),
                 res0_valid, res0_data, res1_valid, res1_data,
                 dfr0_valid, dfr0_data, dfr1_valid, dfr1_data,
                 cpl_valid, cpl_data, upd_ready,
                 v0, h0, v1, h1, ready, uv, ud, rst_n);
    hdr0_valid = v0;
    hdr0_data  = h0;
    hdr1_valid = v1;
    hdr1_data  = h1;
    cpl_ready  = ready;
    upd_valid  = uv;
    upd_data   = ud;
    core_rst_n = rst_n;
    ->b.core_tick;
  end

  always @(negedge ring_clk) begin : ring_side
    bit        v;
    bit [49:0] d;
    bit        rst_n;
    if (b == null)
      disable ring_side;
    b.ring_ns = $realtime;
    b.ring_cycle($isunknown(ring_out_valid), ring_out_valid, ring_out_data, v, d, rst_n);
    ring_in_valid = v;
    ring_in_data  = d;
    ring_rst_n    = rst_n;
    ->b.ring_tick;
  end

  initial begin : main
    #0.002;
    b.run();
  end

endmodule
