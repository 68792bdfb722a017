// ----------------------------------------------------------------------------
// four_state.sv : no unknown control output after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module four_state;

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
  // Clocks and settings
  // ==========================================================================

  localparam real CORE_PERIOD   = 0.909;
  localparam real RING_PERIOD   = 8.0;
  localparam int  CORE_WINDOW   = 5;
  localparam int  RING_WINDOW   = 4;
  localparam int  CONTEXTS      = 16;
  localparam int  SRQS          = 4;
  localparam int  LATENCY       = 12;
  localparam int  REPORT_LIMIT  = 10;

  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  // ring_clk edges drift against core_clk
  initial begin
    ring_clk = 1'b0;
    #1.337;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Reset windows
  // ==========================================================================

  // Checks start five core_clk or four ring_clk edges after a reset falls,
  // when the reset has reached every output register, and never stop.
  int  core_edges_since_fall = -1;
  int  ring_edges_since_fall = -1;
  bit  core_checking;
  bit  ring_checking;
  int  core_cycles_checked;
  int  ring_cycles_checked;

  always @(negedge core_rst_n) core_edges_since_fall = 0;
  always @(negedge ring_rst_n) ring_edges_since_fall = 0;

  always @(posedge core_clk) begin
    if (core_edges_since_fall >= 0)
      core_edges_since_fall++;
    if (core_edges_since_fall >= CORE_WINDOW)
      core_checking = 1'b1;
  end

  always @(posedge ring_clk) begin
    if (ring_edges_since_fall >= 0)
      ring_edges_since_fall++;
    if (ring_edges_since_fall >= RING_WINDOW)
      ring_checking = 1'b1;
  end

  // ==========================================================================
  // Checks, at the falling edges
  // ==========================================================================

  int    unknowns;
  string first_unknown;

  task automatic unknown(string name, logic [255:0] value, int bits);
    if (!$isunknown(value & ((256'd1 << bits) - 1)))
      return;
    unknowns++;
    if (first_unknown == "")
      first_unknown = $sformatf("%s at %0.3f ns", name, $realtime);
    if (unknowns <= REPORT_LIMIT)
      $display("unknown %s at %0.3f ns", name, $realtime);
  endtask

  task automatic nonzero(string name, logic [255:0] value, int bits);
    unknown(name, value, bits);
    if (!$isunknown(value) && (value & ((256'd1 << bits) - 1)) != 0) begin
      unknowns++;
      if (first_unknown == "")
        first_unknown = $sformatf("%s reserved bits set at %0.3f ns", name, $realtime);
    end
  endtask

  always @(negedge core_clk) begin
    if (core_checking) begin
      core_cycles_checked++;
      unknown("res0_valid", res0_valid, 1);
      unknown("res1_valid", res1_valid, 1);
      unknown("dfr0_valid", dfr0_valid, 1);
      unknown("dfr1_valid", dfr1_valid, 1);
      unknown("cpl_valid", cpl_valid, 1);
      unknown("upd_ready", upd_ready, 1);
      unknown("cpl_data[0] slot 0 valid", cpl_data[0], 1);
      unknown("cpl_data[128] slot 1 valid", cpl_data[128], 1);

      // reserved fields, driven as zero
      nonzero("res0_data[159:146]", res0_data[159:146], 14);
      nonzero("res1_data[159:146]", res1_data[159:146], 14);
      nonzero("dfr0_data[23:16]", dfr0_data[23:16], 8);
      nonzero("dfr1_data[23:16]", dfr1_data[23:16], 8);
      nonzero("cpl_data[127:124]", cpl_data[127:124], 4);
      nonzero("cpl_data[255:252]", cpl_data[255:252], 4);

      // fields that steer the receiver, while valid
      if (res0_valid === 1'b1)
        unknown("res0_data error and kind", res0_data[2:0], 3);
      if (res1_valid === 1'b1)
        unknown("res1_data error and kind", res1_data[2:0], 3);
      if (dfr0_valid === 1'b1)
        unknown("dfr0_data reason", dfr0_data[3:0], 4);
      if (dfr1_valid === 1'b1)
        unknown("dfr1_data reason", dfr1_data[3:0], 4);
      if (cpl_valid === 1'b1)
        unknown("cpl_data slot 0 error", cpl_data[1], 1);
      if (cpl_valid === 1'b1 && cpl_data[128] === 1'b1)
        unknown("cpl_data slot 1 error", cpl_data[129], 1);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      ring_cycles_checked++;
      unknown("ring_out_valid", ring_out_valid, 1);
      if (ring_out_valid === 1'b1)
        unknown("ring_out_data status, response and write", ring_out_data[49:46], 4);
    end
  end

  // ==========================================================================
  // Core stimulus
  // ==========================================================================

  int unsigned psn [CONTEXTS];
  int          sent_at [CONTEXTS];
  int          cycle;
  int          updates_sent;
  int          results;
  int          defers;
  int          completions;
  int          update_grants;
  bit          traffic;

  // A header goes only to a qpn with none in flight, so that its psn can
  // follow the results seen.
  function automatic logic [127:0] header(output bit valid);
    logic [127:0] word;
    int           qpn;
    int           kind;
    qpn   = $urandom_range(CONTEXTS - 1);
    kind  = $urandom_range(3) == 0 ? $urandom_range(3) : 0;
    valid = $urandom_range(1) && cycle - sent_at[qpn] > LATENCY + 2;
    word  = '0;
    word[11:0]   = qpn;
    word[21:12]  = qpn % SRQS;
    word[45:22]  = psn[qpn];
    word[47:46]  = kind;
    word[61:48]  = 64 + 64 * $urandom_range(3);
    word[93:62]  = 256;
    word[125:94] = $urandom;
    if (valid)
      sent_at[qpn] = cycle;
    return word;
  endfunction

  // Target contexts first, then the SRQ copies, then updates with no effect
  function automatic logic [191:0] update(int number);
    logic [191:0] word;
    word = '0;
    if (number < CONTEXTS) begin
      word[1:0]   = 2'd0;
      word[13:2]  = number;
      word[14]    = 1'b1;
      word[30:15] = 16'd1;
      word[54:31] = 24'd0;
      word[86:55] = 32'h1000 + number;
    end else if (number < CONTEXTS + SRQS) begin
      word[1:0]   = 2'd1;
      word[11:2]  = number - CONTEXTS;
      word[14]    = 1'b1;
      word[30:15] = 16'd1;
      word[42:31] = 12'd7 + number;
      word[63:43] = 21'd100 + number;
    end else begin
      word[1:0]   = 2'd2 + $urandom_range(1);
      word[13:2]  = $urandom;
    end
    return word;
  endfunction

  bit update_taken;

  always @(posedge core_clk) begin
    cycle++;
    if (res0_valid === 1'b1)
      psn[res0_data[14:3]]++;
    if (res1_valid === 1'b1)
      psn[res1_data[14:3]]++;
    update_taken  = upd_valid && upd_ready === 1'b1;
    results       += (res0_valid === 1'b1) + (res1_valid === 1'b1);
    defers        += (dfr0_valid === 1'b1) + (dfr1_valid === 1'b1);
    completions   += (cpl_valid === 1'b1 && cpl_ready === 1'b1);
    update_grants += (upd_ready === 1'b1);
  end

  // An offered update stays on the port until it is taken.
  always @(negedge core_clk) begin
    if (traffic) begin
      if (update_taken)
        updates_sent++;
      if (!upd_valid || update_taken) begin
        upd_valid = $urandom_range(3) == 0;
        upd_data  = update(updates_sent);
      end
      hdr0_data  = header(hdr0_valid);
      hdr1_data  = header(hdr1_valid);
      cpl_ready  = $urandom_range(2) != 0;
    end
  end

  // ==========================================================================
  // Ring stimulus
  // ==========================================================================

  int ring_responses;
  int ring_slot;

  // Every eighth slot a request: reads of ID, STATUS and a counter, a write
  // of ECC_THRESHOLD, and a flit for another node that must pass through.
  always @(negedge ring_clk) begin
    ring_responses += (ring_out_valid === 1'b1 && ring_out_data[47] === 1'b1);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    if (traffic) begin
      ring_slot++;
      if (ring_slot % 8 == 0) begin
        ring_in_valid = 1'b1;
        case ((ring_slot / 8) % 5)
          0: ring_in_data = {2'd0, 1'b0, 1'b0, 6'd0, 8'h00, 32'd0};
          1: ring_in_data = {2'd0, 1'b0, 1'b0, 6'd0, 8'h01, 32'd0};
          2: ring_in_data = {2'd0, 1'b0, 1'b0, 6'd0, 8'h10, 32'd0};
          3: ring_in_data = {2'd0, 1'b0, 1'b1, 6'd0, 8'h20, 32'h0000_0100};
          4: ring_in_data = {2'd0, 1'b0, 1'b0, 6'd9, 8'h01, 32'h1234_5678};
        endcase
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  initial begin
    core_rst_n    = 1'b1;
    ring_rst_n    = 1'b1;
    scan_en       = 1'b0;
    scan_in       = '0;
    hdr0_valid    = 1'b0;
    hdr0_data     = '0;
    hdr1_valid    = 1'b0;
    hdr1_data     = '0;
    cpl_ready     = 1'b0;
    upd_valid     = 1'b0;
    upd_data      = '0;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    void'($urandom(7));

    // both resets, long enough for the ring side
    core_cycles(4);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (6) @(posedge ring_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    traffic    = 1'b1;

    // sweep, then traffic
    core_cycles(1200);

    // core reset alone in mid-traffic, after which the sweep clears every
    // context and the updates start again
    @(negedge core_clk);
    core_rst_n   = 1'b0;
    updates_sent = 0;
    psn          = '{default: 0};
    core_cycles(10);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_cycles(600);

    // ring reset alone
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (6) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    core_cycles(400);

    $display("four-state: %0d core and %0d ring cycles checked, %0d results, %0d defers, %0d completion beats, %0d update grants, %0d ring responses",
             core_cycles_checked, ring_cycles_checked, results, defers, completions, update_grants, ring_responses);
    if (unknowns != 0) begin
      $display("FAIL four-state: %0d unknown control samples, first %s", unknowns, first_unknown);
      $error("unknown control output");
    end else if (results == 0 || defers == 0 || completions == 0 || update_grants == 0 || ring_responses == 0) begin
      $display("FAIL four-state: traffic never reached every output kind");
      $error("outputs not exercised");
    end else begin
      $display("PASS four-state: no control output unknown in %0d core and %0d ring cycles after reset",
               core_cycles_checked, ring_cycles_checked);
    end
    $finish;
  end

  // watchdog
  initial begin
    #50us;
    $display("FAIL four-state: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
