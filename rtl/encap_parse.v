// ----------------------------------------------------------------------------
// encap_parse.v  Frame length check, lookup request and payload queue
// ----------------------------------------------------------------------------

module encap_parse #(
    parameter PAYLOAD_DEPTH = 4,
    parameter FRAME_CREDITS = 3
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire [11:0]  cfg_max_frame,

    input  wire         in_valid,
    output wire         in_ready,
    input  wire [255:0] in_data,
    input  wire [21:0]  in_user,
    input  wire         in_last,

    output reg          lookup_valid,
    output reg  [55:0]  lookup_key,
    output reg  [8:0]   lookup_index,
    output reg  [9:0]   lookup_words,
    output reg  [1:0]   lookup_pad,
    input  wire         frame_taken,

    output wire         payload_valid,
    input  wire         payload_take,
    output wire [255:0] payload_data,
    output wire         payload_last,
    output wire         payload_bad,

    output reg          event_encap_drop_length
);

    `include "eoib_defs.vh"

    localparam [1:0] IDLE    = 2'd0;
    localparam [1:0] PASS    = 2'd1;
    localparam [1:0] PAD     = 2'd2;
    localparam [1:0] DISCARD = 2'd3;

    reg  [1:0]  mode;
    reg  [12:0] remaining;
    reg  [3:0]  payload_count;
    reg  [2:0]  outstanding;

    // First beat fields
    wire [13:0] length = in_user[13:0];
    wire [7:0]  hub    = in_user[21:14];
    wire        length_bad = (length < 14'd14) | (length > {2'b00, cfg_max_frame});

    wire [47:0] mac = {in_data[7:0], in_data[15:8], in_data[23:16],
                       in_data[31:24], in_data[39:32], in_data[47:40]};
    wire [55:0] key = {hub, mac};

    // Flow control
    wire queue_space = (payload_count < PAYLOAD_DEPTH);
    wire credit      = (outstanding < FRAME_CREDITS);

    assign in_ready = (mode == DISCARD) |
                      ((mode == PASS) & queue_space) |
                      ((mode == IDLE) & queue_space & credit);

    wire take       = in_valid & in_ready;
    wire first_take = take & (mode == IDLE);
    wire issue      = first_take & ~length_bad;
    wire pad_push   = (mode == PAD) & queue_space;
    wire beat_push  = issue | (take & (mode == PASS)) | pad_push;

    // Bytes left in the frame, this beat included
    wire [12:0] left_now  = (mode == IDLE) ? length[12:0] : remaining;
    wire        final_beat = (left_now <= 13'd32);

    // Zero every byte past the frame length
    wire [255:0] byte_mask;

    genvar b;
    generate
        for (b = 0; b < 32; b = b + 1) begin : mask_bytes
            assign byte_mask[8*b +: 8] = {8{(left_now[12:5] != 8'd0) | (left_now[4:0] > b)}};
        end
    endgenerate

    wire [255:0] push_data = (mode == PAD) ? 256'd0 : (in_data & byte_mask);
    wire         push_bad  = final_beat & ((mode == PAD) | ~in_last);

    // Frame state
    always @(posedge clk) begin
        if (rst) begin
            mode      <= IDLE;
            remaining <= 13'd0;
        end else begin
            case (mode)
                IDLE: begin
                    if (first_take) begin
                        remaining <= length[12:0] - 13'd32;
                        if (length_bad)
                            mode <= in_last ? IDLE : DISCARD;
                        else if (final_beat)
                            mode <= in_last ? IDLE : DISCARD;
                        else
                            mode <= in_last ? PAD : PASS;
                    end
                end
                PASS: begin
                    if (take) begin
                        remaining <= remaining - 13'd32;
                        if (final_beat)
                            mode <= in_last ? IDLE : DISCARD;
                        else if (in_last)
                            mode <= PAD;
                    end
                end
                PAD: begin
                    if (pad_push) begin
                        remaining <= remaining - 13'd32;
                        if (final_beat)
                            mode <= IDLE;
                    end
                end
                default: begin
                    if (take & in_last)
                        mode <= IDLE;
                end
            endcase
        end
    end

    // Lookup request
    wire lookup_clk;

    clock_gate lookup_gate (
        .clk         (clk),
        .enable      (issue),
        .test_enable (scan_en),
        .gated_clk   (lookup_clk)
    );

    wire [13:0] length_rounded = length + 14'd3;

    always @(posedge lookup_clk) begin
        lookup_key   <= key;
        lookup_index <= table_index(key);
        lookup_words <= length_rounded[11:2];
        lookup_pad   <= 2'd0 - length[1:0];
    end

    always @(posedge clk) begin
        if (rst) begin
            lookup_valid            <= 1'b0;
            event_encap_drop_length <= 1'b0;
            outstanding             <= 3'd0;
        end else begin
            lookup_valid            <= issue;
            event_encap_drop_length <= first_take & length_bad;
            outstanding             <= outstanding + {2'd0, issue} - {2'd0, frame_taken};
        end
    end

    // ========================================================================
    // Payload queue, entry 0 at the head
    // ========================================================================

    wire [257:0] entry [0:PAYLOAD_DEPTH];
    wire [3:0]   push_slot = payload_count - {3'd0, payload_take};

    assign entry[PAYLOAD_DEPTH] = {push_bad, final_beat, push_data};

    genvar i;
    generate
        for (i = 0; i < PAYLOAD_DEPTH; i = i + 1) begin : slot
            reg  [257:0] value;
            wire         pushed = beat_push & (push_slot == i);
            wire         shifted = payload_take & (i + 1 < payload_count);
            wire         slot_clk;

            clock_gate gate (
                .clk         (clk),
                .enable      (pushed | shifted),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk) begin
                if (pushed)
                    value <= entry[PAYLOAD_DEPTH];
                else
                    value <= entry[i + 1];
            end

            assign entry[i] = value;
        end
    endgenerate

    always @(posedge clk) begin
        if (rst)
            payload_count <= 4'd0;
        else
            payload_count <= payload_count + {3'd0, beat_push} - {3'd0, payload_take};
    end

    assign payload_valid = (payload_count != 4'd0);
    assign payload_data  = entry[0][255:0];
    assign payload_last  = entry[0][256];
    assign payload_bad   = entry[0][257];

endmodule
