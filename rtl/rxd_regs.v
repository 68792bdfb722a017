// ----------------------------------------------------------------------------
// rxd_regs.v : core registers and core side of the ring handshake
// ----------------------------------------------------------------------------

module rxd_regs #(
    parameter PIPES = 4
) (
    input  wire               clock,
    input  wire               reset,
    input  wire               scan_en,
    input  wire               init_busy,

    // access from the ring node, held stable while request is high
    input  wire               request,
    input  wire [7:0]         request_address,
    input  wire               request_write,
    input  wire [31:0]        request_data,
    output reg                acknowledge,
    output reg  [31:0]        read_data,

    // events
    input  wire [1:0]         accepted_count,
    input  wire [1:0]         deferred_count,
    input  wire [1:0]         sent_count,
    input  wire               update_applied,
    input  wire [2*PIPES+1:0] corrected_counts,
    input  wire [2:0]         uncorrected_count,

    // error injection
    output wire               inject_tc_arm,
    output wire               inject_srq_arm,
    output wire               inject_mc_arm,
    output wire               inject_double,
    input  wire               inject_tc_taken,
    input  wire               inject_srq_taken,
    input  wire               inject_mc_taken
);

    localparam [7:0] ADDRESS_ACCEPTED    = 8'h10;
    localparam [7:0] ADDRESS_DEFERRED    = 8'h11;
    localparam [7:0] ADDRESS_SENT        = 8'h12;
    localparam [7:0] ADDRESS_CORRECTED   = 8'h13;
    localparam [7:0] ADDRESS_UNCORRECTED = 8'h14;
    localparam [7:0] ADDRESS_APPLIED     = 8'h15;
    localparam [7:0] ADDRESS_THRESHOLD   = 8'h20;
    localparam [7:0] ADDRESS_ALARM       = 8'h21;
    localparam [7:0] ADDRESS_INJECT      = 8'h22;

    // ------------------------------------------------------------------------
    // Handshake
    // ------------------------------------------------------------------------

    wire request_seen;

    rxd_sync u_request_sync (
        .clock    (clock),
        .data_in  (request),
        .data_out (request_seen)
    );

    reg  serving;
    wire capture = request_seen & ~acknowledge & ~serving & ~init_busy;

    always @(posedge clock) begin
        if (reset) begin
            serving     <= 1'b0;
            acknowledge <= 1'b0;
        end else begin
            serving <= capture;
            if (serving)
                acknowledge <= 1'b1;
            else if (!request_seen)
                acknowledge <= 1'b0;
        end
    end

    // The access is copied into this domain under the synchronised request.
    wire       held_clock;
    reg  [7:0] held_address;
    reg        held_write;
    reg [31:0] held_data;

    rxd_clock_gate u_held_gate (
        .clock       (clock),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clock (held_clock)
    );

    always @(posedge held_clock) begin
        held_address <= request_address;
        held_write   <= request_write;
        held_data    <= request_data;
    end

    wire write_access     = serving & held_write;
    wire corrected_load   = write_access & (held_address == ADDRESS_CORRECTED);
    wire uncorrected_load = write_access & (held_address == ADDRESS_UNCORRECTED);

    // ------------------------------------------------------------------------
    // Events
    // ------------------------------------------------------------------------

    function [3:0] corrected_sum;
        input [2*PIPES+1:0] counts;
        integer index;
        begin
            corrected_sum = 4'd0;
            for (index = 0; index <= PIPES; index = index + 1)
                corrected_sum = corrected_sum + {2'b00, counts[2*index +: 2]};
        end
    endfunction

    reg [1:0]         accepted_event;
    reg [1:0]         deferred_event;
    reg [1:0]         sent_event;
    reg               applied_event;
    reg [2*PIPES+1:0] corrected_event;
    reg [3:0]         corrected_total;
    reg [2:0]         uncorrected_event;

    always @(posedge clock) begin
        if (reset) begin
            accepted_event    <= 2'd0;
            deferred_event    <= 2'd0;
            sent_event        <= 2'd0;
            applied_event     <= 1'b0;
            corrected_event   <= {(2*PIPES+2){1'b0}};
            corrected_total   <= 4'd0;
            uncorrected_event <= 3'd0;
        end else begin
            accepted_event    <= accepted_count;
            deferred_event    <= deferred_count;
            sent_event        <= sent_count;
            applied_event     <= update_applied;
            corrected_event   <= corrected_counts;
            corrected_total   <= corrected_sum(corrected_event);
            uncorrected_event <= uncorrected_count;
        end
    end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    wire [31:0] accepted_value;
    wire [31:0] deferred_value;
    wire [31:0] sent_value;
    wire [31:0] corrected_value;
    wire [31:0] uncorrected_value;
    wire [31:0] applied_value;

    rxd_counter #(
        .STEP_WIDTH (2)
    ) u_accepted (
        .clock      (clock),
        .reset      (reset),
        .scan_en    (scan_en),
        .load       (write_access & (held_address == ADDRESS_ACCEPTED)),
        .load_value (held_data),
        .step       (accepted_event),
        .value      (accepted_value)
    );

    rxd_counter #(
        .STEP_WIDTH (2)
    ) u_deferred (
        .clock      (clock),
        .reset      (reset),
        .scan_en    (scan_en),
        .load       (write_access & (held_address == ADDRESS_DEFERRED)),
        .load_value (held_data),
        .step       (deferred_event),
        .value      (deferred_value)
    );

    rxd_counter #(
        .STEP_WIDTH (2)
    ) u_sent (
        .clock      (clock),
        .reset      (reset),
        .scan_en    (scan_en),
        .load       (write_access & (held_address == ADDRESS_SENT)),
        .load_value (held_data),
        .step       (sent_event),
        .value      (sent_value)
    );

    rxd_counter #(
        .STEP_WIDTH (4)
    ) u_corrected (
        .clock      (clock),
        .reset      (reset),
        .scan_en    (scan_en),
        .load       (corrected_load),
        .load_value (held_data),
        .step       (corrected_total),
        .value      (corrected_value)
    );

    rxd_counter #(
        .STEP_WIDTH (3)
    ) u_uncorrected (
        .clock      (clock),
        .reset      (reset),
        .scan_en    (scan_en),
        .load       (uncorrected_load),
        .load_value (held_data),
        .step       (uncorrected_event),
        .value      (uncorrected_value)
    );

    rxd_counter #(
        .STEP_WIDTH (1)
    ) u_applied (
        .clock      (clock),
        .reset      (reset),
        .scan_en    (scan_en),
        .load       (write_access & (held_address == ADDRESS_APPLIED)),
        .load_value (held_data),
        .step       (applied_event),
        .value      (applied_value)
    );

    // ------------------------------------------------------------------------
    // Correctable-error alarm
    // ------------------------------------------------------------------------

    wire       threshold_write = write_access & (held_address == ADDRESS_THRESHOLD);
    wire       threshold_clock;
    reg [31:0] threshold;

    rxd_clock_gate u_threshold_gate (
        .clock       (clock),
        .enable      (reset | threshold_write),
        .test_enable (scan_en),
        .gated_clock (threshold_clock)
    );

    always @(posedge threshold_clock) begin
        if (reset)
            threshold <= 32'hFFFF_FFFF;
        else
            threshold <= held_data;
    end

    // The alarm is set only when events carry the count from below the
    // threshold to or above it. Loading the count or the threshold never sets
    // it, and a clear holds while the count stays above.
    wire reaching = (corrected_value >= threshold);

    reg below;
    reg stepped;
    reg alarm;

    always @(posedge clock) begin
        if (reset) begin
            below   <= 1'b1;
            stepped <= 1'b0;
            alarm   <= 1'b0;
        end else begin
            below   <= ~reaching;
            stepped <= (|corrected_total) & ~corrected_load & ~threshold_write;
            if (reaching && below && stepped)
                alarm <= 1'b1;
            else if (write_access && (held_address == ADDRESS_ALARM) && held_data[0])
                alarm <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Uncorrectable-error alarm
    // ------------------------------------------------------------------------

    // Set in the cycle in which the counter takes an event, so a load of
    // ECC_UNCORRECTED, which drops the events of its cycle, never sets it.
    reg uncorrected_alarm;

    always @(posedge clock) begin
        if (reset)
            uncorrected_alarm <= 1'b0;
        else if ((|uncorrected_event) && !uncorrected_load)
            uncorrected_alarm <= 1'b1;
        else if (write_access && (held_address == ADDRESS_ALARM) && held_data[1])
            uncorrected_alarm <= 1'b0;
    end

    // ------------------------------------------------------------------------
    // Error injection
    // ------------------------------------------------------------------------

    reg [3:0] inject;
    reg       tc_taken_seen;
    reg       srq_taken_seen;
    reg       mc_taken_seen;

    wire [1:0] store = inject[1:0];
    wire inject_done = (tc_taken_seen  & (store == 2'd0))
                     | (srq_taken_seen & (store == 2'd1))
                     | (mc_taken_seen  & (store == 2'd2));

    always @(posedge clock) begin
        if (reset) begin
            inject         <= 4'd0;
            tc_taken_seen  <= 1'b0;
            srq_taken_seen <= 1'b0;
            mc_taken_seen  <= 1'b0;
        end else begin
            tc_taken_seen  <= inject_tc_taken;
            srq_taken_seen <= inject_srq_taken;
            mc_taken_seen  <= inject_mc_taken;
            if (write_access && (held_address == ADDRESS_INJECT))
                inject <= held_data[3:0];
            else if (inject_done)
                inject[3] <= 1'b0;
        end
    end

    assign inject_tc_arm  = inject[3] & (store == 2'd0);
    assign inject_srq_arm = inject[3] & (store == 2'd1);
    assign inject_mc_arm  = inject[3] & (store == 2'd2);
    assign inject_double  = inject[2];

    // ------------------------------------------------------------------------
    // Read
    // ------------------------------------------------------------------------

    reg [31:0] selected;

    always @(*) begin
        case (held_address)
            ADDRESS_ACCEPTED:    selected = accepted_value;
            ADDRESS_DEFERRED:    selected = deferred_value;
            ADDRESS_SENT:        selected = sent_value;
            ADDRESS_CORRECTED:   selected = corrected_value;
            ADDRESS_UNCORRECTED: selected = uncorrected_value;
            ADDRESS_APPLIED:     selected = applied_value;
            ADDRESS_THRESHOLD:   selected = threshold;
            ADDRESS_ALARM:       selected = {30'd0, uncorrected_alarm, alarm};
            ADDRESS_INJECT:      selected = {28'd0, inject};
            default:             selected = 32'd0;
        endcase
    end

    // Held while acknowledge is high, for the ring node to sample.
    wire read_clock;

    rxd_clock_gate u_read_gate (
        .clock       (clock),
        .enable      (serving & ~held_write),
        .test_enable (scan_en),
        .gated_clock (read_clock)
    );

    always @(posedge read_clock) begin
        read_data <= selected;
    end

endmodule
