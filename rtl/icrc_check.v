// ----------------------------------------------------------------------------
// icrc_check.v  ICRC check of received InfiniBand packets
// ----------------------------------------------------------------------------
module icrc_check (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         stall,
    input  wire         beat_valid,
    input  wire         beat_first,
    input  wire         beat_last,
    input  wire [7:0]   beat_words,
    input  wire [255:0] beat_data,

    output reg          check_valid,
    output reg          check_good
);

    // ------------------------------------------------------------------------
    // Residues
    // ------------------------------------------------------------------------
    // The last beat runs through the tree as a full beat with its unused
    // words zeroed, so the register ends advanced by the missing words. It is
    // compared with the CRC-32 residue 0xDEBB20E3 advanced by the same count.
    localparam [31:0] RESIDUE_1 = 32'hE6F5AA52;
    localparam [31:0] RESIDUE_2 = 32'h7F8F8816;
    localparam [31:0] RESIDUE_3 = 32'h5C3E35DF;
    localparam [31:0] RESIDUE_4 = 32'hF02A6472;
    localparam [31:0] RESIDUE_5 = 32'h1344B4AA;
    localparam [31:0] RESIDUE_6 = 32'h842A3990;
    localparam [31:0] RESIDUE_7 = 32'h9ADD2096;
    localparam [31:0] RESIDUE_8 = 32'hDEBB20E3;

    wire        take;
    reg         second_global;
    wire        global_header;
    wire [31:0] word_valid;
    reg  [255:0] variant;
    wire [255:0] masked;
    wire [31:0] contribution;
    reg  [6:0]  last_word;

    reg         term_valid;
    reg         term_first;
    reg         term_last;
    reg  [6:0]  term_words;
    reg  [31:0] term;
    reg  [31:0] state;
    wire [31:0] start;
    wire [31:0] advanced;
    wire [31:0] state_next;
    reg  [31:0] residue;
    wire        term_clk;
    wire        state_clk;

    assign take = beat_valid & ~stall;

    // ------------------------------------------------------------------------
    // Variant fields and word mask
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (rst) begin
            second_global <= 1'b0;
        end else if (take) begin
            second_global <= beat_first & ~beat_last & global_header;
        end
    end

    assign global_header = beat_data[9:8] == 2'd3;

    // Variant fields set to ones
    always @(*) begin
        variant = 256'd0;
        if (beat_first) begin
            variant[7:4] = 4'hF;
            if (global_header) begin
                variant[67:64]   = 4'hF;
                variant[95:72]   = 24'hFFFFFF;
                variant[127:120] = 8'hFF;
            end else begin
                variant[103:96]  = 8'hFF;
            end
        end
        if (second_global) begin
            variant[167:160] = 8'hFF;
        end
    end

    genvar w;
    generate
        for (w = 0; w < 8; w = w + 1) begin : words
            assign word_valid[4*w+3:4*w] = {4{beat_words[w]}};
        end
    endgenerate

    genvar b;
    generate
        for (b = 0; b < 32; b = b + 1) begin : lanes
            assign masked[8*b+7:8*b] = (beat_data[8*b+7:8*b] | variant[8*b+7:8*b]) & {8{word_valid[b]}};
        end
    endgenerate

    // Data term of the beat
    crc32_data u_data (
        .data         (masked),
        .contribution (contribution)
    );

    // Last valid word, one-hot from 1 to 7
    always @(*) begin
        last_word = {beat_words[6] & ~beat_words[7],
                     beat_words[5] & ~beat_words[6],
                     beat_words[4] & ~beat_words[5],
                     beat_words[3] & ~beat_words[4],
                     beat_words[2] & ~beat_words[3],
                     beat_words[1] & ~beat_words[2],
                     ~beat_words[1]};
    end

    // ------------------------------------------------------------------------
    // Data term
    // ------------------------------------------------------------------------
    clock_gate u_term_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (term_clk)
    );

    always @(posedge clk) begin
        if (rst) begin
            term_valid <= 1'b0;
        end else begin
            term_valid <= take;
        end
    end

    always @(posedge term_clk) begin
        term       <= contribution;
        term_first <= beat_first;
        term_last  <= beat_last;
        term_words <= last_word;
    end

    // ------------------------------------------------------------------------
    // Register update and verdict
    // ------------------------------------------------------------------------
    assign start = term_first ? 32'hFFFFFFFF : state;

    crc32_advance u_advance (
        .state    (start),
        .words    (4'd8),
        .advanced (advanced)
    );

    assign state_next = advanced ^ term;

    clock_gate u_state_gate (
        .clk         (clk),
        .enable      (term_valid),
        .test_enable (scan_en),
        .gated_clk   (state_clk)
    );

    always @(posedge state_clk) begin
        state <= state_next;
    end

    // Residue by word count
    always @(*) begin
        case (1'b1)
            term_words[0]: residue = RESIDUE_1;
            term_words[1]: residue = RESIDUE_2;
            term_words[2]: residue = RESIDUE_3;
            term_words[3]: residue = RESIDUE_4;
            term_words[4]: residue = RESIDUE_5;
            term_words[5]: residue = RESIDUE_6;
            term_words[6]: residue = RESIDUE_7;
            default:       residue = RESIDUE_8;
        endcase
    end

    always @(posedge clk) begin
        if (rst) begin
            check_valid <= 1'b0;
            check_good  <= 1'b0;
        end else begin
            check_valid <= term_valid & term_last;
            if (term_valid & term_last) begin
                check_good <= state_next == residue;
            end
        end
    end

endmodule
