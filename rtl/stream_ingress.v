// ----------------------------------------------------------------------------
// stream_ingress.v  Stream input port register and skid buffer
// ----------------------------------------------------------------------------

module stream_ingress #(
    parameter DATA_WIDTH = 256,
    parameter KEEP_WIDTH = 32,
    parameter USER_WIDTH = 22
) (
    input  wire                  clk,
    input  wire                  rst,
    input  wire                  scan_en,
    input  wire                  hold,

    input  wire [DATA_WIDTH-1:0] tdata,
    input  wire [KEEP_WIDTH-1:0] tkeep,
    input  wire [USER_WIDTH-1:0] tuser,
    input  wire                  tlast,
    input  wire                  tvalid,
    output wire                  tready,

    output wire                  out_valid,
    input  wire                  out_ready,
    output wire [DATA_WIDTH-1:0] out_data,
    output wire [KEEP_WIDTH-1:0] out_keep,
    output wire [USER_WIDTH-1:0] out_user,
    output wire                  out_last
);

    localparam WIDTH = DATA_WIDTH + KEEP_WIDTH + USER_WIDTH + 1;

    reg              ready_q;
    reg              port_valid;
    reg  [WIDTH-1:0] port_beat;
    reg  [1:0]       skid_count;
    reg  [WIDTH-1:0] skid_head;
    reg  [WIDTH-1:0] skid_tail;

    // The reset flop is set asynchronously, so gating with it closes the port
    // in the cycle in which a reset arrives.
    assign tready = ready_q & ~rst;

    // Port register
    wire port_load = tvalid & tready;
    wire port_clk;

    clock_gate port_gate (
        .clk         (clk),
        .enable      (port_load),
        .test_enable (scan_en),
        .gated_clk   (port_clk)
    );

    always @(posedge port_clk) begin
        port_beat <= {tlast, tuser, tkeep, tdata};
    end

    always @(posedge clk) begin
        if (rst)
            port_valid <= 1'b0;
        else
            port_valid <= port_load;
    end

    // Inner side
    wire             skid_empty = (skid_count == 2'd0);
    wire [WIDTH-1:0] out_beat   = skid_empty ? port_beat : skid_head;

    assign out_valid = port_valid | ~skid_empty;
    assign out_data  = out_beat[DATA_WIDTH-1:0];
    assign out_keep  = out_beat[DATA_WIDTH +: KEEP_WIDTH];
    assign out_user  = out_beat[DATA_WIDTH + KEEP_WIDTH +: USER_WIDTH];
    assign out_last  = out_beat[WIDTH-1];

    // Skid buffer
    wire pop  = out_ready & ~skid_empty;
    wire push = port_valid & ~(skid_empty & out_ready);

    wire [1:0] count_next = skid_count + {1'b0, push} - {1'b0, pop};

    wire head_load = pop ? (push | skid_count[1]) : (push & skid_empty);
    wire tail_load = push & (count_next == 2'd2);

    wire head_clk;
    wire tail_clk;

    clock_gate head_gate (
        .clk         (clk),
        .enable      (head_load),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    clock_gate tail_gate (
        .clk         (clk),
        .enable      (tail_load),
        .test_enable (scan_en),
        .gated_clk   (tail_clk)
    );

    always @(posedge head_clk) begin
        if (pop & skid_count[1])
            skid_head <= skid_tail;
        else
            skid_head <= port_beat;
    end

    always @(posedge tail_clk) begin
        skid_tail <= port_beat;
    end

    // Ready for the next cycle
    // A beat may still arrive in the next cycle while ready is high, so room
    // is kept for it as well as for the one that the port register holds.
    always @(posedge clk) begin
        if (rst) begin
            skid_count <= 2'd0;
            ready_q    <= 1'b0;
        end else begin
            skid_count <= count_next;
            ready_q    <= ~hold & ((count_next == 2'd0) | ((count_next == 2'd1) & ~ready_q));
        end
    end

endmodule
