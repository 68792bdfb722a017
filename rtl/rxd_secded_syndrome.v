// ----------------------------------------------------------------------------
// rxd_secded_syndrome.v : Hsiao SEC-DED syndrome of a code word
// ----------------------------------------------------------------------------

module rxd_secded_syndrome #(
    parameter DATA_WIDTH = 120
) (
    input  wire [DATA_WIDTH+7:0] code,
    output wire [7:0]            syndrome
);

    wire [7:0] expected;

    rxd_secded_enc #(
        .DATA_WIDTH (DATA_WIDTH)
    ) u_enc (
        .data  (code[DATA_WIDTH-1:0]),
        .check (expected)
    );

    assign syndrome = expected ^ code[DATA_WIDTH+7:DATA_WIDTH];

endmodule
