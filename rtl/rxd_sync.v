// ----------------------------------------------------------------------------
// rxd_sync.v : two-stage synchroniser
// ----------------------------------------------------------------------------

module rxd_sync (
    input  wire clock,
    input  wire data_in,
    output wire data_out
);

    reg first_stage;
    reg second_stage;

    always @(posedge clock) begin
        first_stage  <= data_in;
        second_stage <= first_stage;
    end

    assign data_out = second_stage;

endmodule
