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
    wire [31:0] start_term;
    wire [31:0] term_now;
    reg  [31:0] residue;

    reg         term_valid;
    reg         term_last;
    reg  [31:0] term;
    reg  [31:0] target;
    reg  [31:0] state;
    wire [31:0] advanced;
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

    // ------------------------------------------------------------------------
    // Data term
    // ------------------------------------------------------------------------
    // The register is cleared after each packet, so the initial value enters
    // as a constant term of the first beat. The verdict then compares the
    // advanced register with a target formed here, off the register loop.
    crc32_data u_data (
        .data         (masked),
        .contribution (contribution)
    );

    crc32_advance u_start (
        .state    (32'hFFFFFFFF),
        .words    (4'd8),
        .advanced (start_term)
    );

    assign term_now = contribution ^ (beat_first ? start_term : 32'd0);

    // Residue by last valid word
    always @(*) begin
        if (beat_words[7]) begin
            residue = RESIDUE_8;
        end else if (beat_words[6]) begin
            residue = RESIDUE_7;
        end else if (beat_words[5]) begin
            residue = RESIDUE_6;
        end else if (beat_words[4]) begin
            residue = RESIDUE_5;
        end else if (beat_words[3]) begin
            residue = RESIDUE_4;
        end else if (beat_words[2]) begin
            residue = RESIDUE_3;
        end else if (beat_words[1]) begin
            residue = RESIDUE_2;
        end else begin
            residue = RESIDUE_1;
        end
    end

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
        term      <= term_now;
        target    <= term_now ^ residue;
        term_last <= beat_last;
    end

    // ------------------------------------------------------------------------
    // Register update and verdict
    // ------------------------------------------------------------------------
    crc32_advance u_advance (
        .state    (state),
        .words    (4'd8),
        .advanced (advanced)
    );

    clock_gate u_state_gate (
        .clk         (clk),
        .enable      (term_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (state_clk)
    );

    always @(posedge state_clk) begin
        if (rst | term_last) begin
            state <= 32'd0;
        end else begin
            state <= advanced ^ term;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            check_valid <= 1'b0;
            check_good  <= 1'b0;
        end else begin
            check_valid <= term_valid & term_last;
            if (term_valid & term_last) begin
                check_good <= advanced == target;
            end
        end
    end

endmodule
