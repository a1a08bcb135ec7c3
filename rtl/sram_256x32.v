// ----------------------------------------------------------------------------
// sram_256x32.v  Single-port bank of 256 by 32 bits
// ----------------------------------------------------------------------------
module sram_256x32 (
    input  wire           clk,
    input  wire           enable,
    input  wire           write,
    input  wire [7:0]     address,
    input  wire [31:0]    write_data,
    output wire [31:0]    read_data
);

    fakeram7_256x32 u_macro (
        .clk     (clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
