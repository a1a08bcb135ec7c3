// ----------------------------------------------------------------------------
// age_timebase.v  Reference clock divider and tick crossing
// ----------------------------------------------------------------------------
module age_timebase (
    input  wire clk,
    input  wire rst,
    input  wire ref_clk,
    input  wire ref_rst_n,
    input  wire test_mode,
    output reg  tick
);

    wire       ref_rst;
    reg  [3:0] ref_count;
    reg        ref_toggle;
    wire       toggle_sync;
    reg        toggle_seen;

    // Reference domain
    reset_sync u_ref_reset (
        .clk       (ref_clk),
        .rst_n     (ref_rst_n),
        .test_mode (test_mode),
        .rst       (ref_rst)
    );

    always @(posedge ref_clk) begin
        if (ref_rst) begin
            ref_count  <= 4'd0;
            ref_toggle <= 1'b0;
        end else begin
            ref_count <= ref_count + 4'd1;
            if (ref_count == 4'd15) begin
                ref_toggle <= ~ref_toggle;
            end
        end
    end

    // Crossing into clk
    // The synchronizer is cleared by the timed core reset, held off in scan.
    sync_bit u_toggle_sync (
        .clk   (clk),
        .rst_n (~rst | test_mode),
        .d     (ref_toggle),
        .q     (toggle_sync)
    );

    always @(posedge clk) begin
        if (rst) begin
            toggle_seen <= 1'b0;
            tick        <= 1'b0;
        end else begin
            toggle_seen <= toggle_sync;
            tick        <= toggle_sync ^ toggle_seen;
        end
    end

endmodule
