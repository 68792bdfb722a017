// ----------------------------------------------------------------------------
// rxd_alloc.v : message identifier allocator
// ----------------------------------------------------------------------------

module rxd_alloc (
    input  wire        clock,
    input  wire        reset,
    input  wire        scan_en,

    // grant candidates for the decision
    output wire        first_valid,
    output wire [1:0]  first_bank,
    output wire        second_valid,
    output wire [1:0]  second_bank,
    output wire [31:0] head_rows,

    // grants taken at the decision, from different banks
    input  wire        take0,
    input  wire [1:0]  take0_bank,
    input  wire        take1,
    input  wire [1:0]  take1_bank,

    // identifiers freed at the decision
    input  wire        free0,
    input  wire [9:0]  free0_id,
    input  wire        free1,
    input  wire [9:0]  free1_id
);

    localparam [2:0] DEPTH = 3'd4;

    // ------------------------------------------------------------------------
    // Freed identifiers
    // ------------------------------------------------------------------------

    // A freed identifier enters its queue one cycle after the decision, behind
    // that cycle's grants, so it can be granted from the cycle after.
    reg       freed0;
    reg [9:0] freed0_id;
    reg       freed1;
    reg [9:0] freed1_id;

    always @(posedge clock) begin
        freed0_id <= free0_id;
        freed1_id <= free1_id;
        if (reset) begin
            freed0 <= 1'b0;
            freed1 <= 1'b0;
        end else begin
            freed0 <= free0;
            freed1 <= free1;
        end
    end

    // ------------------------------------------------------------------------
    // Bank queues and free map
    // ------------------------------------------------------------------------

    wire [3:0] ready;

    genvar bank;
    genvar group;
    genvar row;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank

            // free_map marks the rows that are free and not queued
            reg  [255:0] free_map;
            reg  [31:0]  queue;
            reg  [2:0]   head;
            reg  [2:0]   tail;
            reg          found;
            reg  [7:0]   found_row;
            wire         map_clock;

            wire [2:0] count = tail - head;
            wire [2:0] held  = count + {2'b00, found};

            assign ready[bank]            = (count != 3'd0);
            assign head_rows[8*bank +: 8] = queue[8*head[1:0] +: 8];

            // frees of this bank go to the queue while it has room
            wire mine0   = freed0 & (freed0_id[1:0] == bank);
            wire mine1   = freed1 & (freed1_id[1:0] == bank);
            wire queued0 = mine0 & (held < DEPTH);
            wire queued1 = mine1 & (queued0 ? (held < DEPTH - 3'd1) : (held < DEPTH));
            wire [2:0] pushed = {2'b00, found} + {2'b00, queued0} + {2'b00, queued1};

            // The search reserves a slot for its result, so it runs only while
            // the queue, its result in flight and this cycle's frees leave one.
            wire search = (held + {2'b00, queued0} + {2'b00, queued1}) < DEPTH;

            // ----------------------------------------------------------------
            // Search: first free row, by groups of 16
            // ----------------------------------------------------------------

            wire [15:0]  group_any;
            wire [255:0] group_first;

            for (group = 0; group < 16; group = group + 1) begin : g_group
                wire [15:0] rows = free_map[16*group +: 16];
                assign group_any[group] = |rows;
                for (row = 0; row < 16; row = row + 1) begin : g_row
                    if (row == 0) begin : g_lowest
                        assign group_first[16*group] = rows[0];
                    end else begin : g_higher
                        assign group_first[16*group + row] = rows[row] & ~|rows[row-1:0];
                    end
                end
            end

            reg [15:0] group_pick;
            reg [3:0]  group_index;
            reg [15:0] row_pick;
            reg [3:0]  row_index;
            reg        lower;
            integer    position;

            always @* begin
                lower       = 1'b0;
                group_index = 4'd0;
                row_pick    = 16'd0;
                row_index   = 4'd0;
                for (position = 0; position < 16; position = position + 1) begin
                    group_pick[position] = group_any[position] & ~lower;
                    lower                = lower | group_any[position];
                    group_index          = group_index | ({4{group_pick[position]}} & position[3:0]);
                    row_pick             = row_pick | ({16{group_pick[position]}} & group_first[16*position +: 16]);
                end
                for (position = 0; position < 16; position = position + 1)
                    row_index = row_index | ({4{row_pick[position]}} & position[3:0]);
            end

            wire found_next = search & (|group_any);

            // map bits taken by the search and given back by frees
            wire [255:0] taken_rows;
            wire [255:0] returned_rows;
            wire         returned0 = mine0 & ~queued0;
            wire         returned1 = mine1 & ~queued1;

            for (row = 0; row < 256; row = row + 1) begin : g_map
                assign taken_rows[row]    = found_next & group_pick[row / 16] & group_first[row];
                assign returned_rows[row] = (returned0 & (freed0_id[9:2] == row)) | (returned1 & (freed1_id[9:2] == row));
            end

            rxd_clock_gate u_map_gate (
                .clock       (clock),
                .enable      (reset | found_next | returned0 | returned1),
                .test_enable (scan_en),
                .gated_clock (map_clock)
            );

            always @(posedge map_clock) begin
                if (reset)
                    free_map <= {256{1'b1}};
                else
                    free_map <= (free_map & ~taken_rows) | returned_rows;
            end

            // ----------------------------------------------------------------
            // Queue: writes at the tail, search result first, then lanes 0, 1
            // ----------------------------------------------------------------

            wire [7:0] push0_row = found ? found_row : (queued0 ? freed0_id[9:2] : freed1_id[9:2]);
            wire [7:0] push1_row = (found & queued0) ? freed0_id[9:2] : freed1_id[9:2];
            wire [7:0] push2_row = freed1_id[9:2];
            wire [1:0] tail0     = tail[1:0];
            wire [1:0] tail1     = tail[1:0] + 2'd1;
            wire [1:0] tail2     = tail[1:0] + 2'd2;

            integer slot;

            always @(posedge clock) begin
                for (slot = 0; slot < 4; slot = slot + 1) begin
                    if ((pushed > 3'd0) && (tail0 == slot[1:0]))
                        queue[8*slot +: 8] <= push0_row;
                    else if ((pushed > 3'd1) && (tail1 == slot[1:0]))
                        queue[8*slot +: 8] <= push1_row;
                    else if ((pushed > 3'd2) && (tail2 == slot[1:0]))
                        queue[8*slot +: 8] <= push2_row;
                end
            end

            wire taken = (take0 & (take0_bank == bank)) | (take1 & (take1_bank == bank));

            always @(posedge clock) begin
                found_row <= {group_index, row_index};
                if (reset) begin
                    head  <= 3'd0;
                    tail  <= 3'd0;
                    found <= 1'b0;
                end else begin
                    head  <= head + {2'b00, taken};
                    tail  <= tail + pushed;
                    found <= found_next;
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Bank order for the grants
    // ------------------------------------------------------------------------

    // The preferred bank turns every cycle, so that first packets spread over
    // the banks and no queue is drained faster than its search refills it.
    reg [1:0] turn;

    always @(posedge clock) begin
        if (reset)
            turn <= 2'd0;
        else
            turn <= turn + 2'd1;
    end

    wire [3:0] rotated = {ready[turn + 2'd3], ready[turn + 2'd2], ready[turn + 2'd1], ready[turn]};

    wire [1:0] first_offset  = rotated[0] ? 2'd0 : rotated[1] ? 2'd1 : rotated[2] ? 2'd2 : 2'd3;
    wire [3:0] rest          = rotated & ~(4'd1 << first_offset);
    wire [1:0] second_offset = rest[0] ? 2'd0 : rest[1] ? 2'd1 : rest[2] ? 2'd2 : 2'd3;

    assign first_valid  = |ready;
    assign first_bank   = turn + first_offset;
    assign second_valid = |rest;
    assign second_bank  = turn + second_offset;

endmodule
