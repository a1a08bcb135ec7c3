// ----------------------------------------------------------------------------
// clock_gate.v  Integrated clock gate for load-enabled data registers
// ----------------------------------------------------------------------------
module clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    ICGx1_ASAP7_75t_L u_cell (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (test_enable),
        .GCLK (gated_clk)
    );

endmodule
