// ----------------------------------------------------------------------------
// rxd_locate.v : pipe, bank and row of a target context
// ----------------------------------------------------------------------------

module rxd_locate #(
    parameter PIPES      = 4,
    parameter TC_BANKS   = 4,
    parameter BANK_WIDTH = 2
) (
    input  wire [11:0]           qpn,
    output wire [PIPES-1:0]      pipe,
    output wire [BANK_WIDTH-1:0] bank,
    output wire [7:0]            row
);

    localparam [11:0] PIPE_COUNT = PIPES[11:0];
    localparam [11:0] BANK_COUNT = TC_BANKS[11:0];

    function [11:0] pipe_of;
        input [11:0] number;
        begin
            pipe_of = number % PIPE_COUNT;
        end
    endfunction

    function [BANK_WIDTH-1:0] bank_of;
        input [11:0] number;
        reg   [11:0] remainder;
        begin
            remainder = (number / PIPE_COUNT) % BANK_COUNT;
            bank_of = remainder[BANK_WIDTH-1:0];
        end
    endfunction

    function [7:0] row_of;
        input [11:0] number;
        reg   [11:0] quotient;
        begin
            quotient = (number / PIPE_COUNT) / BANK_COUNT;
            row_of = quotient[7:0];
        end
    endfunction

    genvar index;
    generate
        for (index = 0; index < PIPES; index = index + 1) begin : g_pipe
            assign pipe[index] = (pipe_of(qpn) == index);
        end
    endgenerate

    assign bank = bank_of(qpn);
    assign row  = row_of(qpn);

endmodule
