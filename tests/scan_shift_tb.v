// ----------------------------------------------------------------------------
// scan_shift_tb.v  Shift patterns through every scan chain
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_tb;

    localparam DEPTH = 8192;

    reg          clk;
    reg          ref_clk;
    reg  [15:0]  scan_in;
    reg  [15:0]  patterns [0:DEPTH-1];
    reg  [1023:0] pattern_file;
    integer      cycles;
    integer      cycle;

    wire         eth_rx_tready;
    wire [255:0] eth_tx_tdata;
    wire [31:0]  eth_tx_tkeep;
    wire [0:0]   eth_tx_tuser;
    wire         eth_tx_tlast;
    wire         eth_tx_tvalid;
    wire         ib_rx_tready;
    wire [255:0] ib_tx_tdata;
    wire [31:0]  ib_tx_tkeep;
    wire [0:0]   ib_tx_tuser;
    wire         ib_tx_tlast;
    wire         ib_tx_tvalid;
    wire [15:0]  scan_out;

    // Shift mode, idle data inputs
    eoib_slice dut (
        .clk           (clk),
        .rst_n         (1'b1),
        .ref_clk       (ref_clk),
        .ref_rst_n     (1'b1),
        .test_mode     (1'b1),
        .scan_en       (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .eth_rx_tdata  (256'd0),
        .eth_rx_tkeep  (32'd0),
        .eth_rx_tuser  (22'd0),
        .eth_rx_tlast  (1'b0),
        .eth_rx_tvalid (1'b0),
        .eth_rx_tready (eth_rx_tready),
        .eth_tx_tdata  (eth_tx_tdata),
        .eth_tx_tkeep  (eth_tx_tkeep),
        .eth_tx_tuser  (eth_tx_tuser),
        .eth_tx_tlast  (eth_tx_tlast),
        .eth_tx_tvalid (eth_tx_tvalid),
        .eth_tx_tready (1'b0),
        .ib_rx_tdata   (256'd0),
        .ib_rx_tkeep   (32'd0),
        .ib_rx_tlast   (1'b0),
        .ib_rx_tvalid  (1'b0),
        .ib_rx_tready  (ib_rx_tready),
        .ib_tx_tdata   (ib_tx_tdata),
        .ib_tx_tkeep   (ib_tx_tkeep),
        .ib_tx_tuser   (ib_tx_tuser),
        .ib_tx_tlast   (ib_tx_tlast),
        .ib_tx_tvalid  (ib_tx_tvalid),
        .ib_tx_tready  (1'b0)
    );

    // Shift cycle of 10 ns
    // scan_in changes at 0 and scan_out is sampled at 1, ahead of the clk
    // edge at 3 and the ref_clk edge at 5. The sample of cycle k therefore
    // holds the chain state after k edges.
    initial begin
        if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)) begin
            $display("SHIFT ERROR missing +patterns or +cycles");
            $finish;
        end
        if (cycles > DEPTH) begin
            $display("SHIFT ERROR %0d cycles exceed the depth of %0d", cycles, DEPTH);
            $finish;
        end
        $readmemh(pattern_file, patterns, 0, cycles - 1);

        clk     = 1'b0;
        ref_clk = 1'b0;
        scan_in = 16'd0;
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            scan_in = patterns[cycle];
            #1;
            $display("SHIFT %0d %b", cycle, scan_out);
            #2;
            clk = 1'b1;
            #2;
            ref_clk = 1'b1;
            #3;
            clk = 1'b0;
            #1;
            ref_clk = 1'b0;
            #1;
        end
        $display("SHIFT DONE %0d", cycles);
        $finish;
    end

endmodule
