// ----------------------------------------------------------------------------
// crc32_data.v  CRC-32 data term of one beat
// ----------------------------------------------------------------------------

module crc32_data (
    input  wire [255:0] data,
    output wire [31:0]  contribution
);

    // Byte 31 is taken last. A message shorter than a beat must be right-aligned
    // with zero bytes ahead of it, which leaves the zero-state result unchanged.

    // Row of the data matrix for one register bit
    localparam [31:0] POLYNOMIAL = 32'hEDB88320;

    function [255:0] data_mask;
        input integer row;
        integer j;
        reg [31:0] column;
        begin
            column = POLYNOMIAL;
            for (j = 255; j >= 0; j = j - 1) begin
                data_mask[j] = column[row % 32];
                column = {1'b0, column[31:1]} ^ (column[0] ? POLYNOMIAL : 32'h00000000);
            end
        end
    endfunction

    genvar o;
    generate
        for (o = 0; o < 32; o = o + 1) begin : tree
            localparam [255:0] MASK = data_mask(o);
            assign contribution[o] = ^(data & MASK);
        end
    endgenerate

endmodule
