// ----------------------------------------------------------------------------
// sync_bit.v  Two-flop synchronizer for one level signal
// ----------------------------------------------------------------------------
module sync_bit (
    input  wire clk,
    input  wire rst_n,
    input  wire d,
    output wire q
);

    wire first_n;

    // The cells only have an inverted output. The first stage resets its Q
    // and the second sets its Q, so q is 0 in reset and follows d without an
    // inverter between the stages.
    DFFASRHQNx1_ASAP7_75t_L u_first (
        .CLK    (clk),
        .D      (d),
        .RESETN (rst_n),
        .SETN   (1'b1),
        .QN     (first_n)
    );

    DFFASRHQNx1_ASAP7_75t_L u_second (
        .CLK    (clk),
        .D      (first_n),
        .RESETN (1'b1),
        .SETN   (rst_n),
        .QN     (q)
    );

endmodule
