// ----------------------------------------------------------------------------
// rxd_sram_256x128.v : 256x128 SRAM wrapper with error injection
// ----------------------------------------------------------------------------

module rxd_sram_256x128 (
    input  wire         clock,
    input  wire         enable,
    input  wire         write,
    input  wire [7:0]   address,
    input  wire [127:0] write_data,
    input  wire [1:0]   write_error,
    output wire [127:0] read_data
);

    // write_error inverts code-word bits 1:0 of this write
    wire [127:0] macro_data = {write_data[127:2], write_data[1:0] ^ write_error};

    fakeram_256x128 u_macro (
        .clk     (clock),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (macro_data),
        .rd_out  (read_data)
    );

endmodule
