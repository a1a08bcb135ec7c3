// ----------------------------------------------------------------------------
// packet_buffer.v  256-beat packet buffer with bank bypass
// ----------------------------------------------------------------------------

module packet_buffer #(
    parameter FORCE_LENGTH = 0
) (
    input  wire         clk,
    input  wire         rst,

    input  wire         in_valid,
    output wire         in_ready,
    input  wire [255:0] in_data,
    input  wire         in_last,
    input  wire         in_bad,

    output wire         out_valid,
    input  wire         out_ready,
    output wire [255:0] out_data,
    output wire [31:0]  out_keep,
    output wire         out_last,
    output wire         out_bad,

    output wire         drain_due
);

    // PktLen of a first beat, LRH bytes 4 and 5
    function [10:0] packet_words;
        input [255:0] beat;
        begin
            packet_words = {beat[34:32], beat[47:40]};
        end
    endfunction

    // Beats after the first, PktLen 0 taken as one beat
    function [7:0] beats_after_first;
        input [10:0] words;
        reg   [10:0] minus_one;
        begin
            minus_one = words - 11'd1;
            beats_after_first = (words == 11'd0) ? 8'd0 : minus_one[10:3];
        end
    endfunction

    wire         write_valid;
    wire         write_ready;
    wire [255:0] write_data;
    wire         write_bad;
    wire         buffer_empty;
    wire         start_open;

    // ========================================================================
    // Write side
    // ========================================================================

    generate
        if (FORCE_LENGTH != 0) begin : force_length

            reg       first;
            reg       padding;
            reg       discarding;
            reg [7:0] remaining;

            wire [7:0] expected     = beats_after_first(packet_words(in_data));
            wire       at_last      = first ? (expected == 8'd0) : (remaining == 8'd1);
            wire       pad_at_last  = (remaining == 8'd1);
            wire       write_open   = ~first | ~buffer_empty | start_open;
            wire       take         = in_valid & write_ready & ~padding & ~discarding & write_open;
            wire       pad_take     = padding & write_ready;

            // A first beat that would bypass the banks waits here for its
            // start. Any other first beat goes to the banks and is spaced as
            // it leaves them.
            assign in_ready    = discarding | (write_ready & ~padding & write_open);
            assign write_valid = padding | (in_valid & ~discarding & write_open);
            assign write_data  = padding ? 256'd0 : in_data;
            assign write_bad   = padding ? pad_at_last : (at_last & (in_bad | ~in_last));

            always @(posedge clk) begin
                if (rst) begin
                    first       <= 1'b1;
                    padding     <= 1'b0;
                    discarding  <= 1'b0;
                    remaining   <= 8'd0;
                end else begin
                    // Excess beats up to tlast
                    if (discarding & in_valid & in_last)
                        discarding <= 1'b0;

                    // Zero beats after an early tlast
                    if (pad_take) begin
                        remaining <= remaining - 8'd1;
                        if (pad_at_last) begin
                            padding <= 1'b0;
                            first   <= 1'b1;
                        end
                    end

                    if (take) begin
                        if (first)
                            remaining <= expected;
                        else
                            remaining <= remaining - 8'd1;

                        if (at_last) begin
                            first      <= 1'b1;
                            discarding <= ~in_last;
                        end else begin
                            first   <= 1'b0;
                            padding <= in_last;
                        end
                    end
                end
            end

        end else begin : pass_through

            assign in_ready    = write_ready;
            assign write_valid = in_valid;
            assign write_data  = in_data;
            assign write_bad   = in_bad;

        end
    endgenerate

    // ========================================================================
    // Banks
    // ========================================================================

    reg         draining;
    reg         read_pending;
    reg  [8:0]  count;
    reg  [7:0]  write_pointer;
    reg  [7:0]  read_pointer;
    reg  [255:0] bad_bits;

    reg          first_out;
    wire         start_held = first_out & ~start_open;
    wire         bypass     = ~draining & buffer_empty & out_ready;
    wire         bank_write;
    wire         consume    = draining & read_pending & out_ready & ~start_held;
    wire [7:0]   read_next = consume ? (read_pointer + 8'd1) : read_pointer;
    wire         bank_read = draining & (consume ? (count > 9'd1) : (count != 9'd0));

    wire [255:0] bank_data;

    assign buffer_empty = count == 9'd0;
    assign write_ready  = ~draining & ~count[8];
    assign bank_write  = write_valid & write_ready & ~bypass;

    wire       bank_enable  = bank_write | bank_read;
    wire [7:0] bank_address = draining ? read_next : write_pointer;

    sram_256x128 bank_low (
        .clk        (clk),
        .enable     (bank_enable),
        .write      (bank_write),
        .address    (bank_address),
        .write_data (write_data[127:0]),
        .read_data  (bank_data[127:0])
    );

    sram_256x128 bank_high (
        .clk        (clk),
        .enable     (bank_enable),
        .write      (bank_write),
        .address    (bank_address),
        .write_data (write_data[255:128]),
        .read_data  (bank_data[255:128])
    );

    // Bad marks beside the banks
    always @(posedge clk) begin
        if (bank_write)
            bad_bits[write_pointer] <= write_bad;
    end

    // Pointers and count
    wire [8:0] count_next = count + {8'd0, bank_write} - {8'd0, consume};

    // Held beats leave ahead of new input
    assign drain_due = draining | (~buffer_empty & out_ready);

    always @(posedge clk) begin
        if (rst) begin
            draining      <= 1'b0;
            read_pending  <= 1'b0;
            count         <= 9'd0;
            write_pointer <= 8'd0;
            read_pointer  <= 8'd0;
        end else begin
            draining      <= (count_next != 9'd0) & (draining | out_ready);
            read_pending  <= bank_read;
            count         <= count_next;
            if (bank_write)
                write_pointer <= write_pointer + 8'd1;
            read_pointer  <= read_next;
        end
    end

    // ========================================================================
    // Read side
    // ========================================================================

    reg  [7:0] remaining_out;
    reg  [2:0] last_words;

    assign out_valid = draining ? read_pending & ~start_held : write_valid & buffer_empty;
    assign out_data  = draining ? bank_data : write_data;
    assign out_bad   = draining ? bad_bits[read_pointer] : write_bad;

    wire [10:0] words_in_packet = packet_words(out_data);
    wire [7:0]  beats_in_packet = beats_after_first(words_in_packet);
    wire [2:0]  words_at_end    = first_out ? words_in_packet[2:0] : last_words;

    // The first beat is also the last for PktLen 0 to 8
    assign out_last = first_out ? (words_in_packet[10:3] == 8'd0) | (words_in_packet == 11'd8)
                                : (remaining_out == 8'd1);

    genvar w;
    generate
        for (w = 0; w < 8; w = w + 1) begin : keep_words
            assign out_keep[4*w +: 4] = {4{~out_last | (words_at_end == 3'd0) | (words_at_end > w)}};
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            first_out     <= 1'b1;
            remaining_out <= 8'd0;
            last_words    <= 3'd0;
        end else if (out_valid & out_ready) begin
            if (first_out) begin
                remaining_out <= beats_in_packet;
                last_words    <= words_in_packet[2:0];
                first_out     <= (beats_in_packet == 8'd0);
            end else begin
                remaining_out <= remaining_out - 8'd1;
                first_out     <= (remaining_out == 8'd1);
            end
        end
    end

    // ========================================================================
    // Start spacing
    // ========================================================================

    // The ib_rx_ buffer starts a packet at most every third cycle, the rate
    // at which the table engine applies learns. Starts are spaced at the
    // output, so a drain of short packets does not overflow the learn queue.
    generate
        if (FORCE_LENGTH != 0) begin : spacing

            reg [1:0] since_start;

            assign start_open = since_start == 2'd2;

            always @(posedge clk) begin
                if (rst)
                    since_start <= 2'd2;
                else if (out_valid & out_ready & first_out)
                    since_start <= 2'd0;
                else if (since_start != 2'd2)
                    since_start <= since_start + 2'd1;
            end

        end else begin : no_spacing

            assign start_open = 1'b1;

        end
    endgenerate

endmodule
