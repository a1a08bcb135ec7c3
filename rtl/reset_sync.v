// ----------------------------------------------------------------------------
// reset_sync.v  Reset synchronizer with timed active-high output
// ----------------------------------------------------------------------------
module reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output reg  rst
);

    wire async_rst_n;
    wire released;
    wire held;
    reg  rst_stage;

    // Scan holds the asynchronous stages out of reset and drives rst from
    // the pin through the plain flops below.
    assign async_rst_n = rst_n | test_mode;

    // Asynchronous assert, synchronous release
    DFFASRHQNx1_ASAP7_75t_L u_first (
        .CLK    (clk),
        .D      (1'b0),
        .RESETN (1'b1),
        .SETN   (async_rst_n),
        .QN     (released)
    );

    DFFASRHQNx1_ASAP7_75t_L u_second (
        .CLK    (clk),
        .D      (released),
        .RESETN (async_rst_n),
        .SETN   (1'b1),
        .QN     (held)
    );

    // Timed stages
    always @(posedge clk) begin
        rst_stage <= test_mode ? ~rst_n : held;
        rst       <= rst_stage;
    end

endmodule
