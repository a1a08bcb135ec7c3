// ----------------------------------------------------------------------------
// four_state_tb.v  Unknown control outputs after reset, in four states
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module four_state_tb;

    reg          clk;
    reg          rst_n;
    reg          ref_clk;
    reg          ref_rst_n;
    reg          sink_ready;
    reg          judging;
    integer      unknown_cycles;
    integer      checked_cycles;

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

    // Idle inputs
    eoib_slice dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .ref_clk       (ref_clk),
        .ref_rst_n     (ref_rst_n),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (16'd0),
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
        .eth_tx_tready (sink_ready),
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
        .ib_tx_tready  (sink_ready)
    );

    // Clocks
    initial begin
        clk = 1'b0;
        forever #0.5 clk = ~clk;
    end

    initial begin
        ref_clk = 1'b0;
        forever #3.2 ref_clk = ~ref_clk;
    end

    // Control outputs
    task check_signal(input [255:0] name, input [31:0] value, input integer width);
        integer i;
        reg     unknown;
        begin
            unknown = 1'b0;
            for (i = 0; i < width; i = i + 1)
                if (value[i] === 1'bx || value[i] === 1'bz)
                    unknown = 1'b1;
            if (unknown) begin
                case (width)
                    1:       $display("FOUR-STATE UNKNOWN %0s = %b at %0.1f ns", name, value[0], $realtime);
                    16:      $display("FOUR-STATE UNKNOWN %0s = %b at %0.1f ns", name, value[15:0], $realtime);
                    default: $display("FOUR-STATE UNKNOWN %0s = %b at %0.1f ns", name, value, $realtime);
                endcase
                unknown_cycles = unknown_cycles + 1;
            end
        end
    endtask

    always @(negedge clk) begin
        if (judging) begin
            checked_cycles = checked_cycles + 1;
            check_signal("eth_rx_tready", eth_rx_tready, 1);
            check_signal("ib_rx_tready",  ib_rx_tready,  1);
            check_signal("eth_tx_tvalid", eth_tx_tvalid, 1);
            check_signal("eth_tx_tlast",  eth_tx_tlast,  1);
            check_signal("eth_tx_tuser",  eth_tx_tuser,  1);
            check_signal("eth_tx_tkeep",  eth_tx_tkeep,  32);
            check_signal("ib_tx_tvalid",  ib_tx_tvalid,  1);
            check_signal("ib_tx_tlast",   ib_tx_tlast,   1);
            check_signal("ib_tx_tuser",   ib_tx_tuser,   1);
            check_signal("ib_tx_tkeep",   ib_tx_tkeep,   32);
            check_signal("scan_out",      scan_out,      16);
        end
    end

    // Reset sequence
    // rst_n falls between edges, so edge 3 after it is the first at which
    // the control registers take their reset values. Judging starts after it.
    initial begin
        rst_n          = 1'b1;
        ref_rst_n      = 1'b1;
        sink_ready     = 1'b0;
        judging        = 1'b0;
        unknown_cycles = 0;
        checked_cycles = 0;

        #2.2;
        rst_n     = 1'b0;
        ref_rst_n = 1'b0;
        repeat (3) @(posedge clk);
        #0.1;
        judging = 1'b1;

        repeat (20) @(posedge clk);
        @(negedge ref_clk);
        ref_rst_n = 1'b1;
        repeat (4) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;

        // Clearing, ready and the closing beats, first held, then taken
        repeat (300) @(posedge clk);
        sink_ready = 1'b1;
        repeat (40) @(posedge clk);

        if (unknown_cycles == 0 && checked_cycles > 300)
            $display("FOUR-STATE PASS %0d cycles checked", checked_cycles);
        else
            $display("FOUR-STATE FAIL %0d unknown findings in %0d cycles checked", unknown_cycles, checked_cycles);
        $finish;
    end

endmodule
