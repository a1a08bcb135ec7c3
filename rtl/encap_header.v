// ----------------------------------------------------------------------------
// encap_header.v  Header beats of data packets and responses
// ----------------------------------------------------------------------------

module encap_header #(
    parameter FRAME_DEPTH = 3
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire [15:0]  cfg_local_lid,
    input  wire [23:0]  cfg_data_qpn,
    input  wire [3:0]   cfg_sl,
    input  wire [3:0]   cfg_vl,
    input  wire [63:0]  cfg_mgid_prefix,
    input  wire [127:0] cfg_sgid,

    input  wire         lookup_valid,
    input  wire [55:0]  lookup_key,
    input  wire [9:0]   lookup_words,
    input  wire [1:0]   lookup_pad,

    input  wire         result_valid,
    input  wire         result_hit,
    input  wire [15:0]  result_lid,
    input  wire [23:0]  result_qpn,
    input  wire [31:0]  result_qkey,
    input  wire [63:0]  result_hub,

    input  wire         rsp_valid,
    output wire         rsp_ready,
    input  wire [15:0]  rsp_dlid,
    input  wire [23:0]  rsp_qpn,
    input  wire [23:0]  rsp_psn,
    input  wire [31:0]  rsp_word,
    input  wire [223:0] rsp_operands,

    output wire         result_flood,
    output wire         result_next,

    output wire         frame_valid,
    input  wire         frame_take,
    output wire         frame_drop,
    output wire         frame_flood,
    output wire [7:0]   frame_last_index,
    output wire [2:0]   frame_last_words,
    output wire [255:0] header_beat0,
    output wire [255:0] header_beat1,
    output wire [63:0]  header_tail,

    output wire         response_valid,
    input  wire         response_take,
    output wire [255:0] response_beat0,
    output wire [255:0] response_beat1,

    output reg          event_encap_packets,
    output reg          event_encap_floods,
    output reg          event_encap_drop_hub
);

    `include "eoib_defs.vh"

    // ========================================================================
    // Lookup side fields, aligned with the result
    // ========================================================================

    reg        side_valid_1;
    reg        side_valid_2;
    reg [9:0]  words_1;
    reg [9:0]  words_2;
    reg [1:0]  pad_1;
    reg [1:0]  pad_2;
    reg [1:0]  pad_3;
    reg [7:0]  hub_1;
    reg [7:0]  hub_2;
    reg [7:0]  hub_3;
    reg        group_1;
    reg        group_2;
    reg        group_3;
    reg [10:0] unicast_length;
    reg [10:0] flood_length;
    reg [10:0] unicast_less;
    reg [10:0] flood_less;
    reg [12:0] grh_payload;

    wire side_clk_1;
    wire side_clk_2;
    wire side_clk_3;

    clock_gate side_gate_1 (
        .clk         (clk),
        .enable      (lookup_valid),
        .test_enable (scan_en),
        .gated_clk   (side_clk_1)
    );

    clock_gate side_gate_2 (
        .clk         (clk),
        .enable      (side_valid_1),
        .test_enable (scan_en),
        .gated_clk   (side_clk_2)
    );

    clock_gate side_gate_3 (
        .clk         (clk),
        .enable      (side_valid_2),
        .test_enable (scan_en),
        .gated_clk   (side_clk_3)
    );

    always @(posedge clk) begin
        if (rst) begin
            side_valid_1 <= 1'b0;
            side_valid_2 <= 1'b0;
        end else begin
            side_valid_1 <= lookup_valid;
            side_valid_2 <= side_valid_1;
        end
    end

    always @(posedge side_clk_1) begin
        words_1 <= lookup_words;
        pad_1   <= lookup_pad;
        hub_1   <= lookup_key[55:48];
        group_1 <= lookup_key[40];
    end

    always @(posedge side_clk_2) begin
        words_2 <= words_1;
        pad_2   <= pad_1;
        hub_2   <= hub_1;
        group_2 <= group_1;
    end

    // PktLen is counted in words: 8 of LRH, BTH, DETH and EoIB header, 10 more
    // for a GRH, then the padded payload and the ICRC.
    always @(posedge side_clk_3) begin
        pad_3          <= pad_2;
        hub_3          <= hub_2;
        group_3        <= group_2;
        unicast_length <= {1'b0, words_2} + 11'd9;
        flood_length   <= {1'b0, words_2} + 11'd19;
        unicast_less   <= {1'b0, words_2} + 11'd8;
        flood_less     <= {1'b0, words_2} + 11'd18;
        grh_payload    <= {1'b0, words_2, 2'b00} + 13'd28;
    end

    // ========================================================================
    // Frame queue
    // ========================================================================

    wire [15:0] hub_lid  = result_hub[63:48];
    wire [15:0] hub_pkey = result_hub[47:32];
    wire [31:0] hub_qkey = result_hub[31:0];

    wire        flood_in      = ~result_hit | group_3;
    wire [10:0] length_in     = flood_in ? flood_length : unicast_length;
    wire [10:0] less_in       = flood_in ? flood_less : unicast_less;

    // Result outcome for the intake, and a result due next cycle
    assign result_flood = flood_in;
    assign result_next  = side_valid_2;

    // Record: drop, flood, DLID, DestQP, Q_Key, P_Key, PktLen, PktLen less one,
    // PayLen, hub, PadCnt
    localparam RECORD = 1 + 1 + 16 + 24 + 32 + 16 + 11 + 11 + 13 + 8 + 2;

    wire [RECORD-1:0] incoming = {
        (hub_lid == 16'd0),
        flood_in,
        flood_in ? hub_lid : result_lid,
        flood_in ? QPN_FLOOD : result_qpn,
        flood_in ? hub_qkey : result_qkey,
        hub_pkey,
        length_in,
        less_in,
        grh_payload,
        hub_3,
        pad_3
    };

    reg  [2:0]        frame_count;
    wire [RECORD-1:0] record [0:FRAME_DEPTH];
    wire [2:0]        write_slot = frame_count - {2'd0, frame_take};
    wire              bypass     = frame_take & (frame_count == 3'd0);

    assign record[FRAME_DEPTH] = incoming;

    genvar i;
    generate
        for (i = 0; i < FRAME_DEPTH; i = i + 1) begin : slot
            reg  [RECORD-1:0] value;
            wire              written = result_valid & ~bypass & (write_slot == i);
            wire              shifted = frame_take & (i + 1 < frame_count);
            wire              slot_clk;

            clock_gate gate (
                .clk         (clk),
                .enable      (written | shifted),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk) begin
                if (written)
                    value <= incoming;
                else
                    value <= record[i + 1];
            end

            assign record[i] = value;
        end
    endgenerate

    always @(posedge clk) begin
        if (rst)
            frame_count <= 3'd0;
        else
            frame_count <= frame_count + {2'd0, result_valid & ~bypass} - {2'd0, frame_take & ~bypass};
    end

    // Head of the queue, or the result itself when the queue is empty
    wire [RECORD-1:0] head = (frame_count == 3'd0) ? incoming : record[0];

    wire        head_drop   = head[RECORD-1];
    wire        head_flood  = head[RECORD-2];
    wire [15:0] head_dlid   = head[RECORD-3 -: 16];
    wire [23:0] head_destqp = head[RECORD-19 -: 24];
    wire [31:0] head_qkey   = head[RECORD-43 -: 32];
    wire [15:0] head_pkey   = head[RECORD-75 -: 16];
    wire [10:0] head_length = head[44:34];
    wire [10:0] head_less   = head[33:23];
    wire [12:0] head_grh    = head[22:10];
    wire [7:0]  head_hub    = head[9:2];
    wire [1:0]  head_pad    = head[1:0];

    assign frame_valid      = (frame_count != 3'd0) | result_valid;
    assign frame_drop       = head_drop;
    assign frame_flood      = head_flood;
    assign frame_last_index = head_less[10:3];
    assign frame_last_words = head_less[2:0];

    // ========================================================================
    // Header beats
    // ========================================================================

    reg [23:0] psn;

    wire [7:0] lrh_byte0 = {cfg_vl, 4'h0};
    wire [7:0] bth_byte1 = {2'b00, head_pad, 4'h0};

    // Unicast: LRH, BTH, DETH, EoIB header
    wire [255:0] unicast_beat = {
        head_hub, 8'h00, 8'h00, EOIB_SIGNATURE,
        cfg_data_qpn[7:0], cfg_data_qpn[15:8], cfg_data_qpn[23:16], 8'h00,
        head_qkey[7:0], head_qkey[15:8], head_qkey[23:16], head_qkey[31:24],
        psn[7:0], psn[15:8], psn[23:16], 8'h00,
        head_destqp[7:0], head_destqp[15:8], head_destqp[23:16], 8'h00,
        head_pkey[7:0], head_pkey[15:8], bth_byte1, BTH_OPCODE,
        cfg_local_lid[7:0], cfg_local_lid[15:8], head_length[7:0], {5'd0, head_length[10:8]},
        head_dlid[7:0], head_dlid[15:8], {cfg_sl, 2'b00, LNH_BTH}, lrh_byte0
    };

    // Flood: LRH and the GRH up to the SGID
    wire [255:0] flood_beat0 = {
        cfg_sgid,
        GRH_HOP_LIMIT, GRH_NEXT_HDR, head_grh[7:0], {3'd0, head_grh[12:8]},
        8'h00, 8'h00, 8'h00, {GRH_IP_VERSION, 4'h0},
        cfg_local_lid[7:0], cfg_local_lid[15:8], head_length[7:0], {5'd0, head_length[10:8]},
        head_dlid[7:0], head_dlid[15:8], {cfg_sl, 2'b00, LNH_GRH}, lrh_byte0
    };

    // Flood: DGID, BTH and the Q_Key of the DETH
    assign header_beat1 = {
        head_qkey[7:0], head_qkey[15:8], head_qkey[23:16], head_qkey[31:24],
        psn[7:0], psn[15:8], psn[23:16], 8'h00,
        head_destqp[7:0], head_destqp[15:8], head_destqp[23:16], 8'h00,
        head_pkey[7:0], head_pkey[15:8], bth_byte1, BTH_OPCODE,
        head_hub, 56'd0,
        cfg_mgid_prefix
    };

    // Flood: rest of the DETH and the EoIB header
    assign header_tail = {
        head_hub, 8'h00, 8'h00, EOIB_SIGNATURE,
        cfg_data_qpn[7:0], cfg_data_qpn[15:8], cfg_data_qpn[23:16], 8'h00
    };

    assign header_beat0 = head_flood ? flood_beat0 : unicast_beat;

    // Response: 16 words, no pad, command word in place of the EoIB header
    assign response_beat0 = {
        rsp_word,
        QPN_MGMT[7:0], QPN_MGMT[15:8], QPN_MGMT[23:16], 8'h00,
        QKEY_MGMT[7:0], QKEY_MGMT[15:8], QKEY_MGMT[23:16], QKEY_MGMT[31:24],
        rsp_psn[7:0], rsp_psn[15:8], rsp_psn[23:16], 8'h00,
        rsp_qpn[7:0], rsp_qpn[15:8], rsp_qpn[23:16], 8'h00,
        PKEY_MGMT[7:0], PKEY_MGMT[15:8], 8'h00, BTH_OPCODE,
        cfg_local_lid[7:0], cfg_local_lid[15:8], 8'd16, 8'd0,
        rsp_dlid[7:0], rsp_dlid[15:8], {cfg_sl, 2'b00, LNH_BTH}, lrh_byte0
    };

    assign response_beat1 = {32'd0, rsp_operands};
    assign response_valid = rsp_valid;
    assign rsp_ready      = response_take;

    // ========================================================================
    // Packet count and events
    // ========================================================================

    always @(posedge clk) begin
        if (rst) begin
            psn                  <= 24'd0;
            event_encap_packets  <= 1'b0;
            event_encap_floods   <= 1'b0;
            event_encap_drop_hub <= 1'b0;
        end else begin
            if (frame_take & ~head_drop)
                psn <= psn + 24'd1;
            event_encap_packets  <= frame_take & ~head_drop;
            event_encap_floods   <= frame_take & ~head_drop & head_flood;
            event_encap_drop_hub <= frame_take & head_drop;
        end
    end

endmodule
