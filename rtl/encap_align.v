// ----------------------------------------------------------------------------
// encap_align.v  Header and payload merge with ICRC insertion
// ----------------------------------------------------------------------------

module encap_align (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         result_next,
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
    output wire         payload_wait,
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

    reg        busy;
    reg        in_unicast;
    reg        in_flood;
    reg        in_response;
    reg        in_discard;
    reg        beat_one;
    reg        beat_two;
    reg        final_beat;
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

    // A response takes only a gap with no frame waiting or due next cycle,
    // so it never delays a frame that encap_parse has admitted.
    wire start_response = ~busy & response_valid & ~frame_valid & ~result_next;
    wire start_frame    = ~busy & frame_valid & ~frame_drop;
    wire start_drop     = ~busy & frame_valid & frame_drop;

    wire flood_header  = in_flood & beat_one;
    wire flood_payload = in_flood & ~beat_one;
    wire needs_payload = (in_unicast | flood_payload) & ~payload_done;
    wire payload_used  = needs_payload & payload_valid;

    wire emit_busy = in_response | ((in_unicast | in_flood) & ~(needs_payload & ~payload_valid));
    wire emit      = start_response | start_frame | emit_busy;

    assign payload_take  = advance & (payload_used | (in_discard & payload_valid));

    // The frame in hand stands still while its next payload beat is missing
    assign payload_wait  = (needs_payload | in_discard) & ~payload_valid;
    assign frame_take    = advance & ((start_frame & ~frame_flood) | start_drop |
                                      (flood_payload & beat_two & payload_valid));
    assign response_take = advance & in_response;

    // When nothing starts, the merge register is not loaded, so the first
    // beat is chosen by frame_valid alone.
    wire [255:0] first_beat = frame_valid ? header_beat0 : response_beat0;

    // Flood payload sits 8 bytes into the beat, behind the header tail or the
    // last 8 bytes of the previous payload beat.
    wire [63:0]  flood_low  = beat_two ? header_tail : previous;
    wire [191:0] flood_high = payload_done ? 192'd0 : payload_data[191:0];

    wire [255:0] merged =
        ({256{~busy}}                      & first_beat) |
        ({256{in_response}}                & response_beat1) |
        ({256{in_unicast & ~payload_done}} & payload_data) |
        ({256{flood_header}}               & header_beat1) |
        ({256{flood_payload}}              & {flood_high, flood_low});

    wire is_last    = busy & final_beat;
    wire merged_bad = frame_bad | (payload_used & payload_bad);

    // ========================================================================
    // Frame state
    // ========================================================================

    wire [7:0] beat_next = beat + 8'd1;

    always @(posedge clk) begin
        if (rst) begin
            busy            <= 1'b0;
            in_unicast      <= 1'b0;
            in_flood        <= 1'b0;
            in_response     <= 1'b0;
            in_discard      <= 1'b0;
            beat_one        <= 1'b0;
            beat_two        <= 1'b0;
            final_beat      <= 1'b0;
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
                    busy        <= 1'b1;
                    in_response <= 1'b1;
                    beat_one    <= 1'b1;
                    final_beat  <= 1'b1;
                    beat        <= 8'd1;
                    last_words  <= 3'd7;
                    frame_bad   <= 1'b0;
                end else if (start_frame) begin
                    busy         <= 1'b1;
                    in_flood     <= frame_flood;
                    in_unicast   <= ~frame_flood;
                    beat_one     <= 1'b1;
                    final_beat   <= (frame_last_index == 8'd1);
                    beat         <= 8'd1;
                    last_index   <= frame_last_index;
                    last_words   <= frame_last_words;
                    payload_done <= 1'b0;
                    frame_bad    <= 1'b0;
                end else if (start_drop) begin
                    busy       <= 1'b1;
                    in_discard <= 1'b1;
                end else if (in_discard) begin
                    if (payload_valid & payload_last) begin
                        busy       <= 1'b0;
                        in_discard <= 1'b0;
                    end
                end else if (busy & emit_busy) begin
                    beat       <= beat_next;
                    beat_one   <= 1'b0;
                    beat_two   <= beat_one;
                    final_beat <= (beat_next == last_index);
                    if (final_beat) begin
                        busy        <= 1'b0;
                        in_unicast  <= 1'b0;
                        in_flood    <= 1'b0;
                        in_response <= 1'b0;
                    end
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
    // Merge stage
    // ========================================================================

    reg         merge_valid;
    reg         merge_first;
    reg         merge_second;
    reg         merge_grh;
    reg         merge_last;
    reg         merge_bad;
    reg  [2:0]  merge_words;
    reg  [3:0]  merge_count;
    reg  [255:0] merge_data;

    wire merge_clk;

    clock_gate merge_gate (
        .clk         (clk),
        .enable      (advance & emit),
        .test_enable (scan_en),
        .gated_clk   (merge_clk)
    );

    always @(posedge merge_clk) begin
        merge_data <= merged;
    end

    always @(posedge clk) begin
        if (rst) begin
            merge_valid  <= 1'b0;
            merge_first  <= 1'b0;
            merge_second <= 1'b0;
            merge_grh    <= 1'b0;
            merge_last   <= 1'b0;
            merge_bad    <= 1'b0;
            merge_words  <= 3'd0;
            merge_count  <= 4'd0;
        end else if (advance) begin
            merge_valid  <= emit;
            merge_first  <= ~busy;
            merge_second <= flood_header;
            merge_grh    <= ~busy & frame_flood & frame_valid | in_flood;
            merge_last   <= emit & is_last;
            merge_bad    <= emit & is_last & merged_bad;
            merge_words  <= last_words;
            merge_count  <= is_last ? {1'b0, last_words} : 4'd8;
        end
    end

    // ========================================================================
    // ICRC stage
    // ========================================================================

    wire [31:0] icrc;

    icrc_generate icrc_unit (
        .clk         (clk),
        .rst         (rst),
        .stall       (~advance),
        .beat_valid  (merge_valid),
        .beat_data   (merge_data),
        .beat_first  (merge_first),
        .beat_second (merge_second),
        .beat_grh    (merge_grh),
        .beat_last   (merge_last),
        .beat_words  (merge_count),
        .icrc        (icrc)
    );

    // The ICRC goes into the zero slot of the last beat
    wire [255:0] inserted;

    genvar w;
    generate
        for (w = 0; w < 8; w = w + 1) begin : slot
            wire here = merge_last & (merge_words == w);
            assign inserted[32*w +: 32] = merge_data[32*w +: 32] | ({32{here}} & icrc);
        end
    endgenerate

    wire out_clk;

    clock_gate out_gate (
        .clk         (clk),
        .enable      (advance & merge_valid),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always @(posedge out_clk) begin
        out_data <= inserted;
    end

    always @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
            out_last  <= 1'b0;
            out_bad   <= 1'b0;
        end else if (advance) begin
            out_valid <= merge_valid;
            out_last  <= merge_last;
            out_bad   <= merge_bad;
        end
    end

endmodule
