// ----------------------------------------------------------------------------
// stream_ingress.v  Stream input port register and skid buffer
// ----------------------------------------------------------------------------

module stream_ingress #(
    parameter DATA_WIDTH = 256,
    parameter KEEP_WIDTH = 32,
    parameter USER_WIDTH = 22,
    parameter START_GATE = 0
) (
    input  wire                  clk,
    input  wire                  rst,
    input  wire                  scan_en,
    input  wire                  hold,
    input  wire                  start_open,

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
    reg              skid_valid;
    reg  [WIDTH-1:0] port_beat;
    reg  [WIDTH-1:0] skid_beat;

    // rst is the second plain flop of reset_sync, so the port closes after
    // edge 2 of a reset, in step with the control logic behind it.
    assign tready = ready_q & ~rst;

    // The port register loads only on a transfer and otherwise holds its beat,
    // so it needs no multiplexer in front of it.
    wire arrival = tvalid & tready;
    wire port_clk;

    clock_gate port_gate (
        .clk         (clk),
        .enable      (arrival),
        .test_enable (scan_en),
        .gated_clk   (port_clk)
    );

    always @(posedge port_clk) begin
        port_beat <= {tlast, tuser, tkeep, tdata};
    end

    // Inner side, skid beat first
    wire [WIDTH-1:0] out_beat = skid_valid ? skid_beat : port_beat;

    assign out_valid = skid_valid | port_valid;
    assign out_data  = out_beat[DATA_WIDTH-1:0];
    assign out_keep  = out_beat[DATA_WIDTH +: KEEP_WIDTH];
    assign out_user  = out_beat[DATA_WIDTH + KEEP_WIDTH +: USER_WIDTH];
    assign out_last  = out_beat[WIDTH-1];

    // A waiting port beat moves to the skid register when a new one arrives
    wire port_taken = out_ready & ~skid_valid;
    wire skid_taken = out_ready & skid_valid;
    wire port_left  = port_valid & ~port_taken;
    wire skid_load  = arrival & port_left;
    wire skid_clk;

    clock_gate skid_gate (
        .clk         (clk),
        .enable      (skid_load),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always @(posedge skid_clk) begin
        skid_beat <= port_beat;
    end

    // Frame start gate
    // A first beat crosses the port only after start_open, which the stage
    // behind gives two cycles ahead of its take, and never right after
    // another first beat.
    wire start_allowed;

    generate
        if (START_GATE != 0) begin : start_gate

            reg expect_first;

            wire first_next = arrival ? tlast : expect_first;

            assign start_allowed = ~first_next | (start_open & ~(arrival & expect_first));

            always @(posedge clk) begin
                if (rst)
                    expect_first <= 1'b1;
                else
                    expect_first <= first_next;
            end

        end else begin : no_start_gate

            assign start_allowed = 1'b1;

        end
    endgenerate

    // Ready for the next cycle
    // Ready falls when both registers could be full after a beat that may
    // still arrive in this cycle.
    wire skid_kept  = skid_valid & ~skid_taken;
    wire port_kept  = port_left & ~arrival;
    wire skid_worst = skid_kept | (ready_q & port_left);
    wire port_worst = port_kept | ready_q;

    always @(posedge clk) begin
        if (rst) begin
            port_valid <= 1'b0;
            skid_valid <= 1'b0;
            ready_q    <= 1'b0;
        end else begin
            port_valid <= arrival | port_kept;
            skid_valid <= skid_load | skid_kept;
            ready_q    <= ~hold & ~(skid_worst & port_worst) & start_allowed;
        end
    end

endmodule
