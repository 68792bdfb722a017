// ----------------------------------------------------------------------------
// rxd_upd.v : context update register and slot request
// ----------------------------------------------------------------------------

module rxd_upd #(
    parameter PIPES      = 4,
    parameter TC_BANKS   = 4,
    parameter BANK_WIDTH = 2
) (
    input  wire                  clock,
    input  wire                  reset,
    input  wire                  scan_en,
    input  wire                  init_busy,

    // north update pins
    input  wire                  upd_valid,
    input  wire [86:0]           upd_data,
    output reg                   upd_ready,

    // held update and its slot request
    output reg                   update_request,
    output reg                   update_srq,
    output reg  [PIPES-1:0]      update_pipe,
    output reg  [BANK_WIDTH-1:0] update_bank,
    output reg  [7:0]            update_row,
    output reg  [86:0]           update_word,
    input  wire                  slot_taken
);

    // Cycles from the slot seen here to upd_ready high. With the slot decided
    // in cycle t + 1, upd_ready rises in cycle t + 9, after the update has left
    // pipe stage 8.
    localparam [2:0] DRAIN_CYCLES = 3'd5;

    // ------------------------------------------------------------------------
    // Pin registers
    // ------------------------------------------------------------------------

    reg        word_valid;
    reg [86:0] word;
    reg        ready_before;

    always @(posedge clock) begin
        word_valid   <= upd_valid;
        word         <= upd_data;
        ready_before <= upd_ready;
    end

    // update taken in the previous cycle, op 2 and 3 dropped
    wire captured = word_valid & ready_before;
    wire applies  = captured & ~word[1];

    // ------------------------------------------------------------------------
    // Decode into the held update
    // ------------------------------------------------------------------------

    wire [PIPES-1:0]      target_pipe;
    wire [BANK_WIDTH-1:0] target_bank;
    wire [7:0]            target_row;

    rxd_locate #(
        .PIPES      (PIPES),
        .TC_BANKS   (TC_BANKS),
        .BANK_WIDTH (BANK_WIDTH)
    ) u_locate (
        .qpn  (word[13:2]),
        .pipe (target_pipe),
        .bank (target_bank),
        .row  (target_row)
    );

    wire held_clock;

    rxd_clock_gate u_held_gate (
        .clock       (clock),
        .enable      (applies),
        .test_enable (scan_en),
        .gated_clock (held_clock)
    );

    always @(posedge held_clock) begin
        update_word <= word;
        update_srq  <= word[0];
        update_pipe <= target_pipe;
        update_bank <= target_bank;
        update_row  <= target_row;
    end

    // ------------------------------------------------------------------------
    // Slot and ready
    // ------------------------------------------------------------------------

    reg       init_seen;
    reg       slot_seen;
    reg       waiting;
    reg [2:0] drain_count;

    wire draining = (drain_count != 3'd0);

    always @(posedge clock) begin
        init_seen <= init_busy;
    end

    always @(posedge clock) begin
        if (reset) begin
            slot_seen      <= 1'b0;
            update_request <= 1'b0;
            waiting        <= 1'b0;
            drain_count    <= 3'd0;
        end else begin
            slot_seen      <= slot_taken;
            update_request <= applies;
            if (applies)
                waiting <= 1'b1;
            else if (slot_seen)
                waiting <= 1'b0;
            if (slot_seen)
                drain_count <= DRAIN_CYCLES;
            else if (draining)
                drain_count <= drain_count - 3'd1;
        end
    end

    // Ready is offered for one cycle at a time, so that the transfer is seen
    // through the pin register before ready can rise again.
    always @(posedge clock) begin
        if (reset || init_seen)
            upd_ready <= 1'b0;
        else if (upd_ready)
            upd_ready <= 1'b0;
        else if (captured)
            upd_ready <= ~applies;
        else
            upd_ready <= ~waiting & ~slot_seen & (~draining | (drain_count == 3'd1));
    end

endmodule
