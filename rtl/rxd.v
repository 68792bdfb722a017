// ----------------------------------------------------------------------------
// rxd.v : XRC receive dispatcher top level
// ----------------------------------------------------------------------------

module rxd #(
    parameter PIPES     = 3,
    parameter RING_NODE = 0
) (
    // west: headers in, defers out
    input  wire         hdr0_valid,
    input  wire [127:0] hdr0_data,
    input  wire         hdr1_valid,
    input  wire [127:0] hdr1_data,
    output wire         dfr0_valid,
    output wire [23:0]  dfr0_data,
    output wire         dfr1_valid,
    output wire [23:0]  dfr1_data,

    // east: results and completions
    output wire         res0_valid,
    output wire [159:0] res0_data,
    output wire         res1_valid,
    output wire [159:0] res1_data,
    output wire         cpl_valid,
    output wire [255:0] cpl_data,
    input  wire         cpl_ready,

    // north: context updates
    input  wire         upd_valid,
    input  wire [191:0] upd_data,
    output wire         upd_ready,

    // south: register ring
    input  wire         ring_in_valid,
    input  wire [49:0]  ring_in_data,
    output wire         ring_out_valid,
    output wire [49:0]  ring_out_data,

    // south: clocks, resets and scan
    input  wire         core_clk,
    input  wire         ring_clk,
    input  wire         core_rst_n,
    input  wire         ring_rst_n,
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // target-context banks per pipe, ceil(16 / PIPES)
    localparam TC_BANKS   = (16 + PIPES - 1) / PIPES;
    localparam BANK_WIDTH = (TC_BANKS > 4) ? 3 : (TC_BANKS > 2) ? 2 : 1;

    // Scan chains are stitched after placement.
    assign scan_out = 16'd0;

    // ------------------------------------------------------------------------
    // Signals
    // ------------------------------------------------------------------------

    // reset and initialisation
    wire                  core_reset;
    wire                  init_busy;
    wire                  sweep_write;
    wire [7:0]            sweep_row;

    // update slot
    wire                  update_request;
    wire                  update_srq;
    wire [PIPES-1:0]      update_pipe;
    wire [BANK_WIDTH-1:0] update_bank;
    wire [7:0]            update_row;
    wire [86:0]           update_word;
    wire                  slot_taken;

    // header bus, stage 2
    wire [47:0]           bus0_word;
    wire [BANK_WIDTH-1:0] bus0_bank;
    wire [7:0]            bus0_row;
    wire [86:0]           bus1_word;
    wire [BANK_WIDTH-1:0] bus1_bank;
    wire [7:0]            bus1_row;
    wire [PIPES-1:0]      take_lane0;
    wire [PIPES-1:0]      take_lane1;
    wire [PIPES-1:0]      take_update;
    wire [1:0]            update_error;

    // lane headers, stage 7
    wire                  lane0_valid;
    wire [3:0]            lane0_reason;
    wire [125:0]          lane0_header;
    wire                  lane1_valid;
    wire [3:0]            lane1_reason;
    wire [125:0]          lane1_header;

    // pipe items, stage 7
    wire [PIPES-1:0]      item_lane0;
    wire [PIPES-1:0]      item_lane1;
    wire [PIPES-1:0]      item_update;
    wire [4*PIPES-1:0]    item_reason;
    wire [12*PIPES-1:0]   item_qpn;
    wire [PIPES-1:0]      item_open;
    wire [10*PIPES-1:0]   item_msg;
    wire [32*PIPES-1:0]   item_key;
    wire [12*PIPES-1:0]   item_cq;
    wire [21*PIPES-1:0]   item_pool;

    // decisions, stage 8
    wire                  decision0_accept;
    wire [9:0]            decision0_msg;
    wire [1:0]            decision0_error;
    wire                  decision1_accept;
    wire [9:0]            decision1_msg;
    wire [1:0]            decision1_error;

    // words to the edges, stage 11
    wire                  result0_valid;
    wire [145:0]          result0_data;
    wire                  defer0_valid;
    wire [15:0]           defer0_data;
    wire                  result1_valid;
    wire [145:0]          result1_data;
    wire                  defer1_valid;
    wire [15:0]           defer1_data;
    wire                  completion0_valid;
    wire [123:1]          completion0_data;
    wire                  completion1_valid;
    wire [123:1]          completion1_data;

    // credits and counter events
    wire [1:0]            sent_count;
    wire [1:0]            accepted_count;
    wire [1:0]            deferred_count;
    wire [2*PIPES+1:0]    corrected_counts;
    wire [2:0]            uncorrected_count;

    // error injection
    wire                  inject_tc_arm;
    wire                  inject_srq_arm;
    wire                  inject_mc_arm;
    wire                  inject_double;
    wire                  inject_tc_taken;
    wire                  inject_srq_taken;
    wire                  inject_mc_taken;

    // ------------------------------------------------------------------------
    // Reset and initialisation
    // ------------------------------------------------------------------------

    rxd_init u_init (
        .clock       (core_clk),
        .core_rst_n  (core_rst_n),
        .core_reset  (core_reset),
        .init_busy   (init_busy),
        .sweep_write (sweep_write),
        .sweep_row   (sweep_row)
    );

    // ------------------------------------------------------------------------
    // Steering
    // ------------------------------------------------------------------------

    rxd_steer #(
        .PIPES      (PIPES),
        .TC_BANKS   (TC_BANKS),
        .BANK_WIDTH (BANK_WIDTH)
    ) u_steer (
        .clock            (core_clk),
        .reset            (core_reset),
        .hdr0_valid       (hdr0_valid),
        .hdr0_data        (hdr0_data[125:0]),
        .hdr1_valid       (hdr1_valid),
        .hdr1_data        (hdr1_data[125:0]),
        .init_busy        (init_busy),
        .update_request   (update_request),
        .update_srq       (update_srq),
        .update_pipe      (update_pipe),
        .update_bank      (update_bank),
        .update_row       (update_row),
        .update_word      (update_word),
        .slot_taken       (slot_taken),
        .inject_srq_arm   (inject_srq_arm),
        .inject_double    (inject_double),
        .inject_srq_taken (inject_srq_taken),
        .bus0_word        (bus0_word),
        .bus0_bank        (bus0_bank),
        .bus0_row         (bus0_row),
        .bus1_word        (bus1_word),
        .bus1_bank        (bus1_bank),
        .bus1_row         (bus1_row),
        .take_lane0       (take_lane0),
        .take_lane1       (take_lane1),
        .take_update      (take_update),
        .update_error     (update_error),
        .lane0_valid      (lane0_valid),
        .lane0_reason     (lane0_reason),
        .lane0_header     (lane0_header),
        .lane1_valid      (lane1_valid),
        .lane1_reason     (lane1_reason),
        .lane1_header     (lane1_header)
    );

    // ------------------------------------------------------------------------
    // Update port
    // ------------------------------------------------------------------------

    rxd_upd #(
        .PIPES      (PIPES),
        .TC_BANKS   (TC_BANKS),
        .BANK_WIDTH (BANK_WIDTH)
    ) u_upd (
        .clock          (core_clk),
        .reset          (core_reset),
        .scan_en        (scan_en),
        .init_busy      (init_busy),
        .upd_valid      (upd_valid),
        .upd_data       (upd_data[86:0]),
        .upd_ready      (upd_ready),
        .update_request (update_request),
        .update_srq     (update_srq),
        .update_pipe    (update_pipe),
        .update_bank    (update_bank),
        .update_row     (update_row),
        .update_word    (update_word),
        .slot_taken     (slot_taken)
    );

    // ------------------------------------------------------------------------
    // Context pipes
    // ------------------------------------------------------------------------

    genvar index;
    generate
        for (index = 0; index < PIPES; index = index + 1) begin : g_pipe
            rxd_pipe #(
                .TC_BANKS   (TC_BANKS),
                .BANK_WIDTH (BANK_WIDTH)
            ) u_pipe (
                .clock            (core_clk),
                .reset            (core_reset),
                .scan_en          (scan_en),
                .sweep_write      (sweep_write),
                .sweep_row        (sweep_row),
                .bus0_word        (bus0_word),
                .bus0_bank        (bus0_bank),
                .bus0_row         (bus0_row),
                .bus1_word        (bus1_word),
                .bus1_bank        (bus1_bank),
                .bus1_row         (bus1_row),
                .take_lane0       (take_lane0[index]),
                .take_lane1       (take_lane1[index]),
                .take_update      (take_update[index]),
                .update_error     (update_error),
                .item_lane0       (item_lane0[index]),
                .item_lane1       (item_lane1[index]),
                .item_update      (item_update[index]),
                .item_reason      (item_reason[4*index +: 4]),
                .item_qpn         (item_qpn[12*index +: 12]),
                .item_open        (item_open[index]),
                .item_msg         (item_msg[10*index +: 10]),
                .item_key         (item_key[32*index +: 32]),
                .item_cq          (item_cq[12*index +: 12]),
                .item_pool        (item_pool[21*index +: 21]),
                .decision0_accept (decision0_accept),
                .decision0_msg    (decision0_msg),
                .decision0_error  (decision0_error),
                .decision1_accept (decision1_accept),
                .decision1_msg    (decision1_msg),
                .decision1_error  (decision1_error),
                .ecc_corrected    (corrected_counts[2*index +: 2])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Message contexts and final decision
    // ------------------------------------------------------------------------

    rxd_msg #(
        .PIPES (PIPES)
    ) u_msg (
        .clock             (core_clk),
        .reset             (core_reset),
        .scan_en           (scan_en),
        .sweep_write       (sweep_write),
        .sweep_row         (sweep_row),
        .lane0_valid       (lane0_valid),
        .lane0_reason      (lane0_reason),
        .lane0_header      (lane0_header),
        .lane1_valid       (lane1_valid),
        .lane1_reason      (lane1_reason),
        .lane1_header      (lane1_header),
        .item_lane0        (item_lane0),
        .item_lane1        (item_lane1),
        .item_update       (item_update),
        .item_reason       (item_reason),
        .item_qpn          (item_qpn),
        .item_open         (item_open),
        .item_msg          (item_msg),
        .item_key          (item_key),
        .item_cq           (item_cq),
        .item_pool         (item_pool),
        .decision0_accept  (decision0_accept),
        .decision0_msg     (decision0_msg),
        .decision0_error   (decision0_error),
        .decision1_accept  (decision1_accept),
        .decision1_msg     (decision1_msg),
        .decision1_error   (decision1_error),
        .result0_valid     (result0_valid),
        .result0_data      (result0_data),
        .defer0_valid      (defer0_valid),
        .defer0_data       (defer0_data),
        .result1_valid     (result1_valid),
        .result1_data      (result1_data),
        .defer1_valid      (defer1_valid),
        .defer1_data       (defer1_data),
        .completion0_valid (completion0_valid),
        .completion0_data  (completion0_data),
        .completion1_valid (completion1_valid),
        .completion1_data  (completion1_data),
        .credit_return     (sent_count),
        .inject_tc_arm     (inject_tc_arm),
        .inject_mc_arm     (inject_mc_arm),
        .inject_double     (inject_double),
        .inject_tc_taken   (inject_tc_taken),
        .inject_mc_taken   (inject_mc_taken),
        .ecc_corrected     (corrected_counts[2*PIPES +: 2]),
        .ecc_uncorrected   (uncorrected_count)
    );

    // ------------------------------------------------------------------------
    // Return to the edges
    // ------------------------------------------------------------------------

    rxd_return u_return (
        .clock          (core_clk),
        .reset          (core_reset),
        .result0_valid  (result0_valid),
        .result0_data   (result0_data),
        .defer0_valid   (defer0_valid),
        .defer0_data    (defer0_data),
        .result1_valid  (result1_valid),
        .result1_data   (result1_data),
        .defer1_valid   (defer1_valid),
        .defer1_data    (defer1_data),
        .res0_valid     (res0_valid),
        .res0_data      (res0_data),
        .res1_valid     (res1_valid),
        .res1_data      (res1_data),
        .dfr0_valid     (dfr0_valid),
        .dfr0_data      (dfr0_data),
        .dfr1_valid     (dfr1_valid),
        .dfr1_data      (dfr1_data),
        .accepted_count (accepted_count),
        .deferred_count (deferred_count)
    );

    // ------------------------------------------------------------------------
    // Completion router
    // ------------------------------------------------------------------------

    rxd_cpl u_cpl (
        .clock       (core_clk),
        .reset       (core_reset),
        .scan_en     (scan_en),
        .slot0_valid (completion0_valid),
        .slot0_data  (completion0_data),
        .slot1_valid (completion1_valid),
        .slot1_data  (completion1_data),
        .cpl_ready   (cpl_ready),
        .cpl_valid   (cpl_valid),
        .cpl_data    (cpl_data),
        .sent_count  (sent_count)
    );

    // ------------------------------------------------------------------------
    // Register ring
    // ------------------------------------------------------------------------

    rxd_ring #(
        .PIPES     (PIPES),
        .RING_NODE (RING_NODE)
    ) u_ring (
        .ring_clk          (ring_clk),
        .ring_rst_n        (ring_rst_n),
        .ring_in_valid     (ring_in_valid),
        .ring_in_data      (ring_in_data),
        .ring_out_valid    (ring_out_valid),
        .ring_out_data     (ring_out_data),
        .core_clk          (core_clk),
        .core_reset        (core_reset),
        .init_busy         (init_busy),
        .scan_en           (scan_en),
        .accepted_count    (accepted_count),
        .deferred_count    (deferred_count),
        .sent_count        (sent_count),
        .update_applied    (slot_taken),
        .corrected_counts  (corrected_counts),
        .uncorrected_count (uncorrected_count),
        .inject_tc_arm     (inject_tc_arm),
        .inject_srq_arm    (inject_srq_arm),
        .inject_mc_arm     (inject_mc_arm),
        .inject_double     (inject_double),
        .inject_tc_taken   (inject_tc_taken),
        .inject_srq_taken  (inject_srq_taken),
        .inject_mc_taken   (inject_mc_taken)
    );

endmodule
