// ----------------------------------------------------------------------------
// bad_cells.v  Netlist with three cell-list violations
// ----------------------------------------------------------------------------
module bad_cells (
    clk,
    ref_clk,
    a,
    y
);
    input clk;
    input ref_clk;
    input [8:0] a;
    output [1:0] y;

    wire clk_buffered;
    wire ref_clk_buffered;
    wire nand_out;
    wire wide_out;
    wire q_n;

    // Fractional drive
    NAND2xp5_ASAP7_75t_L u_nand (
        .A (a[0]),
        .B (a[1]),
        .Y (nand_out)
    );

    // Nine-input AND-OR
    AO333x1_ASAP7_75t_L u_wide (
        .A1 (a[0]),
        .A2 (a[1]),
        .A3 (a[2]),
        .B1 (a[3]),
        .B2 (a[4]),
        .B3 (a[5]),
        .C1 (a[6]),
        .C2 (a[7]),
        .C3 (a[8]),
        .Y  (wide_out)
    );

    // SLVT buffer in the core clock tree
    BUFx4_ASAP7_75t_SL u_clock_buffer (
        .A (clk),
        .Y (clk_buffered)
    );

    BUFx4_ASAP7_75t_L u_ref_clock_buffer (
        .A (ref_clk),
        .Y (ref_clk_buffered)
    );

    DFFHQNx1_ASAP7_75t_L u_flop (
        .CLK (clk_buffered),
        .D   (nand_out),
        .QN  (q_n)
    );

    DFFHQNx1_ASAP7_75t_L u_ref_flop (
        .CLK (ref_clk_buffered),
        .D   (wide_out),
        .QN  (y[1])
    );

    assign y[0] = q_n;

endmodule
