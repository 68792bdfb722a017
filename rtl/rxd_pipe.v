// ----------------------------------------------------------------------------
// rxd_pipe.v : target-context pipe
// ----------------------------------------------------------------------------

module rxd_pipe #(
    parameter TC_BANKS   = 4,
    parameter BANK_WIDTH = 2
) (
    input  wire                  clock,
    input  wire                  reset,
    input  wire                  scan_en,

    // initialisation sweep
    input  wire                  sweep_write,
    input  wire [7:0]            sweep_row,

    // header bus, stage 2
    input  wire [47:0]           bus0_word,
    input  wire [BANK_WIDTH-1:0] bus0_bank,
    input  wire [7:0]            bus0_row,
    input  wire [86:0]           bus1_word,
    input  wire [BANK_WIDTH-1:0] bus1_bank,
    input  wire [7:0]            bus1_row,
    input  wire                  take_lane0,
    input  wire                  take_lane1,
    input  wire                  take_update,
    input  wire [1:0]            update_error,

    // item to the message unit, stage 7
    output reg                   item_lane0,
    output reg                   item_lane1,
    output reg                   item_update,
    output reg  [3:0]            item_reason,
    output reg  [11:0]           item_qpn,
    output reg                   item_open,
    output reg  [9:0]            item_msg,
    output reg  [31:0]           item_key,
    output reg  [11:0]           item_cq,
    output reg  [20:0]           item_pool,

    // decision from the message unit, stage 8
    input  wire                  decision0_accept,
    input  wire [9:0]            decision0_msg,
    input  wire [1:0]            decision0_error,
    input  wire                  decision1_accept,
    input  wire [9:0]            decision1_msg,
    input  wire [1:0]            decision1_error,

    output reg  [1:0]            ecc_corrected
);

    localparam ENTRIES       = 12;
    localparam LIMIT         = ENTRIES - 1;
    localparam ADDRESS_WIDTH = BANK_WIDTH + 8;

    // Target context in the pipe: stored bits 83:0 and the uncorrectable
    // flag of the word it came from. Stored bits 119:84 are always zero.
    localparam CONTEXT_WIDTH = 85;
    localparam VALID         = 0;
    localparam DOMAIN_LOW    = 1;
    localparam DOMAIN_HIGH   = 16;
    localparam EPSN_LOW      = 17;
    localparam EPSN_HIGH     = 40;
    localparam OPEN          = 41;
    localparam MSG_LOW       = 42;
    localparam MSG_HIGH      = 51;
    localparam KEY_LOW       = 52;
    localparam KEY_HIGH      = 83;
    localparam BROKEN        = 84;

    // stored bits 83:0 and check bits
    localparam CODE_WIDTH    = 92;

    // SRQ context: valid 0, domain 16:1, cq 28:17, pool 49:29
    localparam SRQ_WIDTH     = 50;

    localparam [1:0] KIND_FIRST    = 2'd1;
    localparam [1:0] KIND_LAST     = 2'd3;

    localparam [3:0] REASON_WBUF   = 4'd3;
    localparam [3:0] REASON_ECC    = 4'd5;
    localparam [3:0] REASON_DOMAIN = 4'd6;
    localparam [3:0] REASON_PSN    = 4'd7;
    localparam [3:0] REASON_STATE  = 4'd8;

    // ------------------------------------------------------------------------
    // Pipeline registers
    // ------------------------------------------------------------------------

    // live: not deferred WBUF. lane1: a lane-1 header or an update.
    reg                     stage3_valid;
    reg                     stage3_lane1;
    reg                     stage3_update;
    reg [86:0]              stage3_word;
    reg [BANK_WIDTH-1:0]    stage3_bank;
    reg [7:0]               stage3_row;
    reg [1:0]               stage3_error;

    reg                     stage4_valid;
    reg                     stage4_live;
    reg                     stage4_lane1;
    reg                     stage4_update;
    reg                     stage4_read;
    reg [86:0]              stage4_word;
    reg [ADDRESS_WIDTH-1:0] stage4_address;
    reg [CONTEXT_WIDTH-1:0] stage4_context;
    reg                     stage4_capture4;
    reg                     stage4_capture5;
    reg                     stage4_capture6;
    reg                     stage4_bypass6;

    reg                     stage5_valid;
    reg                     stage5_live;
    reg                     stage5_lane1;
    reg                     stage5_update;
    reg                     stage5_read;
    reg [86:0]              stage5_word;
    reg [ADDRESS_WIDTH-1:0] stage5_address;
    reg [CONTEXT_WIDTH-1:0] stage5_context;
    reg                     stage5_capture5;
    reg                     stage5_capture6;
    reg                     stage5_bypass6;
    reg [TC_BANKS-1:0]      stage5_tc_select;
    reg [3:0]               stage5_srq_select;

    reg                     stage6_valid;
    reg                     stage6_live;
    reg                     stage6_lane1;
    reg                     stage6_update;
    reg                     stage6_read;
    reg [86:0]              stage6_word;
    reg [ADDRESS_WIDTH-1:0] stage6_address;
    reg [CONTEXT_WIDTH-1:0] stage6_context;
    reg                     stage6_capture6;
    reg                     stage6_bypass6;
    reg [83:0]              stage6_tc_raw;
    reg [7:0]               stage6_tc_syndrome;
    reg [SRQ_WIDTH-1:0]     stage6_srq_raw;
    reg [7:0]               stage6_srq_syndrome;

    // The item registers hold the open, msg and key fields of the stage-7
    // starting context.
    reg                     stage7_live;
    reg                     stage7_update;
    reg [ADDRESS_WIDTH-1:0] stage7_address;
    reg                     stage7_valid_bit;
    reg [15:0]              stage7_domain;
    reg [23:0]              stage7_epsn;
    reg                     stage7_broken;
    reg [CONTEXT_WIDTH-1:0] stage7_advanced;
    reg                     stage7_passed;
    reg                     stage7_capture7;
    reg                     stage7_speculative;

    reg                     stage8_live;
    reg                     stage8_lane1;
    reg                     stage8_update;
    reg [ADDRESS_WIDTH-1:0] stage8_address;
    reg [CONTEXT_WIDTH-1:0] stage8_start;
    reg [73:0]              stage8_next;
    reg [7:0]               stage8_check;

    wire [CONTEXT_WIDTH-1:0] stage7_start = {stage7_broken, item_key, item_msg, item_open,
                                             stage7_epsn, stage7_domain, stage7_valid_bit};
    wire [CONTEXT_WIDTH-1:0] stage7_next  = stage7_passed ? stage7_advanced : stage7_start;

    // ------------------------------------------------------------------------
    // Write buffer state
    // ------------------------------------------------------------------------

    reg  [ENTRIES-1:0]            entry_valid;
    reg  [ENTRIES-1:0]            entry_draining;
    wire [ENTRIES-1:0]            entry_match8;
    wire [ENTRIES*8-1:0]          entry_row_flat;
    wire [ENTRIES*TC_BANKS-1:0]   entry_bank_flat;
    wire [ENTRIES*CODE_WIDTH-1:0] entry_code_flat;
    wire [ENTRIES*2-1:0]          entry_error_flat;
    wire [ENTRIES*ENTRIES-1:0]    entry_older;

    // An entry that drains in this cycle is gone before the stage-8 write,
    // so it is neither replaced nor in the way of a new entry.
    wire [ENTRIES-1:0] entry_remaining = entry_valid & ~entry_draining;

    // bank decode
    function [TC_BANKS-1:0] decode;
        input [BANK_WIDTH-1:0] bank;
        integer                index;
        begin
            for (index = 0; index < TC_BANKS; index = index + 1)
                decode[index] = (bank == index[BANK_WIDTH-1:0]);
        end
    endfunction

    wire [TC_BANKS-1:0] stage3_banks = decode(stage3_bank);
    wire [TC_BANKS-1:0] stage7_banks = decode(stage7_address[ADDRESS_WIDTH-1:8]);
    wire [TC_BANKS-1:0] stage8_banks = decode(stage8_address[ADDRESS_WIDTH-1:8]);

    // ------------------------------------------------------------------------
    // Stage 8: decision and outgoing context
    // ------------------------------------------------------------------------

    // The decision arrives late in the cycle, so every path that it enters
    // takes it at the last select.
    wire        decision_accept = stage8_lane1 ? decision1_accept : decision0_accept;
    wire [9:0]  decision_msg    = stage8_lane1 ? decision1_msg    : decision0_msg;
    wire [1:0]  decision_error  = stage8_lane1 ? decision1_error  : decision0_error;

    wire        write_enable = stage8_live & (stage8_update | decision_accept);
    wire [9:0]  write_msg    = stage8_update ? 10'd0 : decision_msg;
    wire [83:0] write_data   = {stage8_next[73:42], write_msg, stage8_next[41:0]};

    // check bits of the msg field
    wire [7:0] msg_check;

    rxd_secded_enc #(
        .DATA_WIDTH (120)
    ) u_msg_check (
        .data  ({68'd0, write_msg, 42'd0}),
        .check (msg_check)
    );

    // write data and outgoing context
    wire [CODE_WIDTH-1:0]    write_code = {stage8_check ^ msg_check, write_data};
    wire [CONTEXT_WIDTH-1:0] outgoing   = write_enable ? {1'b0, write_data} : stage8_start;

    // ------------------------------------------------------------------------
    // Stage 3: reservation
    // ------------------------------------------------------------------------

    // item kind
    wire                     stage3_srq_update = stage3_update & stage3_word[0];
    wire                     stage3_target     = stage3_valid & ~stage3_srq_update;
    wire [ADDRESS_WIDTH-1:0] stage3_address    = {stage3_bank, stage3_row};

    // Only live headers hold a reservation. The sum of entries and
    // reservations is prepared a cycle ahead from the entries that remain
    // and stages 4 to 7, and the stage-3 header and the new entry of that
    // cycle are added here.
    reg     [4:0] held_count;
    integer       count_index;

    always @* begin
        held_count = {4'd0, stage4_live & ~stage4_update} + {4'd0, stage5_live & ~stage5_update}
                   + {4'd0, stage6_live & ~stage6_update} + {4'd0, stage7_live & ~stage7_update};
        for (count_index = 0; count_index < ENTRIES; count_index = count_index + 1)
            held_count = held_count + {4'd0, entry_remaining[count_index]};
    end

    reg  held_limit;
    reg  held_below_one;
    reg  held_below_two;
    reg  allocated;
    wire write_new;

    always @(posedge clock) begin
        if (reset) begin
            held_limit     <= 1'b0;
            held_below_one <= 1'b0;
            held_below_two <= 1'b0;
            allocated  <= 1'b0;
        end else begin
            held_limit     <= (held_count >= LIMIT);
            held_below_one <= (held_count >= LIMIT - 1);
            held_below_two <= (held_count >= LIMIT - 2);
            allocated  <= write_new;
        end
    end

    // WBUF and live
    wire stage4_reserved = stage4_live & ~stage4_update;
    wire buffer_full     = held_limit
                         | (held_below_one & (stage4_reserved | allocated))
                         | (held_below_two & stage4_reserved & allocated);
    wire stage3_live     = stage3_target & (stage3_update | ~buffer_full);

    // ------------------------------------------------------------------------
    // Stage 3: compare and buffer copy
    // ------------------------------------------------------------------------

    // compare with stages 4 to 8 and the entries
    wire stage3_match4 = stage3_live & stage4_live & (stage4_address == stage3_address);
    wire stage3_match5 = stage3_live & stage5_live & (stage5_address == stage3_address);
    wire stage3_match6 = stage3_live & stage6_live & (stage6_address == stage3_address);
    wire stage3_match7 = stage3_live & stage7_live & (stage7_address == stage3_address);
    wire stage3_match8 = stage3_live & stage8_live & (stage8_address == stage3_address);

    wire [ENTRIES-1:0] stage3_entry_match;

    genvar entry;
    generate
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_compare
            assign stage3_entry_match[entry] = entry_valid[entry]
                & (|(entry_bank_flat[entry*TC_BANKS +: TC_BANKS] & stage3_banks))
                & (entry_row_flat[entry*8 +: 8] == stage3_row);
        end
    endgenerate

    // copy of a buffer hit
    reg     [83:0] buffer_copy;
    integer        copy_index;

    always @* begin
        buffer_copy = 84'd0;
        for (copy_index = 0; copy_index < ENTRIES; copy_index = copy_index + 1)
            buffer_copy = buffer_copy
                        | ({84{stage3_entry_match[copy_index]}} & entry_code_flat[copy_index*CODE_WIDTH +: 84]);
    end

    wire stage3_hit  = (|stage3_entry_match) | stage3_match4 | stage3_match5
                     | stage3_match6 | stage3_match7 | stage3_match8;
    wire stage3_read = stage3_live & ~stage3_hit;

    // The stage-8 item writes the buffer at the end of this cycle, so its
    // context is fresher than a buffer entry of the same qpn.
    wire [CONTEXT_WIDTH-1:0] stage3_context = stage3_match8 ? outgoing : {1'b0, buffer_copy};

    // ------------------------------------------------------------------------
    // Stage 3: SRQ access
    // ------------------------------------------------------------------------

    wire       stage3_srq_read = stage3_live & ~stage3_update;
    wire [1:0] stage3_srq_bank = stage3_srq_update ? stage3_word[3:2]  : stage3_word[13:12];
    wire [7:0] stage3_srq_row  = stage3_srq_update ? stage3_word[11:4] : stage3_word[21:14];

    // SRQ update code word
    wire [SRQ_WIDTH-1:0] srq_update_context = stage3_word[63:14];
    wire [7:0]           srq_update_check;

    rxd_secded_enc #(
        .DATA_WIDTH (56)
    ) u_srq_check (
        .data  ({6'd0, srq_update_context}),
        .check (srq_update_check)
    );

    // sweep row
    reg [7:0] sweep_row_seen;

    always @(posedge clock) begin
        sweep_row_seen <= sweep_row;
    end

    // ------------------------------------------------------------------------
    // Write buffer: stage-8 write
    // ------------------------------------------------------------------------

    // replace or allocate
    wire [ENTRIES-1:0] entry_allocate;
    wire [ENTRIES-1:0] entry_replace = entry_match8 & entry_remaining;
    wire               any_replace   = |entry_replace;
    wire [ENTRIES-1:0] entry_load    = {ENTRIES{write_enable}}
                                     & (entry_replace | ({ENTRIES{~any_replace}} & entry_allocate));

    assign write_new = write_enable & ~any_replace;

    generate
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_entry
            wire                  entry_clock;
            reg  [7:0]            row;
            reg  [TC_BANKS-1:0]   banks;
            reg  [CODE_WIDTH-1:0] code;
            reg  [1:0]            error;
            reg                   matched;

            if (entry == 0) begin : g_first
                assign entry_allocate[entry] = ~entry_remaining[entry];
            end else begin : g_later
                assign entry_allocate[entry] = ~entry_remaining[entry] & (&entry_remaining[entry-1:0]);
            end

            rxd_clock_gate u_gate (
                .clock       (clock),
                .enable      (entry_load[entry]),
                .test_enable (scan_en),
                .gated_clock (entry_clock)
            );

            // A replaced entry keeps its injection pattern until it drains.
            always @(posedge entry_clock) begin
                row   <= stage8_address[7:0];
                banks <= stage8_banks;
                code  <= write_code;
                error <= (entry_replace[entry] ? error : 2'b00) | decision_error;
            end

            // Match with the item that is in stage 8 next cycle. A new entry
            // takes the stage-8 address, which the stage-7 item shares
            // exactly when it captures from stage 8.
            wire stage7_match = (|(banks & stage7_banks)) & (row == stage7_address[7:0]);

            always @(posedge clock) begin
                if (write_new & entry_allocate[entry])
                    matched <= stage7_capture7;
                else
                    matched <= stage7_match;
            end

            assign entry_row_flat[entry*8 +: 8]                    = row;
            assign entry_bank_flat[entry*TC_BANKS +: TC_BANKS]     = banks;
            assign entry_code_flat[entry*CODE_WIDTH +: CODE_WIDTH] = code;
            assign entry_error_flat[entry*2 +: 2]                  = error;
            assign entry_match8[entry]                             = matched;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Write buffer: age order
    // ------------------------------------------------------------------------

    // entry_older[k*ENTRIES + j] is set when entry k is older than entry j.
    // One bit is kept for each pair, and a new entry becomes the youngest.
    genvar other;
    generate
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_age
            assign entry_older[entry*ENTRIES + entry] = 1'b0;
            for (other = entry + 1; other < ENTRIES; other = other + 1) begin : g_pair
                reg older;

                always @(posedge clock) begin
                    if (write_new & entry_allocate[other])
                        older <= 1'b1;
                    else if (write_new & entry_allocate[entry])
                        older <= 1'b0;
                end

                assign entry_older[entry*ENTRIES + other] = older;
                assign entry_older[other*ENTRIES + entry] = ~older;
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Target-context banks
    // ------------------------------------------------------------------------

    wire [TC_BANKS-1:0]         tc_drain;
    wire [TC_BANKS*ENTRIES-1:0] tc_drain_pick;
    wire [TC_BANKS*128-1:0]     tc_read_flat;

    genvar bank;
    generate
        for (bank = 0; bank < TC_BANKS; bank = bank + 1) begin : g_tc
            wire [ENTRIES-1:0] waiting;
            wire [ENTRIES-1:0] oldest;
            wire               bank8 = stage8_banks[bank];

            for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_oldest
                wire [ENTRIES-1:0] older_column;
                for (other = 0; other < ENTRIES; other = other + 1) begin : g_column
                    assign older_column[other] = entry_older[other*ENTRIES + entry];
                end
                assign waiting[entry] = entry_remaining[entry] & entry_bank_flat[entry*TC_BANKS + bank];
                assign oldest[entry]  = waiting[entry] & ~(|(waiting & older_column));
            end

            // drain of the next cycle
            wire any_waiting = |waiting;
            wire new_here    = write_new & bank8;
            wire read_here   = stage3_read & stage3_banks[bank];
            wire use_new     = write_enable & bank8 & (~any_waiting | (|(oldest & entry_replace)));

            assign tc_drain[bank] = ~read_here & (any_waiting | new_here);
            assign tc_drain_pick[bank*ENTRIES +: ENTRIES] = any_waiting ? oldest
                                                          : ({ENTRIES{new_here}} & entry_allocate);

            // oldest entry of the bank
            reg     [CODE_WIDTH-1:0] oldest_code;
            reg     [7:0]            oldest_row;
            reg     [1:0]            oldest_error;
            integer                  pick;

            always @* begin
                oldest_code  = {CODE_WIDTH{1'b0}};
                oldest_row   = 8'd0;
                oldest_error = 2'b00;
                for (pick = 0; pick < ENTRIES; pick = pick + 1) begin
                    oldest_code  = oldest_code
                                 | ({CODE_WIDTH{oldest[pick]}} & entry_code_flat[pick*CODE_WIDTH +: CODE_WIDTH]);
                    oldest_row   = oldest_row
                                 | ({8{oldest[pick]}} & entry_row_flat[pick*8 +: 8]);
                    oldest_error = oldest_error
                                 | ({2{oldest[pick]}} & entry_error_flat[pick*2 +: 2]);
                end
            end

            // Each macro takes the sweep flag into a register of its own,
            // because the flag selects every pin register of the macro.
            reg                  sweep_seen;
            reg                  pin_enable;
            reg                  pin_write;
            reg [7:0]            pin_address;
            reg [CODE_WIDTH-1:0] pin_code;
            reg [1:0]            pin_error;

            always @(posedge clock) begin
                if (reset) begin
                    sweep_seen <= 1'b0;
                    pin_enable <= 1'b0;
                    pin_write  <= 1'b0;
                end else begin
                    sweep_seen <= sweep_write;
                    pin_enable <= sweep_seen | read_here | tc_drain[bank];
                    pin_write  <= sweep_seen | tc_drain[bank];
                end
                if (sweep_seen)
                    pin_address <= sweep_row_seen;
                else if (read_here)
                    pin_address <= stage3_row;
                else if (any_waiting)
                    pin_address <= oldest_row;
                else
                    pin_address <= stage8_address[7:0];
            end

            wire code_clock;

            rxd_clock_gate u_code_gate (
                .clock       (clock),
                .enable      (sweep_seen | any_waiting | (stage8_live & bank8)),
                .test_enable (scan_en),
                .gated_clock (code_clock)
            );

            // The buffer is empty during the sweep, so the oldest entry reads
            // as the all-zero code word that the sweep writes.
            always @(posedge code_clock) begin
                if (use_new) begin
                    pin_code  <= write_code;
                    pin_error <= oldest_error | decision_error;
                end else begin
                    pin_code  <= oldest_code;
                    pin_error <= oldest_error;
                end
            end

            rxd_sram_256x128 u_tc (
                .clock       (clock),
                .enable      (pin_enable),
                .write       (pin_write),
                .address     (pin_address),
                .write_data  ({pin_code[91:84], 36'd0, pin_code[83:0]}),
                .write_error (pin_error),
                .read_data   (tc_read_flat[bank*128 +: 128])
            );
        end
    endgenerate

    // drained entries leave the buffer at the end of their drain cycle
    reg     [ENTRIES-1:0] drain_next;
    integer               drain_bank;

    always @* begin
        drain_next = {ENTRIES{1'b0}};
        for (drain_bank = 0; drain_bank < TC_BANKS; drain_bank = drain_bank + 1)
            drain_next = drain_next
                       | ({ENTRIES{tc_drain[drain_bank]}} & tc_drain_pick[drain_bank*ENTRIES +: ENTRIES]);
    end

    always @(posedge clock) begin
        if (reset) begin
            entry_valid    <= {ENTRIES{1'b0}};
            entry_draining <= {ENTRIES{1'b0}};
        end else begin
            entry_valid    <= entry_remaining | entry_load;
            entry_draining <= drain_next;
        end
    end

    // ------------------------------------------------------------------------
    // SRQ banks
    // ------------------------------------------------------------------------

    wire [4*64-1:0] srq_read_flat;

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_srq
            wire here = (stage3_srq_bank == bank);

            reg                 sweep_seen;
            reg                 pin_enable;
            reg                 pin_write;
            reg [7:0]           pin_address;
            reg [SRQ_WIDTH+7:0] pin_code;
            reg [1:0]           pin_error;

            always @(posedge clock) begin
                if (reset) begin
                    sweep_seen <= 1'b0;
                    pin_enable <= 1'b0;
                    pin_write  <= 1'b0;
                end else begin
                    sweep_seen <= sweep_write;
                    pin_enable <= sweep_seen | (here & (stage3_srq_read | stage3_srq_update));
                    pin_write  <= sweep_seen | (here & stage3_srq_update);
                end
                pin_address <= sweep_seen ? sweep_row_seen : stage3_srq_row;
            end

            wire code_clock;

            rxd_clock_gate u_code_gate (
                .clock       (clock),
                .enable      (sweep_seen | (here & stage3_srq_update)),
                .test_enable (scan_en),
                .gated_clock (code_clock)
            );

            always @(posedge code_clock) begin
                if (sweep_seen) begin
                    pin_code  <= {(SRQ_WIDTH+8){1'b0}};
                    pin_error <= 2'b00;
                end else begin
                    pin_code  <= {srq_update_check, srq_update_context};
                    pin_error <= stage3_error;
                end
            end

            rxd_sram_256x64 u_srq (
                .clock       (clock),
                .enable      (pin_enable),
                .write       (pin_write),
                .address     (pin_address),
                .write_data  ({pin_code[SRQ_WIDTH+7:SRQ_WIDTH], 6'd0, pin_code[SRQ_WIDTH-1:0]}),
                .write_error (pin_error),
                .read_data   (srq_read_flat[bank*64 +: 64])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Stages 3 to 6: registers and captures from stage 8
    // ------------------------------------------------------------------------

    // An item that stage 3 found k stages ahead reaches stage 8 when this
    // one reaches stage 11 - k, where its outgoing context is captured.
    always @(posedge clock) begin
        stage3_word  <= take_lane0 ? {39'd0, bus0_word} : bus1_word;
        stage3_bank  <= take_lane0 ? bus0_bank : bus1_bank;
        stage3_row   <= take_lane0 ? bus0_row  : bus1_row;
        stage3_error <= update_error;

        stage4_lane1    <= stage3_lane1;
        stage4_update   <= stage3_update;
        stage4_read     <= stage3_read;
        stage4_word     <= stage3_word;
        stage4_address  <= stage3_address;
        stage4_context  <= stage3_context;
        stage4_capture4 <= stage3_match7;
        stage4_capture5 <= stage3_match6;
        stage4_capture6 <= stage3_match5;
        stage4_bypass6  <= stage3_match4;

        stage5_lane1    <= stage4_lane1;
        stage5_update   <= stage4_update;
        stage5_read     <= stage4_read;
        stage5_word     <= stage4_word;
        stage5_address  <= stage4_address;
        stage5_context  <= stage4_capture4 ? outgoing : stage4_context;
        stage5_capture5 <= stage4_capture5;
        stage5_capture6 <= stage4_capture6;
        stage5_bypass6  <= stage4_bypass6;

        stage6_lane1    <= stage5_lane1;
        stage6_update   <= stage5_update;
        stage6_read     <= stage5_read;
        stage6_word     <= stage5_word;
        stage6_address  <= stage5_address;
        stage6_context  <= stage5_capture5 ? outgoing : stage5_context;
        stage6_capture6 <= stage5_capture6;
        stage6_bypass6  <= stage5_bypass6;
    end

    integer select_bank;

    always @(posedge clock) begin
        if (reset) begin
            stage3_valid      <= 1'b0;
            stage3_lane1      <= 1'b0;
            stage3_update     <= 1'b0;
            stage4_valid      <= 1'b0;
            stage4_live       <= 1'b0;
            stage5_valid      <= 1'b0;
            stage5_live       <= 1'b0;
            stage5_tc_select  <= {TC_BANKS{1'b0}};
            stage5_srq_select <= 4'd0;
            stage6_valid      <= 1'b0;
            stage6_live       <= 1'b0;
        end else begin
            stage3_valid  <= take_lane0 | take_lane1 | take_update;
            stage3_lane1  <= take_lane1 | take_update;
            stage3_update <= take_update;
            stage4_valid  <= stage3_target;
            stage4_live   <= stage3_live;
            stage5_valid  <= stage4_valid;
            stage5_live   <= stage4_live;
            for (select_bank = 0; select_bank < TC_BANKS; select_bank = select_bank + 1)
                stage5_tc_select[select_bank] <= stage4_read
                    & (stage4_address[ADDRESS_WIDTH-1:8] == select_bank[BANK_WIDTH-1:0]);
            for (select_bank = 0; select_bank < 4; select_bank = select_bank + 1)
                stage5_srq_select[select_bank] <= stage4_live & ~stage4_update
                    & (stage4_word[13:12] == select_bank[1:0]);
            stage6_valid  <= stage5_valid;
            stage6_live   <= stage5_live;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 5: read words and syndromes
    // ------------------------------------------------------------------------

    // Only the bank read in the previous cycle is selected, because a macro
    // output is undefined after a cycle without a read.
    reg     [127:0] tc_word;
    reg     [63:0]  srq_word;
    integer         word_bank;

    always @* begin
        tc_word = 128'd0;
        for (word_bank = 0; word_bank < TC_BANKS; word_bank = word_bank + 1)
            tc_word = tc_word | ({128{stage5_tc_select[word_bank]}} & tc_read_flat[word_bank*128 +: 128]);
        srq_word = 64'd0;
        for (word_bank = 0; word_bank < 4; word_bank = word_bank + 1)
            srq_word = srq_word | ({64{stage5_srq_select[word_bank]}} & srq_read_flat[word_bank*64 +: 64]);
    end

    // syndromes
    wire [7:0] tc_syndrome;
    wire [7:0] srq_syndrome;

    rxd_secded_syndrome #(
        .DATA_WIDTH (120)
    ) u_tc_syndrome (
        .code     (tc_word),
        .syndrome (tc_syndrome)
    );

    rxd_secded_syndrome #(
        .DATA_WIDTH (56)
    ) u_srq_syndrome (
        .code     (srq_word),
        .syndrome (srq_syndrome)
    );

    always @(posedge clock) begin
        stage6_tc_raw       <= tc_word[83:0];
        stage6_tc_syndrome  <= tc_syndrome;
        stage6_srq_raw      <= srq_word[SRQ_WIDTH-1:0];
        stage6_srq_syndrome <= srq_syndrome;
    end

    // ------------------------------------------------------------------------
    // Stage 6: correction and forwarding
    // ------------------------------------------------------------------------

    // correction
    wire [83:0] tc_corrected;
    wire [35:0] tc_reserved_unused;
    wire        tc_single;
    wire        tc_uncorrectable;
    wire [49:0] srq_corrected;
    wire [5:0]  srq_reserved_unused;
    wire        srq_single;
    wire        srq_uncorrectable;

    rxd_secded_correct #(
        .DATA_WIDTH (120)
    ) u_tc_correct (
        .data          ({36'd0, stage6_tc_raw}),
        .syndrome      (stage6_tc_syndrome),
        .corrected     ({tc_reserved_unused, tc_corrected}),
        .single_error  (tc_single),
        .uncorrectable (tc_uncorrectable)
    );

    rxd_secded_correct #(
        .DATA_WIDTH (56)
    ) u_srq_correct (
        .data          ({6'd0, stage6_srq_raw}),
        .syndrome      (stage6_srq_syndrome),
        .corrected     ({srq_reserved_unused, srq_corrected}),
        .single_error  (srq_single),
        .uncorrectable (srq_uncorrectable)
    );

    // The stage-7 item is one cycle ahead and not yet decided, so its new
    // context is taken speculatively, and replaced at stage 7 once the
    // decision is known. A header that read its bank has no item of its qpn
    // ahead of it.
    wire stage6_capture = stage6_capture6 & ~stage6_bypass6;

    // A stage-7 header whose context rests on the stage-8 header passing was
    // checked against a wrong context when that header is not accepted, and
    // the message unit defers it DEP. The header behind it then takes the
    // stage-8 header's outgoing context, as if neither had been presented.
    wire stage6_repair  = stage6_bypass6 & stage7_speculative;

    // starting context

    wire [CONTEXT_WIDTH-1:0] stage6_base  = stage6_read    ? {tc_uncorrectable, tc_corrected}
                                          : stage6_bypass6 ? stage7_next
                                          : stage6_context;
    wire                     stage6_taken = stage6_capture | (stage6_repair & ~write_enable);
    wire [CONTEXT_WIDTH-1:0] stage6_start = stage6_taken ? outgoing : stage6_base;

    // ------------------------------------------------------------------------
    // Stage 6: checks and new context
    // ------------------------------------------------------------------------

    // fields of the stage-6 item
    wire        stage6_header = stage6_valid & ~stage6_update;
    wire [11:0] stage6_qpn    = stage6_update ? stage6_word[13:2] : stage6_word[11:0];
    wire [23:0] stage6_psn    = stage6_word[45:22];
    wire [1:0]  stage6_kind   = stage6_word[47:46];

    // checks, codes 5 to 8
    function [3:0] check;
        input [CONTEXT_WIDTH-1:0] start;
        input [SRQ_WIDTH-1:0]     srq;
        input                     srq_broken;
        input [23:0]              psn;
        input                     message_open;
        begin
            if (start[BROKEN] | srq_broken)
                check = REASON_ECC;
            else if (~start[VALID] | ~srq[VALID] | (start[DOMAIN_HIGH:DOMAIN_LOW] != srq[DOMAIN_HIGH:DOMAIN_LOW]))
                check = REASON_DOMAIN;
            else if (psn != start[EPSN_HIGH:EPSN_LOW])
                check = REASON_PSN;
            else if (message_open ^ start[OPEN])
                check = REASON_STATE;
            else
                check = 4'd0;
        end
    endfunction

    // context after a header that passes
    function [CONTEXT_WIDTH-1:0] advance;
        input [CONTEXT_WIDTH-1:0] start;
        input [1:0]               kind;
        reg                       open;
        begin
            open    = (kind == KIND_FIRST) | (start[OPEN] & (kind != KIND_LAST));
            advance = {1'b0, start[KEY_HIGH:MSG_LOW], open, start[EPSN_HIGH:EPSN_LOW] + 24'd1,
                       start[DOMAIN_HIGH:VALID]};
        end
    endfunction

    // A capture from stage 8, and a repair, depend on the late decision, so
    // the checks and the new context are formed from each context that they
    // can give, and the decision selects last.
    wire [3:0] base_check   = check(stage6_base, srq_corrected, srq_uncorrectable, stage6_psn, stage6_kind[1]);
    wire [3:0] accept_check = check({1'b0, write_data}, srq_corrected, srq_uncorrectable, stage6_psn,
                                    stage6_kind[1]);
    wire [3:0] defer_check  = check(stage8_start, srq_corrected, srq_uncorrectable, stage6_psn, stage6_kind[1]);
    wire       stage6_from8   = stage6_capture | stage6_repair;
    wire [3:0] accepted_check = stage6_capture ? accept_check : base_check;
    wire [3:0] deferred_check = stage6_from8   ? defer_check  : base_check;
    wire [3:0] header_check   = write_enable   ? accepted_check : deferred_check;

    wire [CONTEXT_WIDTH-1:0] base_advance   = advance(stage6_base, stage6_kind);
    wire [CONTEXT_WIDTH-1:0] accept_advance = advance({1'b0, write_data}, stage6_kind);
    wire [CONTEXT_WIDTH-1:0] defer_advance  = advance(stage8_start, stage6_kind);
    wire [CONTEXT_WIDTH-1:0] accepted_advance = stage6_capture ? accept_advance : base_advance;
    wire [CONTEXT_WIDTH-1:0] deferred_advance = stage6_from8   ? defer_advance  : base_advance;
    wire [CONTEXT_WIDTH-1:0] header_advance   = write_enable   ? accepted_advance : deferred_advance;

    // context written by an update
    wire [CONTEXT_WIDTH-1:0] update_next = {1'b0, stage6_word[86:55], 10'd0, 1'b0, stage6_word[54:14]};

    // reason code of the item
    wire [3:0] stage6_reason = ~stage6_live          ? REASON_WBUF
                             : ~stage6_update        ? header_check
                             : stage6_start[BROKEN]  ? REASON_ECC
                             : 4'd0;

    // corrected errors of macro reads by headers
    wire tc_event  = stage6_live & stage6_header & stage6_read & tc_single;
    wire srq_event = stage6_live & stage6_header & srq_single;

    // ------------------------------------------------------------------------
    // Stage 7: item registers
    // ------------------------------------------------------------------------

    always @(posedge clock) begin
        item_reason      <= stage6_reason;
        item_qpn         <= stage6_qpn;
        item_open        <= stage6_start[OPEN];
        item_msg         <= stage6_start[MSG_HIGH:MSG_LOW];
        item_key         <= stage6_start[KEY_HIGH:KEY_LOW];
        item_cq          <= srq_corrected[28:17];
        item_pool        <= srq_corrected[49:29];
        stage7_address   <= stage6_address;
        stage7_valid_bit <= stage6_start[VALID];
        stage7_domain    <= stage6_start[DOMAIN_HIGH:DOMAIN_LOW];
        stage7_epsn      <= stage6_start[EPSN_HIGH:EPSN_LOW];
        stage7_broken    <= stage6_start[BROKEN];
        stage7_advanced  <= stage6_update ? update_next : header_advance;
        stage7_passed    <= stage6_update | (header_check == 4'd0);
        if (reset) begin
            item_lane0      <= 1'b0;
            item_lane1      <= 1'b0;
            item_update     <= 1'b0;
            stage7_live     <= 1'b0;
            stage7_update   <= 1'b0;
            stage7_capture7 <= 1'b0;
            stage7_speculative <= 1'b0;
            ecc_corrected   <= 2'd0;
        end else begin
            item_lane0      <= stage6_valid & ~stage6_lane1;
            item_lane1      <= stage6_valid & stage6_lane1;
            item_update     <= stage6_valid & stage6_update;
            stage7_live     <= stage6_live;
            stage7_update   <= stage6_update;
            stage7_capture7 <= stage6_bypass6;
            // The new context of a stage-7 header that passed is speculative.
            stage7_speculative <= stage6_bypass6 & ~stage6_update & ~item_update & stage7_passed
                                & ~(stage6_repair & ~write_enable);
            ecc_corrected   <= {1'b0, tc_event} + {1'b0, srq_event};
        end
    end

    // ------------------------------------------------------------------------
    // Stage 7: capture and check bits of the new context
    // ------------------------------------------------------------------------

    // The stage-8 item that stage 6 took its context from is decided now.
    // Its outgoing context replaces the start, which is what this item hands
    // on from stage 8 if it is deferred.
    // check bits of the new context, msg field zero
    wire [7:0] next_check;

    rxd_secded_enc #(
        .DATA_WIDTH (120)
    ) u_next_check (
        .data  ({36'd0, stage7_next[KEY_HIGH:KEY_LOW], 10'd0, stage7_next[OPEN:VALID]}),
        .check (next_check)
    );

    always @(posedge clock) begin
        stage8_lane1   <= item_lane1;
        stage8_update  <= item_update;
        stage8_address <= stage7_address;
        stage8_start   <= stage7_capture7 ? outgoing : stage7_start;
        stage8_next    <= {stage7_next[KEY_HIGH:KEY_LOW], stage7_next[OPEN:VALID]};
        stage8_check   <= next_check;
        if (reset)
            stage8_live <= 1'b0;
        else
            stage8_live <= stage7_live;
    end

endmodule
