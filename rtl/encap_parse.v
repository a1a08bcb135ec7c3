// ----------------------------------------------------------------------------
// encap_parse.v  Frame admission, lookup request and payload queue
// ----------------------------------------------------------------------------

module encap_parse #(
    parameter PAYLOAD_DEPTH = 6,
    parameter FRAME_CREDITS = 3
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire [11:0]  cfg_max_frame,

    input  wire         in_valid,
    output wire         in_ready,
    output wire         start_open,
    input  wire [255:0] in_data,
    input  wire [21:0]  in_user,
    input  wire         in_last,

    output reg          lookup_valid,
    output reg  [55:0]  lookup_key,
    output reg  [8:0]   lookup_index,
    output reg  [9:0]   lookup_words,
    output reg  [1:0]   lookup_pad,
    input  wire         frame_taken,
    input  wire         result_valid,
    input  wire         result_flood,
    input  wire         response_waiting,
    input  wire         output_ready,
    input  wire         payload_wait,
    input  wire         drain_due,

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
    reg         final_next;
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

    assign in_ready = (mode == DISCARD) | (((mode == IDLE) | (mode == PASS)) & queue_space);

    wire take       = in_valid & in_ready;
    wire first_take = take & (mode == IDLE);
    wire issue      = first_take & ~length_bad;
    wire pad_push   = (mode == PAD) & queue_space;
    wire frame_push = (take & (mode == PASS)) | pad_push;
    wire beat_push  = issue | frame_push;

    // Bytes left in the frame, this beat included
    wire [12:0] left_now   = (mode == IDLE) ? length[12:0] : remaining;
    wire        final_beat = (mode == IDLE) ? (length[12:0] <= 13'd32) : final_next;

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
            mode       <= IDLE;
            remaining  <= 13'd0;
            final_next <= 1'b0;
        end else begin
            // The beat after this one ends the frame
            if (first_take | frame_push)
                final_next <= (left_now <= 13'd64);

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

    // Packet beats less one: (L + 35) / 32 unicast, (L + 75) / 32 flooded
    wire [13:0] length_rounded = length + 14'd3;
    wire [13:0] unicast_sum    = length + 14'd35;
    wire [13:0] flood_sum      = length + 14'd75;

    reg  [7:0]  lookup_unicast_less;
    reg  [7:0]  lookup_flood_less;

    always @(posedge lookup_clk) begin
        lookup_key          <= key;
        lookup_index        <= table_index(key);
        lookup_words        <= length_rounded[11:2];
        lookup_pad          <= 2'd0 - length[1:0];
        lookup_unicast_less <= unicast_sum[12:5];
        lookup_flood_less   <= flood_sum[12:5];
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
    // Frame admission
    // ========================================================================

    // The backlog is the number of cycles until encap_align has sent every
    // frame taken before the last cycle. A frame whose lookup is out counts
    // twice, flooded in one register and unicast in the other, until its
    // result picks one. In a cycle in which encap_align stands still, on the
    // ib_tx_ buffer or on a payload beat that has not arrived, the count
    // holds, and a frame added then counts one cycle more, because every
    // admitted packet leaves a cycle later.
    reg  [7:0] backlog_flood;
    reg  [7:0] backlog_unicast;
    reg        fits_flood;
    reg        fits_unicast;
    reg        response_seen;

    wire stall          = ~output_ready | payload_wait;
    wire unicast_result = result_valid & ~result_flood;
    wire flood_result   = result_valid & result_flood;

    // Both counts a cycle on, with or without the frame taken in the last
    // cycle, which starts three or more cycles later. The result selects
    // among them last, so that no adder follows it.
    wire [7:0] flood_start   = (backlog_flood < 8'd3) ? 8'd3 : backlog_flood;
    wire [7:0] unicast_start = (backlog_unicast < 8'd3) ? 8'd3 : backlog_unicast;
    wire [7:0] flood_later   = (backlog_flood == 8'd0) | stall ? backlog_flood : (backlog_flood - 8'd1);
    wire [7:0] unicast_later = (backlog_unicast == 8'd0) | stall ? backlog_unicast : (backlog_unicast - 8'd1);

    wire [7:0] flood_with_flooded   = flood_start + lookup_flood_less + {7'd0, stall};
    wire [7:0] unicast_with_flooded = unicast_start + lookup_flood_less + {7'd0, stall};
    wire [7:0] flood_with_unicast   = flood_start + lookup_unicast_less + {7'd0, stall};
    wire [7:0] unicast_with_unicast = unicast_start + lookup_unicast_less + {7'd0, stall};

    wire [7:0] backlog_flood_next   = lookup_valid ? (unicast_result ? unicast_with_flooded : flood_with_flooded) :
                                      (unicast_result ? unicast_later : flood_later);
    wire [7:0] backlog_unicast_next = lookup_valid ? (unicast_result ? unicast_with_unicast : flood_with_unicast) :
                                      (flood_result ? flood_later : unicast_later);

    wire [7:0] backlog_now         = unicast_result ? backlog_unicast : backlog_flood;
    wire [7:0] backlog_unicast_now = flood_result ? backlog_flood : backlog_unicast;

    // Flooded packets of 3, 4 and 5 beats
    wire flood_three_beats = (length <= 14'd20);
    wire flood_four_beats  = (length <= 14'd52);
    wire flood_five_beats  = (length <= 14'd84);

    // A frame taken now, not yet in the backlog, must end within 8 cycles of
    // the next cycle for the next decision to pass
    wire joins_flood   = (flood_three_beats & (backlog_now <= 8'd6)) |
                         (flood_four_beats  & (backlog_now <= 8'd5)) |
                         (flood_five_beats  & (backlog_now <= 8'd4));
    wire joins_unicast = (flood_three_beats & (backlog_unicast_now <= 8'd6)) |
                         (flood_four_beats  & (backlog_unicast_now <= 8'd5)) |
                         (flood_five_beats  & (backlog_unicast_now <= 8'd4));

    always @(posedge clk) begin
        if (rst) begin
            backlog_flood   <= 8'd0;
            backlog_unicast <= 8'd0;
            fits_flood      <= 1'b1;
            fits_unicast    <= 1'b1;
            response_seen   <= 1'b0;
        end else begin
            backlog_flood   <= backlog_flood_next;
            backlog_unicast <= backlog_unicast_next;
            fits_flood      <= issue ? joins_flood & ~stall : (backlog_flood_next <= 8'd8);
            fits_unicast    <= issue ? joins_unicast & ~stall : (backlog_unicast_next <= 8'd8);
            response_seen   <= response_waiting;
        end
    end

    // Start gate, two cycles ahead of the take
    // The next first beat must be taken at once, start on ib_tx_ within 6
    // cycles of its take and keep the three-cycle lookup slot. The gate also
    // stays shut while the ib_tx_ buffer has beats to drain ahead of the
    // frame, and opens while ib_tx_ stalls, so that the banks take the stall.
    wire frame_ends = ((mode == PASS) & take & final_next & in_last) |
                      ((mode == PAD) & pad_push & final_next) |
                      ((mode == DISCARD) & take & in_last);
    wire idle_after = (mode == IDLE) | frame_ends;
    wire room       = ({1'b0, payload_count} + {4'd0, frame_push} - {4'd0, payload_take}) < PAYLOAD_DEPTH;
    wire credit     = (outstanding < FRAME_CREDITS);
    wire fits       = unicast_result ? fits_unicast : fits_flood;

    assign start_open = ~first_take & idle_after & room & credit & fits & ~response_seen & ~drain_due;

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
