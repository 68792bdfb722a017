// ----------------------------------------------------------------------------
// rxd_ring.v : register ring node and handshake to the core
// ----------------------------------------------------------------------------

module rxd_ring #(
    parameter PIPES     = 4,
    parameter RING_NODE = 0
) (
    // ring domain
    input  wire               ring_clk,
    input  wire               ring_rst_n,
    input  wire               ring_in_valid,
    input  wire [49:0]        ring_in_data,
    output reg                ring_out_valid,
    output reg  [49:0]        ring_out_data,

    // core domain
    input  wire               core_clk,
    input  wire               core_reset,
    input  wire               init_busy,
    input  wire               scan_en,
    input  wire [1:0]         accepted_count,
    input  wire [1:0]         deferred_count,
    input  wire [1:0]         sent_count,
    input  wire               update_applied,
    input  wire [2*PIPES+1:0] corrected_counts,
    input  wire [2:0]         uncorrected_count,
    output wire               inject_tc_arm,
    output wire               inject_srq_arm,
    output wire               inject_mc_arm,
    output wire               inject_double,
    input  wire               inject_tc_taken,
    input  wire               inject_srq_taken,
    input  wire               inject_mc_taken
);

    localparam [5:0]  NODE     = RING_NODE[5:0];
    localparam [31:0] IDENTITY = {24'h5258_01, PIPES[7:0]};

    localparam [1:0] STATUS_DONE  = 2'd0;
    localparam [1:0] STATUS_ERROR = 2'd1;
    localparam [1:0] STATUS_BUSY  = 2'd2;

    localparam [1:0] IDLE      = 2'd0;
    localparam [1:0] DECODE    = 2'd1;
    localparam [1:0] CORE_WAIT = 2'd2;
    localparam [1:0] RESPOND   = 2'd3;

    // ------------------------------------------------------------------------
    // Crossings into the ring domain
    // ------------------------------------------------------------------------

    wire ring_released;
    wire acknowledge;
    wire acknowledge_seen;
    wire core_reset_seen;
    wire core_busy_seen;

    rxd_sync u_reset_sync (
        .clock    (ring_clk),
        .data_in  (ring_rst_n),
        .data_out (ring_released)
    );

    rxd_sync u_acknowledge_sync (
        .clock    (ring_clk),
        .data_in  (acknowledge),
        .data_out (acknowledge_seen)
    );

    rxd_sync u_core_reset_sync (
        .clock    (ring_clk),
        .data_in  (core_reset),
        .data_out (core_reset_seen)
    );

    rxd_sync u_core_busy_sync (
        .clock    (ring_clk),
        .data_in  (init_busy),
        .data_out (core_busy_seen)
    );

    wire ring_reset = ~ring_released;

    // ------------------------------------------------------------------------
    // Pin registers
    // ------------------------------------------------------------------------

    reg        in_valid;
    reg [49:0] in_data;

    always @(posedge ring_clk) begin
        in_valid <= ring_in_valid;
        in_data  <= ring_in_data;
    end

    // ------------------------------------------------------------------------
    // Request decode
    // ------------------------------------------------------------------------

    reg  [1:0]  state;
    reg  [1:0]  status;
    reg         request;
    reg  [7:0]  flit_address;
    reg         flit_write;
    reg  [31:0] flit_data;
    wire [31:0] read_data;

    wire for_node = in_valid & ~in_data[47] & (in_data[45:40] == NODE);
    wire idle     = (state == IDLE);
    wire capture  = for_node & idle;

    wire ring_register = (flit_address[7:1] == 7'd0);
    wire core_register = ((flit_address >= 8'h10) && (flit_address <= 8'h15))
                       || ((flit_address >= 8'h20) && (flit_address <= 8'h22));

    // STATUS: bit 0 core_in_reset, bit 1 init_done
    wire [31:0] ring_value = flit_address[0] ? {30'd0, ~core_busy_seen, core_reset_seen} : IDENTITY;

    wire load_ring_read = (state == DECODE) & ring_register & ~flit_write;
    wire load_core_read = (state == CORE_WAIT) & acknowledge_seen & ~flit_write;

    wire flit_clock;

    rxd_clock_gate u_flit_gate (
        .clock       (ring_clk),
        .enable      (capture | load_ring_read | load_core_read),
        .test_enable (scan_en),
        .gated_clock (flit_clock)
    );

    // The response echoes the request's data unless a read replaces it.
    always @(posedge flit_clock) begin
        if (capture) begin
            flit_address <= in_data[39:32];
            flit_write   <= in_data[46];
            flit_data    <= in_data[31:0];
        end else if (load_ring_read) begin
            flit_data <= ring_value;
        end else if (load_core_read) begin
            flit_data <= read_data;
        end
    end

    always @(posedge ring_clk) begin
        if (ring_reset) begin
            state   <= IDLE;
            status  <= STATUS_DONE;
            request <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (capture)
                        state <= DECODE;
                end
                DECODE: begin
                    if (ring_register) begin
                        status <= STATUS_DONE;
                        state  <= RESPOND;
                    end else if (!core_register || core_busy_seen) begin
                        status <= STATUS_ERROR;
                        state  <= RESPOND;
                    end else if (!acknowledge_seen) begin
                        request <= 1'b1;
                        state   <= CORE_WAIT;
                    end
                end
                CORE_WAIT: begin
                    if (acknowledge_seen) begin
                        request <= 1'b0;
                        status  <= STATUS_DONE;
                        state   <= RESPOND;
                    end else if (core_busy_seen) begin
                        request <= 1'b0;
                        status  <= STATUS_ERROR;
                        state   <= RESPOND;
                    end
                end
                default: begin
                    if (!in_valid)
                        state <= IDLE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Ring output
    // ------------------------------------------------------------------------

    wire        send     = (state == RESPOND) & ~in_valid;
    wire [49:0] response = {status, 1'b1, flit_write, NODE, flit_address, flit_data};
    wire [49:0] busy     = {STATUS_BUSY, 1'b1, in_data[46:0]};

    always @(posedge ring_clk) begin
        if (for_node && !idle)
            ring_out_data <= busy;
        else if (send)
            ring_out_data <= response;
        else
            ring_out_data <= in_data;
        if (ring_reset)
            ring_out_valid <= 1'b0;
        else
            ring_out_valid <= (in_valid & ~capture) | send;
    end

    // ------------------------------------------------------------------------
    // Core registers
    // ------------------------------------------------------------------------

    rxd_regs #(
        .PIPES (PIPES)
    ) u_regs (
        .clock             (core_clk),
        .reset             (core_reset),
        .scan_en           (scan_en),
        .init_busy         (init_busy),
        .request           (request),
        .request_address   (flit_address),
        .request_write     (flit_write),
        .request_data      (flit_data),
        .acknowledge       (acknowledge),
        .read_data         (read_data),
        .accepted_count    (accepted_count),
        .deferred_count    (deferred_count),
        .sent_count        (sent_count),
        .update_applied    (update_applied),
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
