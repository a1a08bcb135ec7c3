// ----------------------------------------------------------------------------
// crc32_advance.v  CRC-32 register advanced over zero words
// ----------------------------------------------------------------------------

module crc32_advance (
    input  wire [31:0] state,
    input  wire [3:0]  words,
    output reg  [31:0] advanced
);

    localparam [31:0] POLYNOMIAL = 32'hEDB88320;

    // Rows of the state matrix after a number of 4-byte words, row r in bits 32r+31:32r
    function [1023:0] advance_matrix;
        input integer count;
        integer k;
        integer r;
        reg [1023:0] rows;
        reg [31:0] carry;
        begin
            for (r = 0; r < 32; r = r + 1)
                rows[32 * r +: 32] = 32'h00000001 << r;
            for (k = 0; k < 32 * count; k = k + 1) begin
                carry = rows[31:0];
                rows = {32'h00000000, rows[1023:32]};
                for (r = 0; r < 32; r = r + 1)
                    rows[32 * r +: 32] = rows[32 * r +: 32] ^ (carry & {32{POLYNOMIAL[r]}});
            end
            advance_matrix = rows;
        end
    endfunction

    wire [31:0] by_words [1:8];

    genvar w;
    genvar o;
    generate
        for (w = 1; w <= 8; w = w + 1) begin : count
            localparam [1023:0] MATRIX = advance_matrix(w);
            for (o = 0; o < 32; o = o + 1) begin : tree
                assign by_words[w][o] = ^(state & MATRIX[32 * o +: 32]);
            end
        end
    endgenerate

    // Word counts above 8 are not used and take the 8-word matrix
    always @(*) begin
        case (words)
            4'd0:    advanced = state;
            4'd1:    advanced = by_words[1];
            4'd2:    advanced = by_words[2];
            4'd3:    advanced = by_words[3];
            4'd4:    advanced = by_words[4];
            4'd5:    advanced = by_words[5];
            4'd6:    advanced = by_words[6];
            4'd7:    advanced = by_words[7];
            default: advanced = by_words[8];
        endcase
    end

endmodule
