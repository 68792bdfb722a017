// ----------------------------------------------------------------------------
// rxd_init.v : core reset synchroniser and SRAM initialisation sweep
// ----------------------------------------------------------------------------

module rxd_init (
    input  wire       clock,
    input  wire       core_rst_n,
    output reg        core_reset,
    output reg        init_busy,
    output wire       sweep_write,
    output reg  [7:0] sweep_row
);

    wire released;

    rxd_sync u_reset_sync (
        .clock    (clock),
        .data_in  (core_rst_n),
        .data_out (released)
    );

    always @(posedge clock) begin
        core_reset <= ~released;
    end

    // sweep, one row of every macro per cycle
    always @(posedge clock) begin
        if (core_reset) begin
            init_busy <= 1'b1;
            sweep_row <= 8'd0;
        end else if (init_busy) begin
            sweep_row <= sweep_row + 8'd1;
            if (sweep_row == 8'd255)
                init_busy <= 1'b0;
        end
    end

    assign sweep_write = init_busy & ~core_reset;

endmodule
