// ----------------------------------------------------------------------------
// icrc_generate.v  ICRC of outgoing packets, one beat per cycle
// ----------------------------------------------------------------------------

module icrc_generate (
    input  wire         clk,
    input  wire         rst,
    input  wire         stall,

    input  wire         beat_valid,
    input  wire [255:0] beat_data,
    input  wire         beat_first,
    input  wire         beat_second,
    input  wire         beat_grh,
    input  wire         beat_last,
    input  wire [3:0]   beat_words,

    output wire [31:0]  icrc
);

    // Variant fields forced to ones
    reg [255:0] variant;

    always @(*) begin
        variant = 256'd0;
        if (beat_first) begin
            variant[7:4] = 4'hF;
            if (beat_grh) begin
                variant[67:64]   = 4'hF;
                variant[95:72]   = 24'hFFFFFF;
                variant[127:120] = 8'hFF;
            end else begin
                variant[103:96]  = 8'hFF;
            end
        end
        if (beat_second & beat_grh)
            variant[167:160] = 8'hFF;
    end

    wire [255:0] masked = beat_data | variant;

    // Right-align the covered words so that the zero bytes lead
    wire [2:0]   shift     = 3'd0 - beat_words[2:0];
    wire [255:0] shifted_1 = shift[0] ? {masked[223:0], 32'd0} : masked;
    wire [255:0] shifted_2 = shift[1] ? {shifted_1[191:0], 64'd0} : shifted_1;
    wire [255:0] aligned   = shift[2] ? {shifted_2[127:0], 128'd0} : shifted_2;

    reg  [31:0] state;
    wire [31:0] data_term;

    crc32_data data_tree (
        .data         (aligned),
        .contribution (data_term)
    );

    // Register update
    wire [31:0] advanced;

    crc32_advance state_step (
        .state    (state),
        .words    (beat_words),
        .advanced (advanced)
    );

    wire [31:0] next_state = advanced ^ data_term;

    assign icrc = ~next_state;

    always @(posedge clk) begin
        if (rst)
            state <= 32'hFFFFFFFF;
        else if (beat_valid & ~stall)
            state <= beat_last ? 32'hFFFFFFFF : next_state;
    end

endmodule
