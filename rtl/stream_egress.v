// ----------------------------------------------------------------------------
// stream_egress.v  Stream output port register and skid buffer
// ----------------------------------------------------------------------------

module stream_egress #(
    parameter DATA_WIDTH = 256,
    parameter KEEP_WIDTH = 32,
    parameter USER_WIDTH = 1
) (
    input  wire                  clk,
    input  wire                  rst,
    input  wire                  scan_en,

    input  wire                  in_valid,
    output wire                  in_ready,
    input  wire [DATA_WIDTH-1:0] in_data,
    input  wire [KEEP_WIDTH-1:0] in_keep,
    input  wire [USER_WIDTH-1:0] in_user,
    input  wire                  in_last,

    output reg  [DATA_WIDTH-1:0] tdata,
    output reg  [KEEP_WIDTH-1:0] tkeep,
    output reg  [USER_WIDTH-1:0] tuser,
    output reg                   tlast,
    output reg                   tvalid,
    input  wire                  tready
);

    localparam [KEEP_WIDTH-1:0] CLOSING_KEEP = 1;
    localparam [USER_WIDTH-1:0] CLOSING_USER = 1;

    reg                  closing;
    reg                  skid_valid;
    reg [DATA_WIDTH-1:0] skid_data;
    reg [KEEP_WIDTH-1:0] skid_keep;
    reg [USER_WIDTH-1:0] skid_user;
    reg                  skid_last;

    assign in_ready = ~skid_valid;

    wire accept    = in_valid & ~skid_valid;
    wire port_free = ~tvalid | tready;

    // Load order into the port register: closing beat, skid, new beat
    wire from_skid = ~closing & skid_valid;
    wire from_in   = ~closing & ~skid_valid & accept;
    wire port_load = port_free & (closing | skid_valid | accept);
    wire skid_load = accept & (~port_free | closing);

    wire port_clk;
    wire skid_clk;

    clock_gate port_gate (
        .clk         (clk),
        .enable      (port_load),
        .test_enable (scan_en),
        .gated_clk   (port_clk)
    );

    clock_gate skid_gate (
        .clk         (clk),
        .enable      (skid_load),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    // Port data
    // The closing beat selects neither source, so its data bytes are zero.
    always @(posedge port_clk) begin
        tdata <= ({DATA_WIDTH{from_skid}} & skid_data) | ({DATA_WIDTH{from_in}} & in_data);
    end

    always @(posedge skid_clk) begin
        skid_data <= in_data;
        skid_keep <= in_keep;
        skid_user <= in_user;
        skid_last <= in_last;
    end

    // Port control
    always @(posedge clk) begin
        if (rst) begin
            closing    <= 1'b1;
            skid_valid <= 1'b0;
            tvalid     <= 1'b0;
            tkeep      <= {KEEP_WIDTH{1'b0}};
            tuser      <= {USER_WIDTH{1'b0}};
            tlast      <= 1'b0;
        end else begin
            if (port_free) begin
                closing <= 1'b0;
                tvalid  <= closing | skid_valid | accept;
            end

            if (port_load) begin
                if (closing) begin
                    tkeep <= CLOSING_KEEP;
                    tuser <= CLOSING_USER;
                    tlast <= 1'b1;
                end else if (skid_valid) begin
                    tkeep <= skid_keep;
                    tuser <= skid_user;
                    tlast <= skid_last;
                end else begin
                    tkeep <= in_keep;
                    tuser <= in_user;
                    tlast <= in_last;
                end
            end

            if (skid_load)
                skid_valid <= 1'b1;
            else if (port_free & ~closing)
                skid_valid <= 1'b0;
        end
    end

endmodule
