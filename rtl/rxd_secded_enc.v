// ----------------------------------------------------------------------------
// rxd_secded_enc.v : Hsiao SEC-DED check-bit encoder
// ----------------------------------------------------------------------------

module rxd_secded_enc #(
    parameter DATA_WIDTH = 120
) (
    input  wire [DATA_WIDTH-1:0] data,
    output wire [7:0]            check
);

    // Data columns are the odd-weight bytes of weight 3, then 5, then 7, each
    // group in ascending order. The 56-bit code takes the first 56 (weight 3)
    // and the 120-bit code takes all of them.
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

    genvar row;
    genvar column;
    generate
        for (row = 0; row < 8; row = row + 1) begin : g_check
            wire [DATA_WIDTH-1:0] mask;
            for (column = 0; column < DATA_WIDTH; column = column + 1) begin : g_mask
                assign mask[column] = COLUMNS[8*column + row];
            end
            assign check[row] = ^(data & mask);
        end
    endgenerate

endmodule
