// ----------------------------------------------------------------------------
// rxd_cpl.v : completion queue and two-slot output beats
// ----------------------------------------------------------------------------

module rxd_cpl (
    input  wire         clock,
    input  wire         reset,
    input  wire         scan_en,

    // completions from the message unit, stage 11, lane 0 older
    input  wire         slot0_valid,
    input  wire [123:1] slot0_data,
    input  wire         slot1_valid,
    input  wire [123:1] slot1_data,

    // east pins
    input  wire         cpl_ready,
    output wire         cpl_valid,
    output wire [255:0] cpl_data,

    // slots that left the port in the previous cycle
    output reg  [1:0]   sent_count
);

    // 32 slots kept as an even and an odd bank, so that the two slots of a
    // beat, which sit in neighbouring entries, come from different banks.
    localparam ENTRIES = 16;
    localparam WIDTH   = 123;

    reg [4:0] head;
    reg [4:0] tail;
    reg [5:0] count;

    // ------------------------------------------------------------------------
    // Write
    // ------------------------------------------------------------------------

    wire       tail_odd        = tail[0];
    wire [3:0] tail_index      = tail[4:1];
    wire [3:0] tail_next_index = tail_index + 4'd1;
    wire       any_pushed      = slot0_valid | slot1_valid;
    wire       both_pushed     = slot0_valid & slot1_valid;
    wire [1:0] pushed          = {1'b0, slot0_valid} + {1'b0, slot1_valid};

    // The older slot goes to the tail entry and the other to the one after.
    wire [123:1] even_data = (~tail_odd & slot0_valid) ? slot0_data : slot1_data;
    wire [123:1] odd_data  = (tail_odd & slot0_valid)  ? slot0_data : slot1_data;

    wire [ENTRIES*WIDTH-1:0] even_flat;
    wire [ENTRIES*WIDTH-1:0] odd_flat;

    genvar entry;
    generate
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_entry
            wire even_write = (~tail_odd & any_pushed & (tail_index == entry))
                            | (tail_odd & both_pushed & (tail_next_index == entry));
            wire odd_write  = (tail_odd & any_pushed & (tail_index == entry))
                            | (~tail_odd & both_pushed & (tail_index == entry));
            wire even_clock;
            wire odd_clock;

            rxd_clock_gate u_even_gate (
                .clock       (clock),
                .enable      (even_write),
                .test_enable (scan_en),
                .gated_clock (even_clock)
            );

            rxd_clock_gate u_odd_gate (
                .clock       (clock),
                .enable      (odd_write),
                .test_enable (scan_en),
                .gated_clock (odd_clock)
            );

            reg [123:1] even_slot;
            reg [123:1] odd_slot;

            always @(posedge even_clock) begin
                even_slot <= even_data;
            end

            always @(posedge odd_clock) begin
                odd_slot <= odd_data;
            end

            assign even_flat[entry*WIDTH +: WIDTH] = even_slot;
            assign odd_flat[entry*WIDTH +: WIDTH]  = odd_slot;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read
    // ------------------------------------------------------------------------

    wire       head_odd        = head[0];
    wire [3:0] head_index      = head[4:1];
    wire [3:0] head_next_index = head_index + 4'd1;
    wire [3:0] even_read       = head_odd ? head_next_index : head_index;

    wire [123:1] even_out = even_flat[even_read*WIDTH +: WIDTH];
    wire [123:1] odd_out  = odd_flat[head_index*WIDTH +: WIDTH];

    wire [123:1] first_out  = head_odd ? odd_out  : even_out;
    wire [123:1] second_out = head_odd ? even_out : odd_out;

    // ------------------------------------------------------------------------
    // Output beat
    // ------------------------------------------------------------------------

    reg         beat_valid;
    reg         second_valid;
    reg [123:1] beat_first;
    reg [123:1] beat_second;

    wire available = (count != 6'd0);
    wire pair      = (count > 6'd1);
    wire [1:0] taken = pair ? 2'd2 : {1'b0, available};

    // cpl_ready has no pin register: it drives the beat load and the pop
    // directly, so that a beat can leave in every cycle.
    wire load = ~beat_valid | cpl_ready;

    // The beat registers' clock is gated by the queue alone, and cpl_ready
    // selects between a new beat and the one held. A clock gate's clock
    // arrives some 200 ps ahead of its registers', so cpl_ready at the
    // gate's enable missed 1,200 MHz; at the registers it has that time.
    wire beat_clock;

    rxd_clock_gate u_beat_gate (
        .clock       (clock),
        .enable      (available),
        .test_enable (scan_en),
        .gated_clock (beat_clock)
    );

    always @(posedge beat_clock) begin
        if (load) begin
            beat_first  <= first_out;
            beat_second <= second_out;
        end
    end

    wire [5:0] count_pushed = count + {4'd0, pushed};
    wire [5:0] count_popped = count_pushed - {4'd0, taken};

    always @(posedge clock) begin
        if (reset) begin
            head         <= 5'd0;
            tail         <= 5'd0;
            count        <= 6'd0;
            beat_valid   <= 1'b0;
            second_valid <= 1'b0;
            sent_count   <= 2'd0;
        end else begin
            tail       <= tail + {3'd0, pushed};
            sent_count <= (beat_valid & cpl_ready) ? {second_valid, ~second_valid} : 2'd0;
            if (load) begin
                head         <= head + {3'd0, taken};
                count        <= count_popped;
                beat_valid   <= available;
                second_valid <= pair;
            end else begin
                count <= count_pushed;
            end
        end
    end

    // slot valid bits at 0 and 128, reserved bits zero
    assign cpl_valid = beat_valid;
    assign cpl_data  = {4'd0, beat_second, second_valid, 4'd0, beat_first, beat_valid};

endmodule
