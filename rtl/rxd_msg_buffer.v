// ----------------------------------------------------------------------------
// rxd_msg_buffer.v : message-context write buffer
// ----------------------------------------------------------------------------

module rxd_msg_buffer (
    input  wire         clock,
    input  wire         reset,
    input  wire         scan_en,

    // reservations of the decision
    input  wire         reserve0,
    input  wire         reserve1,
    output wire         full,
    output wire         nearly_full,

    // entries in use, for the read rule of the decision
    output wire [7:0]   used,
    output wire [79:0]  used_ids,

    // words written at the end of stage 10
    input  wire         write0,
    input  wire [9:0]   write0_id,
    input  wire [119:0] write0_word,
    input  wire         write1,
    input  wire [9:0]   write1_id,
    input  wire [119:0] write1_word,

    // drains into the banks not read at stage 8
    input  wire [3:0]   bank_read,
    output wire [3:0]   drain,
    output wire [31:0]  drain_row,
    output wire [511:0] drain_code,
    output wire [7:0]   drain_error,

    // error injection into the next drain
    input  wire [1:0]   inject_error,
    output wire         inject_taken,

    // stage 8 lookups by identifier
    input  wire [9:0]   lookup0_id,
    output wire         lookup0_hit,
    output wire [119:0] lookup0_word,
    input  wire [9:0]   lookup1_id,
    output wire         lookup1_hit,
    output wire [119:0] lookup1_word
);

    localparam SLOTS = 8;

    // ------------------------------------------------------------------------
    // Slot state
    // ------------------------------------------------------------------------

    // ahead[i] marks the slots written before slot i. An identifier has at
    // most one slot, because a write to an identifier in use merges into it.
    wire [SLOTS-1:0]       valid;
    wire [10*SLOTS-1:0]    slot_ids;
    wire [120*SLOTS-1:0]   slot_words;
    wire [SLOTS*SLOTS-1:0] ahead;

    assign used     = valid;
    assign used_ids = slot_ids;

    // ------------------------------------------------------------------------
    // Drains
    // ------------------------------------------------------------------------

    reg  [SLOTS-1:0] member;
    reg  [SLOTS-1:0] oldest    [0:3];
    reg  [3:0]       leaving;
    reg  [7:0]       row_out   [0:3];
    reg  [119:0]     word_out  [0:3];
    reg  [1:0]       error_out [0:3];
    reg  [SLOTS-1:0] removed;
    reg              inject_open;
    integer          bank;
    integer          slot;

    always @* begin
        removed     = {SLOTS{1'b0}};
        inject_open = |inject_error;
        for (bank = 0; bank < 4; bank = bank + 1) begin
            for (slot = 0; slot < SLOTS; slot = slot + 1)
                member[slot] = valid[slot] & (slot_ids[10*slot +: 2] == bank[1:0]);
            for (slot = 0; slot < SLOTS; slot = slot + 1)
                oldest[bank][slot] = member[slot] & ~|(member & ahead[SLOTS*slot +: SLOTS]);
            leaving[bank]  = ~bank_read[bank] & (|member);
            row_out[bank]  = 8'd0;
            word_out[bank] = 120'd0;
            for (slot = 0; slot < SLOTS; slot = slot + 1) begin
                row_out[bank]  = row_out[bank]  | ({8{oldest[bank][slot]}}   & slot_ids[10*slot + 2 +: 8]);
                word_out[bank] = word_out[bank] | ({120{oldest[bank][slot]}} & slot_words[120*slot +: 120]);
            end
            if (leaving[bank])
                removed = removed | oldest[bank];
            error_out[bank] = 2'b00;
            if (leaving[bank] && inject_open) begin
                error_out[bank] = inject_error;
                inject_open     = 1'b0;
            end
        end
    end

    // drained words are encoded on their way to the bank ports
    genvar index;
    generate
        for (index = 0; index < 4; index = index + 1) begin : g_drain
            wire [7:0] check;

            rxd_secded_enc #(
                .DATA_WIDTH (120)
            ) u_check (
                .data  (word_out[index]),
                .check (check)
            );

            assign drain[index]                 = leaving[index];
            assign drain_row[8*index +: 8]      = row_out[index];
            assign drain_code[128*index +: 128] = {check, word_out[index]};
            assign drain_error[2*index +: 2]    = error_out[index];
        end
    endgenerate

    assign inject_taken = (|inject_error) & ~inject_open;

    // ------------------------------------------------------------------------
    // Writes: merge into the slot of the identifier, else a free slot
    // ------------------------------------------------------------------------

    // A slot that drains in this cycle is gone before the write, so a write
    // of its identifier takes a new slot. Entries in use or reserved never
    // pass 8, so a free slot is always there.
    wire [SLOTS-1:0] kept = valid & ~removed;

    reg [SLOTS-1:0] same0;
    reg [SLOTS-1:0] same1;
    reg [SLOTS-1:0] place0;
    reg [SLOTS-1:0] place1;
    reg             placed0;
    reg             placed1;

    always @* begin
        place0  = {SLOTS{1'b0}};
        place1  = {SLOTS{1'b0}};
        placed0 = 1'b0;
        placed1 = 1'b0;
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin
            same0[slot] = kept[slot] & (slot_ids[10*slot +: 10] == write0_id);
            same1[slot] = kept[slot] & (slot_ids[10*slot +: 10] == write1_id);
            if (!valid[slot] && placed0 && !placed1) begin
                place1[slot] = 1'b1;
                placed1      = 1'b1;
            end
            if (!valid[slot] && !placed0) begin
                place0[slot] = 1'b1;
                placed0      = 1'b1;
            end
        end
    end

    wire merge0 = write0 & (|same0);
    wire merge1 = write1 & (|same1);
    wire new0   = write0 & ~merge0;
    wire new1   = write1 & ~merge1;

    // new slots, lane 0 first
    wire [SLOTS-1:0] fresh0  = new0 ? place0 : {SLOTS{1'b0}};
    wire [SLOTS-1:0] fresh1  = new1 ? (new0 ? place1 : place0) : {SLOTS{1'b0}};
    wire [SLOTS-1:0] target0 = merge0 ? same0 : fresh0;
    wire [SLOTS-1:0] target1 = merge1 ? same1 : fresh1;

    genvar entry;
    generate
        for (entry = 0; entry < SLOTS; entry = entry + 1) begin : g_slot
            reg             slot_valid;
            reg [9:0]       slot_id;
            reg [119:0]     slot_word;
            reg [SLOTS-1:0] slot_ahead;
            wire            slot_clock;
            wire            taking = target0[entry] | target1[entry];

            rxd_clock_gate u_gate (
                .clock       (clock),
                .enable      (taking),
                .test_enable (scan_en),
                .gated_clock (slot_clock)
            );

            always @(posedge slot_clock) begin
                slot_id   <= target0[entry] ? write0_id : write1_id;
                slot_word <= target0[entry] ? write0_word : write1_word;
            end

            always @(posedge clock) begin
                if (fresh0[entry])
                    slot_ahead <= kept;
                else if (fresh1[entry])
                    slot_ahead <= kept | fresh0;
                else
                    slot_ahead <= slot_ahead & ~fresh0 & ~fresh1;
            end

            always @(posedge clock) begin
                if (reset)
                    slot_valid <= 1'b0;
                else
                    slot_valid <= kept[entry] | taking;
            end

            assign valid[entry]                = slot_valid;
            assign slot_ids[10*entry +: 10]    = slot_id;
            assign slot_words[120*entry +: 120] = slot_word;
            assign ahead[SLOTS*entry +: SLOTS] = slot_ahead;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Entries in use or reserved
    // ------------------------------------------------------------------------

    // A merged write gives its reservation back.
    reg  [3:0] count;

    wire [2:0] drained   = {2'b00, leaving[0]} + {2'b00, leaving[1]} + {2'b00, leaving[2]} + {2'b00, leaving[3]};
    wire [2:0] released  = {2'b00, merge0} + {2'b00, merge1} + drained;
    wire [3:0] remaining = count - {1'b0, released};
    wire [3:0] reserved  = {3'b000, reserve0} + {3'b000, reserve1};

    always @(posedge clock) begin
        if (reset)
            count <= 4'd0;
        else
            count <= remaining + reserved;
    end

    assign full        = count[3];
    assign nearly_full = count[3] | (&count[2:0]);

    // ------------------------------------------------------------------------
    // Lookups
    // ------------------------------------------------------------------------

    reg [SLOTS-1:0] hit0;
    reg [SLOTS-1:0] hit1;
    reg [119:0]     word0;
    reg [119:0]     word1;

    always @* begin
        word0 = 120'd0;
        word1 = 120'd0;
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin
            hit0[slot] = valid[slot] & (slot_ids[10*slot +: 10] == lookup0_id);
            hit1[slot] = valid[slot] & (slot_ids[10*slot +: 10] == lookup1_id);
            word0      = word0 | ({120{hit0[slot]}} & slot_words[120*slot +: 120]);
            word1      = word1 | ({120{hit1[slot]}} & slot_words[120*slot +: 120]);
        end
    end

    assign lookup0_hit  = |hit0;
    assign lookup0_word = word0;
    assign lookup1_hit  = |hit1;
    assign lookup1_word = word1;

endmodule
