// ----------------------------------------------------------------------------
// decap_parse.v  Received packet header checks and routing
// ----------------------------------------------------------------------------
module decap_parse (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         in_valid,
    output wire         in_ready,
    input  wire [255:0] in_data,
    input  wire [31:0]  in_keep,
    input  wire         in_last,
    input  wire         in_bad,

    input  wire         cfg_learn,
    input  wire [23:0]  cfg_data_qpn,

    output wire         hub_req_valid,
    input  wire         hub_req_ready,
    output wire [7:0]   hub_req_number,
    input  wire         hub_rsp_valid,
    input  wire [63:0]  hub_rsp_entry,

    output wire         out_valid,
    input  wire         out_ready,
    output wire [255:0] out_data,
    output wire         out_first,
    output wire         out_last,
    output wire         out_grh,
    output wire [11:0]  out_length,
    output wire         end_valid,
    output wire         end_bad,

    output reg          learn_valid,
    output reg  [55:0]  learn_key,
    output reg  [15:0]  learn_lid,
    output reg  [23:0]  learn_qpn,
    output reg  [31:0]  learn_qkey,

    output reg          req_valid,
    input  wire         req_ready,
    output wire [15:0]  req_slid,
    output wire [23:0]  req_qpn,
    output wire [23:0]  req_psn,
    output wire [31:0]  req_word,
    output wire [223:0] req_operands,

    output reg          event_decap_frames,
    output reg          event_decap_drop_pkey,
    output reg          event_decap_drop_header,
    output reg          event_decap_icrc_errors,
    output reg          event_decap_bad
);

