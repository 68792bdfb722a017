// ----------------------------------------------------------------------------
// rxd_counter.v : 32-bit event counter with load
// ----------------------------------------------------------------------------

module rxd_counter #(
    parameter STEP_WIDTH = 2
) (
    input  wire                  clock,
    input  wire                  reset,
    input  wire                  scan_en,
    input  wire                  load,
    input  wire [31:0]           load_value,
    input  wire [STEP_WIDTH-1:0] step,
    output reg  [31:0]           value
);

    wire counter_clock;

    rxd_clock_gate u_gate (
        .clock       (clock),
        .enable      (reset | load | (|step)),
        .test_enable (scan_en),
        .gated_clock (counter_clock)
    );

    // A load wins over the events of its cycle.
    always @(posedge counter_clock) begin
        if (reset)
            value <= 32'd0;
        else if (load)
            value <= load_value;
        else
            value <= value + {{(32-STEP_WIDTH){1'b0}}, step};
    end

endmodule
