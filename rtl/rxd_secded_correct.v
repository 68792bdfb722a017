// ----------------------------------------------------------------------------
// rxd_secded_correct.v : Hsiao SEC-DED correction from a syndrome
// ----------------------------------------------------------------------------

module rxd_secded_correct #(
    parameter DATA_WIDTH = 120
) (
    input  wire [DATA_WIDTH-1:0] data,
    input  wire [7:0]            syndrome,
    output wire [DATA_WIDTH-1:0] corrected,
    output wire                  single_error,
    output wire                  uncorrectable
);

    // Same column order as rxd_secded_enc.
    function [8*DATA_WIDTH-1:0] hsiao_columns;
        input integer width;
        integer weight;
        integer value;
        integer position;
        integer ones;
        integer found;
        begin
            hsiao_columns = {8*DATA_WIDTH{1'b0}};
            found = 0;
            for (weight = 3; weight <= 7; weight = weight + 2) begin
                for (value = 1; value < 256; value = value + 1) begin
                    ones = 0;
                    for (position = 0; position < 8; position = position + 1)
                        ones = ones + ((value >> position) & 1);
                    if (ones == weight && found < width) begin
                        hsiao_columns[8*found +: 8] = value[7:0];
                        found = found + 1;
                    end
                end
            end
        end
    endfunction

    localparam [8*DATA_WIDTH-1:0] COLUMNS = hsiao_columns(DATA_WIDTH);

    wire [DATA_WIDTH-1:0] flip;

    genvar column;
    generate
        for (column = 0; column < DATA_WIDTH; column = column + 1) begin : g_flip
            assign flip[column] = (syndrome == COLUMNS[8*column +: 8]);
        end
    endgenerate

    assign corrected = data ^ flip;

    // The 120-bit code uses every odd syndrome, so odd parity alone marks a
    // single error. The 56-bit code leaves weights 5 and 7 unused.
    generate
        if (DATA_WIDTH == 120) begin : g_full
            assign single_error = ^syndrome;
        end else begin : g_partial
            wire check_bit_error = (syndrome != 8'd0) && ((syndrome & (syndrome - 8'd1)) == 8'd0);
            assign single_error = (|flip) | check_bit_error;
        end
    endgenerate

    assign uncorrectable = (syndrome != 8'd0) & ~single_error;

endmodule
