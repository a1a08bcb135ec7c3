// ----------------------------------------------------------------------------
// decap_align.v  Header strip, pad trim and bad mark for frames
// ----------------------------------------------------------------------------
module decap_align (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         in_valid,
    output wire         in_ready,
    input  wire [255:0] in_data,
    input  wire         in_first,
    input  wire         in_last,
    input  wire         in_grh,
    input  wire [11:0]  in_length,
    input  wire         end_valid,
    input  wire         end_bad,

    output wire         out_valid,
    input  wire         out_ready,
    output wire [255:0] out_data,
    output wire [31:0]  out_keep,
    output wire [0:0]   out_user,
    output wire         out_last
);

    // ------------------------------------------------------------------------
    // Byte count and carry
    // ------------------------------------------------------------------------
    // With a GRH, bytes 8 to 31 are carried into the next beat. A packet that
    // ends with carried bytes left sends one extra beat from the carry.
    reg  [11:0]  remaining;
    reg          shifted;
    reg          flush;
    reg  [191:0] carry;
    reg          main_valid;
    reg  [255:0] main_data;
    reg  [31:0]  main_keep;
    reg          main_last;
    wire         main_free;
    wire         take;
    wire         flush_go;
    wire         shifted_now;
    wire [11:0]  remaining_now;
    wire [11:0]  remaining_next;
    wire         wanted;
    wire         emit;
    wire [255:0] emit_data;
    wire [31:0]  emit_keep;
    wire         emit_last;
    wire         carry_clk;
    wire         main_clk;
    wire         verdict_ready;

    // The egress port has its own skid entry and a registered ready, so
    // this register alone holds the beat that waits for its verdict. Beats
    // that only carry pad and ICRC are taken even while it is full, because
    // the verdict it waits for comes after them.
    assign main_free = ~main_valid | (out_valid & out_ready);
    assign in_ready  = ~flush & (main_free | ~wanted);
    assign take      = in_valid & in_ready;
    assign flush_go  = flush & main_free;

    // A flush leaves the input untaken, so a first beat waiting there must
    // not reach the count or the lane select
    assign shifted_now    = in_first & ~flush ? in_grh    : shifted;
    assign remaining_now  = in_first & ~flush ? in_length : remaining;
    assign remaining_next = remaining_now > 12'd32 ? remaining_now - 12'd32 : 12'd0;

    // Lane select and keep
    assign wanted    = remaining_now != 12'd0 & ~(shifted_now & in_first);
    assign emit      = flush_go | (take & wanted);
    assign emit_data = shifted_now ? {in_data[63:0], carry} : in_data;
    assign emit_last = remaining_now <= 12'd32;

    genvar i;
    generate
        for (i = 0; i < 32; i = i + 1) begin : lanes
            assign emit_keep[i] = remaining_now > i;
        end
    endgenerate

    // Count and flush
    always @(posedge clk) begin
        if (rst) begin
            remaining <= 12'd0;
            shifted   <= 1'b0;
            flush     <= 1'b0;
        end else begin
            if (flush_go) begin
                remaining <= 12'd0;
                flush     <= 1'b0;
            end else if (take) begin
                shifted <= shifted_now;
                if (shifted_now & in_first) begin
                    remaining <= remaining_now;
                    flush     <= in_last;
                end else begin
                    remaining <= remaining_next;
                    flush     <= in_last & shifted_now & remaining_next != 12'd0;
                end
            end
        end
    end

    clock_gate u_carry_gate (
        .clk         (clk),
        .enable      (take & shifted_now),
        .test_enable (scan_en),
        .gated_clk   (carry_clk)
    );

    always @(posedge carry_clk) begin
        carry <= in_data[255:64];
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (rst) begin
            main_valid <= 1'b0;
        end else if (main_free) begin
            main_valid <= emit;
        end
    end

    clock_gate u_main_gate (
        .clk         (clk),
        .enable      (emit),
        .test_enable (scan_en),
        .gated_clk   (main_clk)
    );

    always @(posedge main_clk) begin
        main_data <= emit_data;
        main_keep <= emit_keep;
        main_last <= emit_last;
    end

    // ------------------------------------------------------------------------
    // Verdicts
    // ------------------------------------------------------------------------
    // One entry per forwarded packet
    reg  [3:0] verdict_bad;
    reg  [1:0] verdict_write;
    reg  [1:0] verdict_read;
    reg  [2:0] verdict_count;
    wire       verdict_pop;

    assign verdict_ready = verdict_count != 3'd0;
    assign verdict_pop   = out_valid & out_ready & main_last;

    always @(posedge clk) begin
        if (rst) begin
            verdict_bad   <= 4'd0;
            verdict_write <= 2'd0;
            verdict_read  <= 2'd0;
            verdict_count <= 3'd0;
        end else begin
            if (end_valid) begin
                verdict_bad[verdict_write] <= end_bad;
                verdict_write              <= verdict_write + 2'd1;
            end
            if (verdict_pop) begin
                verdict_read <= verdict_read + 2'd1;
            end
            if (end_valid & ~verdict_pop) begin
                verdict_count <= verdict_count + 3'd1;
            end else if (~end_valid & verdict_pop) begin
                verdict_count <= verdict_count - 3'd1;
            end
        end
    end

    // Last beat waits for its verdict
    assign out_valid   = main_valid & (~main_last | verdict_ready);
    assign out_data    = main_data;
    assign out_keep    = main_keep;
    assign out_last    = main_last;
    assign out_user[0] = main_last & verdict_bad[verdict_read];

endmodule