`include "eoib_defs.vh"

    localparam [1:0] KIND_HEADER  = 2'd0;
    localparam [1:0] KIND_PKEY    = 2'd1;
    localparam [1:0] KIND_FORWARD = 2'd2;
    localparam [1:0] KIND_MGMT    = 2'd3;

    // ------------------------------------------------------------------------
    // Skid entries and input register
    // ------------------------------------------------------------------------
    // Two skid entries keep in_ready registered and still take every beat
    // through a one-cycle wait, so such a wait never reaches the buffer banks.
    reg  [1:0]   skid_count;
    reg  [255:0] skid_data_0;
    reg  [7:0]   skid_words_0;
    reg          skid_last_0;
    reg          skid_bad_0;
    reg  [255:0] skid_data_1;
    reg  [7:0]   skid_words_1;
    reg          skid_last_1;
    reg          skid_bad_1;

    reg          front_valid;
    reg  [255:0] front_data;
    reg  [7:0]   front_words;
    reg          front_last;
    reg          front_bad;
    reg  [2:0]   front_count;
    reg          front_global;
    reg          front_requested;

    wire         take;
    wire         skid_empty;
    wire         skid_pop;
    wire         skid_push;
    wire         skid_load_0;
    wire         skid_load_1;
    wire         front_move;
    wire         front_free;
    wire         front_load;
    wire         middle_free;
    wire         front_clk;
    wire         skid_clk_0;
    wire         skid_clk_1;
    wire [7:0]   in_words;

    // One keep bit per word
    genvar w;
    generate
        for (w = 0; w < 8; w = w + 1) begin : words
            assign in_words[w] = in_keep[4*w];
        end
    endgenerate

    assign in_ready    = ~skid_count[1];
    assign take        = in_valid & ~skid_count[1];
    assign skid_empty  = skid_count == 2'd0;
    assign front_free  = ~front_valid | front_move;
    assign front_load  = front_free & (~skid_empty | take);
    assign skid_pop    = front_free & ~skid_empty;
    assign skid_push   = take & ~(front_free & skid_empty);

    // Entry 0 is the older one
    assign skid_load_0 = (skid_push & (skid_empty | (skid_count == 2'd1 & skid_pop)))
                       | (skid_pop & skid_count == 2'd2);
    assign skid_load_1 = skid_push & skid_count == 2'd1 & ~skid_pop;

    always @(posedge clk) begin
        if (rst) begin
            front_valid <= 1'b0;
            skid_count  <= 2'd0;
        end else begin
            if (front_free) begin
                front_valid <= ~skid_empty | take;
            end
            skid_count <= skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
        end
    end

    clock_gate u_skid_gate_0 (
        .clk         (clk),
        .enable      (skid_load_0),
        .test_enable (scan_en),
        .gated_clk   (skid_clk_0)
    );

    always @(posedge skid_clk_0) begin
        skid_data_0  <= skid_count == 2'd2 ? skid_data_1  : in_data;
        skid_words_0 <= skid_count == 2'd2 ? skid_words_1 : in_words;
        skid_last_0  <= skid_count == 2'd2 ? skid_last_1  : in_last;
        skid_bad_0   <= skid_count == 2'd2 ? skid_bad_1   : in_bad;
    end

    clock_gate u_skid_gate_1 (
        .clk         (clk),
        .enable      (skid_load_1),
        .test_enable (scan_en),
        .gated_clk   (skid_clk_1)
    );

    always @(posedge skid_clk_1) begin
        skid_data_1  <= in_data;
        skid_words_1 <= in_words;
        skid_last_1  <= in_last;
        skid_bad_1   <= in_bad;
    end

    clock_gate u_front_gate (
        .clk         (clk),
        .enable      (front_load),
        .test_enable (scan_en),
        .gated_clk   (front_clk)
    );

    always @(posedge front_clk) begin
        front_data  <= skid_empty ? in_data  : skid_data_0;
        front_words <= skid_empty ? in_words : skid_words_0;
        front_last  <= skid_empty ? in_last  : skid_last_0;
        front_bad   <= skid_empty ? in_bad   : skid_bad_0;
    end

    // ------------------------------------------------------------------------
    // Hub request
    // ------------------------------------------------------------------------
    wire front_first;
    wire front_global_now;
    wire front_hub_beat;

    assign front_first      = front_count == 3'd0;
    assign front_global_now = front_first ? front_data[9:8] == LNH_GRH : front_global;
    assign front_hub_beat   = front_global_now ? front_count == 3'd2 : front_first;

    assign hub_req_valid  = front_valid & front_hub_beat & ~front_requested;
    assign hub_req_number = front_global_now ? front_data[63:56] : front_data[255:248];

    // The request may go out while the beat waits here, so it is sent once
    assign front_move = front_valid & middle_free & (~front_hub_beat | front_requested | hub_req_ready);

    always @(posedge clk) begin
        if (rst) begin
            front_count     <= 3'd0;
            front_global    <= 1'b0;
            front_requested <= 1'b0;
        end else begin
            if (front_move) begin
                if (front_last) begin
                    front_count <= 3'd0;
                end else if (front_count != 3'd4) begin
                    front_count <= front_count + 3'd1;
                end
            end
            if (front_move & front_first) begin
                front_global <= front_global_now;
            end
            if (front_move) begin
                front_requested <= 1'b0;
            end else if (hub_req_valid & hub_req_ready) begin
                front_requested <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Middle register
    // ------------------------------------------------------------------------
    // The hub entry arrives two cycles after the request, so the hub beat
    // passes one register between the request and the route register. A GRH
    // packet's hub beat is also its first payload beat.
    reg          middle_valid;
    reg  [255:0] middle_data;
    reg  [7:0]   middle_words;
    reg          middle_last;
    reg          middle_bad;
    reg  [2:0]   middle_count;
    reg          middle_global;
    wire         middle_move;
    wire         middle_clk;
    wire         route_free;

    assign middle_move = middle_valid & route_free;
    assign middle_free = ~middle_valid | middle_move;

    always @(posedge clk) begin
        if (rst) begin
            middle_valid <= 1'b0;
        end else if (front_move) begin
            middle_valid <= 1'b1;
        end else if (middle_move) begin
            middle_valid <= 1'b0;
        end
    end

    clock_gate u_middle_gate (
        .clk         (clk),
        .enable      (front_move),
        .test_enable (scan_en),
        .gated_clk   (middle_clk)
    );

    always @(posedge middle_clk) begin
        middle_data   <= front_data;
        middle_words  <= front_words;
        middle_last   <= front_last;
        middle_bad    <= front_bad;
        middle_count  <= front_count;
        middle_global <= front_global_now;
    end

    // ------------------------------------------------------------------------
    // ICRC
    // ------------------------------------------------------------------------
    wire check_valid;
    wire check_good;

    icrc_check u_icrc (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .stall       (~middle_move),
        .beat_valid  (middle_valid),
        .beat_first  (middle_count == 3'd0),
        .beat_last   (middle_last),
        .beat_words  (middle_words),
        .beat_data   (middle_data),
        .check_valid (check_valid),
        .check_good  (check_good)
    );

    // ------------------------------------------------------------------------
    // Route register
    // ------------------------------------------------------------------------
    reg          route_valid;
    reg  [255:0] route_data;
    reg          route_last;
    reg          route_bad;
    reg  [2:0]   route_count;
    reg          route_global;
    wire         route_move;
    wire         route_clk;

    always @(posedge clk) begin
        if (rst) begin
            route_valid <= 1'b0;
        end else if (middle_move) begin
            route_valid <= 1'b1;
        end else if (route_move) begin
            route_valid <= 1'b0;
        end
    end

    clock_gate u_route_gate (
        .clk         (clk),
        .enable      (middle_move),
        .test_enable (scan_en),
        .gated_clk   (route_clk)
    );

    always @(posedge route_clk) begin
        route_data   <= middle_data;
        route_last   <= middle_last;
        route_bad    <= middle_bad;
        route_count  <= middle_count;
        route_global <= middle_global;
    end

    // Beat roles
    wire route_first;
    wire route_transport_beat;
    wire route_word_beat;
    wire route_mac_beat;
    wire route_after_hub;
    wire route_payload;
    wire route_payload_first;
    wire route_operand_high_beat;

    assign route_first             = route_count == 3'd0;
    assign route_transport_beat    = route_global ? route_count == 3'd1 : route_first;
    assign route_word_beat         = route_global ? route_count == 3'd2 : route_first;
    assign route_mac_beat          = route_global ? route_count == 3'd2 : route_count == 3'd1;
    assign route_after_hub         = route_global ? route_count >= 3'd2 : 1'b1;
    assign route_payload           = route_global ? route_count >= 3'd2 : ~route_first;
    assign route_payload_first     = route_mac_beat;
    assign route_operand_high_beat = route_global ? route_count == 3'd3 : route_count == 3'd1;

    // ------------------------------------------------------------------------
    // Header fields
    // ------------------------------------------------------------------------
    // BTH and the DETH Q_Key sit at byte 8 of beat 0 without a GRH and at
    // byte 16 of beat 1 with one. SrcQP and the EoIB word sit at byte 24 of
    // beat 0, or at byte 0 of beat 2.
    wire [127:0] transport;
    wire [63:0]  tail;

    assign transport = route_global ? route_data[255:128] : route_data[191:64];
    assign tail      = route_global ? route_data[63:0]    : route_data[255:192];

    wire [3:0]  link_version    = route_data[3:0];
    wire [1:0]  next_header     = route_data[9:8];
    wire [10:0] live_words      = {route_data[34:32], route_data[47:40]};
    wire [15:0] live_slid       = {route_data[55:48], route_data[63:56]};
    wire [3:0]  ip_version      = route_data[71:68];
    wire [7:0]  global_next     = route_data[119:112];

    wire [7:0]  opcode          = transport[7:0];
    wire [1:0]  pad_count       = transport[13:12];
    wire [3:0]  transport_version = transport[11:8];
    wire [15:0] live_pkey       = {transport[23:16], transport[31:24]};
    wire [23:0] destination_qp  = {transport[47:40], transport[55:48], transport[63:56]};
    wire [23:0] live_psn        = {transport[79:72], transport[87:80], transport[95:88]};
    wire [31:0] live_qkey       = {transport[103:96], transport[111:104], transport[119:112], transport[127:120]};
    wire [23:0] live_source_qp  = {tail[15:8], tail[23:16], tail[31:24]};
    wire [31:0] live_word       = tail[63:32];
    wire [47:0] live_mac        = route_global
                                ? {route_data[119:112], route_data[127:120], route_data[135:128],
                                   route_data[143:136], route_data[151:144], route_data[159:152]}
                                : {route_data[55:48],   route_data[63:56],   route_data[71:64],
                                   route_data[79:72],   route_data[87:80],   route_data[95:88]};

    reg  [10:0] packet_words;
    reg  [15:0] slid;
    reg  [15:0] pkey;
    reg  [23:0] psn;
    reg  [31:0] qkey;
    reg  [11:0] frame_length;
    reg  [23:0] source_qp;
    reg  [31:0] command_word;
    reg  [47:0] source_mac;
    reg  [191:0] operands_low;
    reg  [31:0]  operands_high;

    // Frame length after the headers, pad and ICRC
    wire [10:0] words_now;
    wire [13:0] length_now;
    wire        length_negative;
    wire        data_length_ok;
    wire        mgmt_length_ok;

    assign words_now       = route_global ? packet_words : live_words;
    assign length_now      = {1'b0, words_now, 2'b00} - {12'd0, pad_count} - (route_global ? 14'd76 : 14'd36);
    assign length_negative = length_now[13];
    assign data_length_ok  = ~length_negative & length_now >= 14'd14 & length_now <= 14'd4092;
    assign mgmt_length_ok  = ~length_negative & length_now >= 14'd28;

    // ------------------------------------------------------------------------
    // Header checks
    // ------------------------------------------------------------------------
    reg  fault;
    reg  data_class;
    reg  mgmt_class;
    wire live_mgmt;
    wire live_data;
    wire data_now;
    wire mgmt_now;
    wire link_fault;
    wire transport_fault;
    wire signature_fault;
    wire fault_now;

    // Packet class
    assign live_mgmt = destination_qp == QPN_MGMT;
    assign live_data = ~live_mgmt & (destination_qp == cfg_data_qpn | destination_qp == QPN_FLOOD);
    assign data_now  = route_transport_beat ? live_data : data_class;
    assign mgmt_now  = route_transport_beat ? live_mgmt : mgmt_class;

    // Faults by beat
    assign link_fault      = link_version != 4'd0
                           | (next_header != LNH_BTH & next_header != LNH_GRH)
                           | (next_header == LNH_GRH & (ip_version != GRH_IP_VERSION | global_next != GRH_NEXT_HDR));
    assign transport_fault = opcode != BTH_OPCODE
                           | transport_version != 4'd0
                           | (~live_data & ~live_mgmt)
                           | (live_data & ~data_length_ok)
                           | (live_mgmt & (~mgmt_length_ok | live_pkey != PKEY_MGMT | live_qkey != QKEY_MGMT));
    assign signature_fault = data_now & live_word[7:0] != EOIB_SIGNATURE;

    assign fault_now = (~route_first & fault)
                     | (route_first & link_fault)
                     | (route_transport_beat & transport_fault)
                     | (route_word_beat & signature_fault);

    always @(posedge clk) begin
        if (rst) begin
            fault      <= 1'b0;
            data_class <= 1'b0;
            mgmt_class <= 1'b0;
        end else if (route_move) begin
            fault <= fault_now;
            if (route_transport_beat) begin
                data_class <= live_data;
                mgmt_class <= live_mgmt;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Field registers
    // ------------------------------------------------------------------------
    wire first_clk;
    wire transport_clk;
    wire tail_clk;
    wire mac_clk;
    wire operand_low_clk;
    wire operand_high_clk;

    clock_gate u_first_gate (
        .clk         (clk),
        .enable      (route_move & route_first),
        .test_enable (scan_en),
        .gated_clk   (first_clk)
    );

    always @(posedge first_clk) begin
        packet_words <= live_words;
        slid         <= live_slid;
    end

    clock_gate u_transport_gate (
        .clk         (clk),
        .enable      (route_move & route_transport_beat),
        .test_enable (scan_en),
        .gated_clk   (transport_clk)
    );

    always @(posedge transport_clk) begin
        pkey         <= live_pkey;
        psn          <= live_psn;
        qkey         <= live_qkey;
        frame_length <= length_now[11:0];
    end

    clock_gate u_tail_gate (
        .clk         (clk),
        .enable      (route_move & route_word_beat),
        .test_enable (scan_en),
        .gated_clk   (tail_clk)
    );

    always @(posedge tail_clk) begin
        source_qp    <= live_source_qp;
        command_word <= live_word;
    end

    clock_gate u_mac_gate (
        .clk         (clk),
        .enable      (route_move & route_mac_beat),
        .test_enable (scan_en),
        .gated_clk   (mac_clk)
    );

    always @(posedge mac_clk) begin
        source_mac <= live_mac;
    end

    // Operand bytes 24 to 27 follow one beat later with a GRH
    clock_gate u_operand_low_gate (
        .clk         (clk),
        .enable      (route_move & route_payload_first & mgmt_class),
        .test_enable (scan_en),
        .gated_clk   (operand_low_clk)
    );

    always @(posedge operand_low_clk) begin
        operands_low <= route_global ? route_data[255:64] : route_data[191:0];
    end

    clock_gate u_operand_high_gate (
        .clk         (clk),
        .enable      (route_move & route_operand_high_beat & mgmt_class),
        .test_enable (scan_en),
        .gated_clk   (operand_high_clk)
    );

    always @(posedge operand_high_clk) begin
        operands_high <= route_global ? route_data[31:0] : route_data[223:192];
    end

    // ------------------------------------------------------------------------
    // Hub responses
    // ------------------------------------------------------------------------
    // One response can wait for each packet that has a beat in the front,
    // middle or route register, three at most. An empty queue passes the
    // response straight through.
    reg  [1:0]  queue_count;
    reg  [15:0] queue_pkey_0;
    reg  [15:0] queue_pkey_1;
    reg  [15:0] queue_pkey_2;
    reg         queue_enabled_0;
    reg         queue_enabled_1;
    reg         queue_enabled_2;
    wire        response_enabled;
    wire        queue_pop;
    wire        queue_empty;
    wire        queue_push;
    wire        queue_shift;
    wire [1:0]  queue_level;
    wire        queue_load_0;
    wire        queue_load_1;
    wire        queue_load_2;
    wire        queue_clk_0;
    wire        queue_clk_1;
    wire        queue_clk_2;
    wire        decision_known;
    wire [15:0] hub_pkey;
    wire        hub_enabled;
    wire        pkey_match;

    assign response_enabled = hub_rsp_entry[63:48] != 16'd0;
    assign queue_empty      = queue_count == 2'd0;
    assign decision_known   = ~queue_empty | hub_rsp_valid;
    assign hub_pkey         = queue_empty ? hub_rsp_entry[47:32] : queue_pkey_0;
    assign hub_enabled      = queue_empty ? response_enabled    : queue_enabled_0;

    // A response popped in its arrival cycle is never stored
    assign queue_shift  = queue_pop & ~queue_empty;
    assign queue_push   = hub_rsp_valid & ~(queue_pop & queue_empty);
    assign queue_level  = queue_count - {1'b0, queue_shift};
    assign queue_load_0 = (queue_shift & queue_count != 2'd1) | (queue_push & queue_level == 2'd0);
    assign queue_load_1 = (queue_shift & queue_count == 2'd3) | (queue_push & queue_level == 2'd1);
    assign queue_load_2 = queue_push & queue_level == 2'd2;

    always @(posedge clk) begin
        if (rst) begin
            queue_count <= 2'd0;
        end else begin
            queue_count <= queue_level + {1'b0, queue_push};
        end
    end

    clock_gate u_queue_gate_0 (
        .clk         (clk),
        .enable      (queue_load_0),
        .test_enable (scan_en),
        .gated_clk   (queue_clk_0)
    );

    always @(posedge queue_clk_0) begin
        queue_pkey_0    <= queue_shift & queue_count != 2'd1 ? queue_pkey_1    : hub_rsp_entry[47:32];
        queue_enabled_0 <= queue_shift & queue_count != 2'd1 ? queue_enabled_1 : response_enabled;
    end

    clock_gate u_queue_gate_1 (
        .clk         (clk),
        .enable      (queue_load_1),
        .test_enable (scan_en),
        .gated_clk   (queue_clk_1)
    );

    always @(posedge queue_clk_1) begin
        queue_pkey_1    <= queue_shift & queue_count == 2'd3 ? queue_pkey_2    : hub_rsp_entry[47:32];
        queue_enabled_1 <= queue_shift & queue_count == 2'd3 ? queue_enabled_2 : response_enabled;
    end

    clock_gate u_queue_gate_2 (
        .clk         (clk),
        .enable      (queue_load_2),
        .test_enable (scan_en),
        .gated_clk   (queue_clk_2)
    );

    always @(posedge queue_clk_2) begin
        queue_pkey_2    <= hub_rsp_entry[47:32];
        queue_enabled_2 <= response_enabled;
    end

    // P_Key match
    assign pkey_match = hub_pkey[14:0] == pkey[14:0] & pkey[14:0] != 15'd0 & (hub_pkey[15] | pkey[15]);

    // ------------------------------------------------------------------------
    // Routing
    // ------------------------------------------------------------------------
    reg        mgmt_hold;
    reg  [1:0] kind_now;
    wire       needs_decision;
    wire       route_block;

    // Packet kind
    always @(*) begin
        if (~route_after_hub | fault_now) begin
            kind_now = KIND_HEADER;
        end else if (mgmt_now) begin
            kind_now = KIND_MGMT;
        end else if (data_now & hub_enabled & pkey_match) begin
            kind_now = KIND_FORWARD;
        end else begin
            kind_now = KIND_PKEY;
        end
    end

    // A packet waits in the route register while a management request
    // still owns the field registers. It may leave in the cycle in which
    // mgmt takes the request, because mgmt captures the fields at that edge.
    assign route_block    = route_first & mgmt_hold & ~(req_valid & req_ready);
    assign needs_decision = route_payload | (route_last & route_after_hub);
    assign route_move     = route_valid & ~route_block & (~needs_decision | (decision_known & out_ready));
    assign route_free     = ~route_valid | route_move;
    assign queue_pop      = route_move & route_last & route_after_hub;

    // Payload to the aligner
    assign out_valid  = route_valid & ~route_block & route_payload & decision_known & kind_now == KIND_FORWARD;
    assign out_data   = route_data;
    assign out_first  = route_payload_first;
    assign out_last   = route_last;
    assign out_grh    = route_global;
    assign out_length = frame_length;

    // ------------------------------------------------------------------------
    // Packet end
    // ------------------------------------------------------------------------
    reg        end_pending;
    reg  [1:0] end_kind;
    reg        end_forced;
    reg        verdict_held;
    reg        verdict_good;
    wire       verdict_ready;
    wire       good;
    wire       finish;
    wire       finish_forward;
    wire       finish_mgmt;
    wire       learn_clk;

    always @(posedge clk) begin
        if (rst) begin
            end_pending <= 1'b0;
            end_kind    <= KIND_HEADER;
            end_forced  <= 1'b0;
        end else begin
            if (route_move & route_last) begin
                end_pending <= 1'b1;
                end_kind    <= kind_now;
                end_forced  <= route_bad;
            end else if (finish) begin
                end_pending <= 1'b0;
            end
        end
    end

    // The verdict comes two cycles after the last beat left the input
    // register, which can be before or after that beat leaves this stage
    always @(posedge clk) begin
        if (rst) begin
            verdict_held <= 1'b0;
            verdict_good <= 1'b0;
        end else begin
            if (check_valid & ~finish) begin
                verdict_held <= 1'b1;
            end else if (finish) begin
                verdict_held <= 1'b0;
            end
            if (check_valid) begin
                verdict_good <= check_good;
            end
        end
    end

    // Verdict meets packet end
    assign verdict_ready  = check_valid | verdict_held;
    assign good           = check_valid ? check_good : verdict_good;
    assign finish         = end_pending & verdict_ready;
    assign finish_forward = finish & end_kind == KIND_FORWARD;
    assign finish_mgmt    = finish & end_kind == KIND_MGMT;
    assign end_valid      = finish_forward;
    assign end_bad        = end_forced | ~good;

    always @(posedge clk) begin
        if (rst) begin
            learn_valid             <= 1'b0;
            req_valid               <= 1'b0;
            mgmt_hold               <= 1'b0;
            event_decap_frames      <= 1'b0;
            event_decap_drop_pkey   <= 1'b0;
            event_decap_drop_header <= 1'b0;
            event_decap_icrc_errors <= 1'b0;
            event_decap_bad         <= 1'b0;
        end else begin
            learn_valid             <= finish_forward & good & ~end_forced & ~source_mac[40] & cfg_learn;
            event_decap_frames      <= finish_forward;
            event_decap_drop_pkey   <= finish & end_kind == KIND_PKEY & ~end_forced;
            event_decap_drop_header <= finish & end_kind == KIND_HEADER & ~end_forced;
            event_decap_icrc_errors <= (finish_forward | finish_mgmt) & ~good & ~end_forced;
            event_decap_bad         <= finish & end_forced;

            // Management hand-over
            if (finish_mgmt & good & ~end_forced) begin
                req_valid <= 1'b1;
            end else if (req_ready) begin
                req_valid <= 1'b0;
            end

            if (route_move & route_last & kind_now == KIND_MGMT) begin
                mgmt_hold <= 1'b1;
            end else if ((finish_mgmt & (~good | end_forced)) | (req_valid & req_ready)) begin
                mgmt_hold <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Learn and request fields
    // ------------------------------------------------------------------------
    clock_gate u_learn_gate (
        .clk         (clk),
        .enable      (finish_forward),
        .test_enable (scan_en),
        .gated_clk   (learn_clk)
    );

    always @(posedge learn_clk) begin
        learn_key  <= {command_word[31:24], source_mac};
        learn_lid  <= slid;
        learn_qpn  <= source_qp;
        learn_qkey <= qkey;
    end

    assign req_slid     = slid;
    assign req_qpn      = source_qp;
    assign req_psn      = psn;
    assign req_word     = command_word;
    assign req_operands = {operands_high, operands_low};

endmodule
