// ----------------------------------------------------------------------------
// rxd_return.v : result and defer output registers by lane
// ----------------------------------------------------------------------------

module rxd_return (
    input  wire         clock,
    input  wire         reset,

    // words from the message unit, stage 11
    input  wire         result0_valid,
    input  wire [145:0] result0_data,
    input  wire         defer0_valid,
    input  wire [15:0]  defer0_data,
    input  wire         result1_valid,
    input  wire [145:0] result1_data,
    input  wire         defer1_valid,
    input  wire [15:0]  defer1_data,

    // east and west pins, stage 12
    output reg          res0_valid,
    output wire [159:0] res0_data,
    output reg          res1_valid,
    output wire [159:0] res1_data,
    output reg          dfr0_valid,
    output wire [23:0]  dfr0_data,
    output reg          dfr1_valid,
    output wire [23:0]  dfr1_data,

    // counter events
    output wire [1:0]   accepted_count,
    output wire [1:0]   deferred_count
);

    reg [145:0] result0_word;
    reg [145:0] result1_word;
    reg [15:0]  defer0_word;
    reg [15:0]  defer1_word;

    always @(posedge clock) begin
        result0_word <= result0_data;
        result1_word <= result1_data;
        defer0_word  <= defer0_data;
        defer1_word  <= defer1_data;
    end

    always @(posedge clock) begin
        if (reset) begin
            res0_valid <= 1'b0;
            res1_valid <= 1'b0;
            dfr0_valid <= 1'b0;
            dfr1_valid <= 1'b0;
        end else begin
            res0_valid <= result0_valid;
            res1_valid <= result1_valid;
            dfr0_valid <= defer0_valid;
            dfr1_valid <= defer1_valid;
        end
    end

    // reserved fields
    assign res0_data = {14'd0, result0_word};
    assign res1_data = {14'd0, result1_word};
    assign dfr0_data = {8'd0, defer0_word};
    assign dfr1_data = {8'd0, defer1_word};

    assign accepted_count = {1'b0, res0_valid} + {1'b0, res1_valid};
    assign deferred_count = {1'b0, dfr0_valid} + {1'b0, dfr1_valid};

endmodule
