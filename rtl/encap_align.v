// ----------------------------------------------------------------------------
// encap_align.v  Header and payload merge with ICRC insertion
// ----------------------------------------------------------------------------

module encap_align (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         frame_valid,
    output wire         frame_take,
    input  wire         frame_drop,
    input  wire         frame_flood,
    input  wire [7:0]   frame_last_index,
    input  wire [2:0]   frame_last_words,
    input  wire [255:0] header_beat0,
    input  wire [255:0] header_beat1,
    input  wire [63:0]  header_tail,

    input  wire         response_valid,
    output wire         response_take,
    input  wire [255:0] response_beat0,
    input  wire [255:0] response_beat1,

    input  wire         payload_valid,
    output wire         payload_take,
    input  wire [255:0] payload_data,
    input  wire         payload_last,
    input  wire         payload_bad,

    output reg          out_valid,
    input  wire         out_ready,
    output reg  [255:0] out_data,
    output reg          out_last,
    output reg          out_bad,

    output reg          event_encap_bad
);

    localparam [1:0] UNICAST  = 2'd0;
    localparam [1:0] FLOOD    = 2'd1;
    localparam [1:0] RESPONSE = 2'd2;
    localparam [1:0] DISCARD  = 2'd3;

    reg        busy;
    reg [1:0]  kind;
    reg [7:0]  beat;
    reg [7:0]  last_index;
    reg [2:0]  last_words;
    reg        payload_done;
    reg        frame_bad;
    reg [63:0] previous;

    wire advance = out_ready;

    // ========================================================================
    // Beat selection
    // ========================================================================

    wire start_response = ~busy & response_valid;
    wire start_frame    = ~busy & ~response_valid & frame_valid & ~frame_drop;
    wire start_drop     = ~busy & ~response_valid & frame_valid & frame_drop;

    wire in_unicast  = busy & (kind == UNICAST);
    wire in_flood    = busy & (kind == FLOOD);
    wire in_response = busy & (kind == RESPONSE);
    wire in_discard  = busy & (kind == DISCARD);

    wire flood_header  = in_flood & (beat == 8'd1);
    wire flood_payload = in_flood & (beat != 8'd1);
    wire needs_payload = (in_unicast | flood_payload) & ~payload_done;

    wire payload_used = needs_payload & payload_valid;
    wire emit = start_response | start_frame | in_response |
                ((in_unicast | in_flood) & ~(needs_payload & ~payload_valid));

    wire is_last = busy & (beat == last_index);

    assign payload_take  = advance & (payload_used | (in_discard & payload_valid));
    assign frame_take    = advance & ((start_frame & ~frame_flood) | start_drop |
                                      (flood_payload & (beat == 8'd2) & payload_valid));
    assign response_take = advance & in_response;

    // Flood payload sits 8 bytes into the beat, behind the header tail or the
    // last 8 bytes of the previous payload beat.
    wire [63:0]  flood_low  = (beat == 8'd2) ? header_tail : previous;
    wire [191:0] flood_high = payload_done ? 192'd0 : payload_data[191:0];

    wire [255:0] merged =
        ({256{start_response}}                 & response_beat0) |
        ({256{start_frame}}                    & header_beat0) |
        ({256{in_response}}                    & response_beat1) |
        ({256{in_unicast & ~payload_done}}     & payload_data) |
        ({256{flood_header}}                   & header_beat1) |
        ({256{flood_payload}}                  & {flood_high, flood_low});

    wire       merged_bad   = frame_bad | (payload_used & payload_bad);
    wire [3:0] merged_words = is_last ? {1'b0, last_words} : 4'd8;

    // ========================================================================
    // Frame state
    // ========================================================================

    always @(posedge clk) begin
        if (rst) begin
            busy            <= 1'b0;
            kind            <= UNICAST;
            beat            <= 8'd0;
            last_index      <= 8'd0;
            last_words      <= 3'd0;
            payload_done    <= 1'b0;
            frame_bad       <= 1'b0;
            event_encap_bad <= 1'b0;
        end else begin
            event_encap_bad <= payload_take & payload_last & payload_bad & ~in_discard;

            if (advance) begin
                if (start_response) begin
                    busy       <= 1'b1;
                    kind       <= RESPONSE;
                    beat       <= 8'd1;
                    last_index <= 8'd1;
                    last_words <= 3'd7;
                    frame_bad  <= 1'b0;
                end else if (start_frame) begin
                    busy         <= 1'b1;
                    kind         <= frame_flood ? FLOOD : UNICAST;
                    beat         <= 8'd1;
                    last_index   <= frame_last_index;
                    last_words   <= frame_last_words;
                    payload_done <= 1'b0;
                    frame_bad    <= 1'b0;
                end else if (start_drop) begin
                    busy <= 1'b1;
                    kind <= DISCARD;
                end else if (in_discard) begin
                    if (payload_valid & payload_last)
                        busy <= 1'b0;
                end else if (busy & emit) begin
                    beat <= beat + 8'd1;
                    if (is_last)
                        busy <= 1'b0;
                    if (payload_used) begin
                        payload_done <= payload_last;
                        frame_bad    <= merged_bad;
                    end
                end
            end
        end
    end

    wire previous_clk;

    clock_gate previous_gate (
        .clk         (clk),
        .enable      (advance & payload_used & in_flood),
        .test_enable (scan_en),
        .gated_clk   (previous_clk)
    );

    always @(posedge previous_clk) begin
        previous <= payload_data[255:192];
    end

    // ========================================================================
    // ICRC over the merged beat
    // ========================================================================

    wire [31:0] icrc;

    icrc_generate icrc_unit (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .stall       (~advance),
        .beat_valid  (emit),
        .beat_data   (merged),
        .beat_first  (~busy),
        .beat_second (flood_header),
        .beat_grh    (start_frame & frame_flood | in_flood),
        .beat_last   (is_last),
        .beat_words  (merged_words),
        .icrc        (icrc)
    );

    // ========================================================================
    // Merge and ICRC stages
    // ========================================================================

    reg         merge_valid;
    reg         merge_last;
    reg         merge_bad;
    reg  [2:0]  merge_words;
    reg  [255:0] merge_data;

    wire merge_clk;
    wire out_clk;

    clock_gate merge_gate (
        .clk         (clk),
        .enable      (advance & emit),
        .test_enable (scan_en),
        .gated_clk   (merge_clk)
    );

    clock_gate out_gate (
        .clk         (clk),
        .enable      (advance & merge_valid),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always @(posedge merge_clk) begin
        merge_data <= merged;
    end

    // The ICRC slot of the last beat is zero, so the value is ORed in.
    wire [255:0] inserted;

    genvar w;
    generate
        for (w = 0; w < 8; w = w + 1) begin : slot
            wire here = merge_last & (merge_words == w);
            assign inserted[32*w +: 32] = merge_data[32*w +: 32] | ({32{here}} & icrc);
        end
    endgenerate

    always @(posedge out_clk) begin
        out_data <= inserted;
    end

    always @(posedge clk) begin
        if (rst) begin
            merge_valid <= 1'b0;
            merge_last  <= 1'b0;
            merge_bad   <= 1'b0;
            merge_words <= 3'd0;
            out_valid   <= 1'b0;
            out_last    <= 1'b0;
            out_bad     <= 1'b0;
        end else if (advance) begin
            merge_valid <= emit;
            merge_last  <= emit & is_last;
            merge_bad   <= emit & is_last & merged_bad;
            merge_words <= last_words;
            out_valid   <= merge_valid;
            out_last    <= merge_last;
            out_bad     <= merge_bad;
        end
    end

endmodule
