// ----------------------------------------------------------------------------
// mgmt.v  Management requests, registers and counters
// ----------------------------------------------------------------------------
module mgmt #(
    parameter WAYS = 8
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         init_done,

    input  wire         req_valid,
    output wire         req_ready,
    input  wire [15:0]  req_slid,
    input  wire [23:0]  req_qpn,
    input  wire [23:0]  req_psn,
    input  wire [31:0]  req_word,
    input  wire [223:0] req_operands,

    output wire         rsp_valid,
    input  wire         rsp_ready,
    output reg  [15:0]  rsp_dlid,
    output reg  [23:0]  rsp_qpn,
    output reg  [23:0]  rsp_psn,
    output reg  [31:0]  rsp_word,
    output wire [223:0] rsp_operands,

    output wire         op_valid,
    input  wire         op_ready,
    output wire [2:0]   op_code,
    output wire [127:0] op_entry,
    output wire [8:0]   op_index,
    output wire [2:0]   op_way,
    output wire [7:0]   op_hub,
    output wire [63:0]  op_hub_entry,
    input  wire         done_valid,
    input  wire [1:0]   done_status,
    input  wire [127:0] done_entry,
    input  wire [1:0]   done_age,
    input  wire [8:0]   done_index,
    input  wire [2:0]   done_way,
    input  wire [63:0]  done_hub_entry,

    output wire         cfg_learn,
    output wire         cfg_age,
    output wire [15:0]  cfg_local_lid,
    output wire [23:0]  cfg_data_qpn,
    output wire [11:0]  cfg_max_frame,
    output wire [23:0]  cfg_age_period,
    output wire [3:0]   cfg_sl,
    output wire [3:0]   cfg_vl,
    output wire [63:0]  cfg_mgid_prefix,
    output wire [127:0] cfg_sgid,

    input  wire         event_encap_packets,
    input  wire         event_encap_floods,
    input  wire         event_encap_drop_length,
    input  wire         event_encap_drop_hub,
    input  wire         event_encap_bad,
    input  wire         event_decap_frames,
    input  wire         event_decap_drop_pkey,
    input  wire         event_decap_drop_header,
    input  wire         event_decap_icrc_errors,
    input  wire         event_decap_bad,
    input  wire         event_learns,
    input  wire         event_learn_drops,
    input  wire [4:0]   event_aged_out,
    input  wire         event_station_moves
);

`include "eoib_defs.vh"

    localparam [2:0] STATE_IDLE    = 3'd0;
    localparam [2:0] STATE_EXECUTE = 3'd1;
    localparam [2:0] STATE_ISSUE   = 3'd2;
    localparam [2:0] STATE_WAIT    = 3'd3;
    localparam [2:0] STATE_RESPOND = 3'd4;

    localparam [7:0] ADDR_ID         = 8'h00;
    localparam [7:0] ADDR_CONTROL    = 8'h01;
    localparam [7:0] ADDR_LOCAL_LID  = 8'h02;
    localparam [7:0] ADDR_DATA_QPN   = 8'h03;
    localparam [7:0] ADDR_MAX_FRAME  = 8'h04;
    localparam [7:0] ADDR_AGE_PERIOD = 8'h05;
    localparam [7:0] ADDR_SL_VL      = 8'h06;
    localparam [7:0] ADDR_MGID_0     = 8'h08;
    localparam [7:0] ADDR_MGID_1     = 8'h09;
    localparam [7:0] ADDR_SGID_0     = 8'h0C;
    localparam [7:0] ADDR_SGID_1     = 8'h0D;
    localparam [7:0] ADDR_SGID_2     = 8'h0E;
    localparam [7:0] ADDR_SGID_3     = 8'h0F;
    localparam [7:0] ADDR_COUNTERS   = 8'h10;

    localparam COUNTERS = 13;

    localparam [7:0]  WAYS_BYTE = WAYS;
    localparam [31:0] ID_VALUE  = {16'hE01B, WAYS_BYTE, 8'h00};

    // Revision 0x01
    localparam [7:0] ADDR_STATION_MOVES = 8'h1D;
    localparam [7:0] REVISION           = 8'h01;

    function [31:0] byte_swap;
        input [31:0] value;
        begin
            byte_swap = {value[7:0], value[15:8], value[23:16], value[31:24]};
        end
    endfunction

    // ------------------------------------------------------------------------
    // Request sequence
    // ------------------------------------------------------------------------
    reg  [2:0] state;
    reg  [1:0] status;
    wire       accept;
    wire       finish_table;
    wire [7:0] opcode;
    wire [7:0] address;
    wire [31:0] write_value;
    wire       table_op;
    wire       way_bad;
    wire       address_known;
    wire       address_writable;
    wire       execute;
    wire       register_write;

    assign req_ready    = init_done & state == STATE_IDLE;
    assign accept       = req_valid & req_ready;
    assign finish_table = state == STATE_WAIT & done_valid;

    assign opcode      = rsp_word[7:0];
    assign address     = rsp_operands[7:0];
    assign write_value = {rsp_operands[39:32], rsp_operands[47:40], rsp_operands[55:48], rsp_operands[63:56]};

    // Opcode and address decode
    assign way_bad     = opcode == OP_TABLE_READ & rsp_operands[151:144] >= WAYS;
    assign table_op    = (opcode == OP_TABLE_WRITE | opcode == OP_TABLE_DELETE | opcode == OP_TABLE_READ
                        | opcode == OP_HUB_WRITE | opcode == OP_HUB_READ) & ~way_bad;

    assign address_known    = address <= ADDR_SL_VL
                            | address == ADDR_MGID_0 | address == ADDR_MGID_1
                            | (address >= ADDR_SGID_0 & address < ADDR_COUNTERS + COUNTERS)
                            | address == ADDR_STATION_MOVES;
    assign address_writable = address_known & address != ADDR_ID;

    assign execute        = state == STATE_EXECUTE;
    assign register_write = execute & opcode == OP_REG_WRITE & address_writable;

    // Status
    always @(*) begin
        if (opcode == OP_REG_READ) begin
            status = address_known ? STATUS_DONE : STATUS_BAD;
        end else if (opcode == OP_REG_WRITE) begin
            status = address_writable ? STATUS_DONE : STATUS_BAD;
        end else begin
            status = STATUS_BAD;
        end
    end

    // Sequence
    always @(posedge clk) begin
        if (rst) begin
            state <= STATE_IDLE;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (accept) begin
                        state <= STATE_EXECUTE;
                    end
                end
                STATE_EXECUTE: begin
                    state <= table_op ? STATE_ISSUE : STATE_RESPOND;
                end
                STATE_ISSUE: begin
                    if (op_ready) begin
                        state <= STATE_WAIT;
                    end
                end
                STATE_WAIT: begin
                    if (done_valid) begin
                        state <= STATE_RESPOND;
                    end
                end
                default: begin
                    if (rsp_ready) begin
                        state <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

    assign rsp_valid = state == STATE_RESPOND;

    // ------------------------------------------------------------------------
    // Table operation
    // ------------------------------------------------------------------------
    wire lid_zero;

    assign lid_zero = rsp_operands[63:56] == 8'd0 & rsp_operands[71:64] == 8'd0;

    assign op_valid     = state == STATE_ISSUE;
    assign op_code      = opcode == OP_TABLE_WRITE & lid_zero ? OP_TABLE_DELETE[2:0] : opcode[2:0];
    assign op_index     = {rsp_operands[128], rsp_operands[143:136]};
    assign op_way       = rsp_operands[146:144];
    assign op_hub       = rsp_operands[7:0];

    genvar k;
    generate
        for (k = 0; k < 16; k = k + 1) begin : op_entry_bytes
            assign op_entry[127-8*k:120-8*k] = rsp_operands[8*k+7:8*k];
        end
        for (k = 0; k < 8; k = k + 1) begin : hub_bytes
            assign op_hub_entry[63-8*k:56-8*k] = rsp_operands[8*k+71:8*k+64];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Response fields
    // ------------------------------------------------------------------------
    // Operand bytes loaded by group
    reg  [31:0]  read_value;
    wire [31:0]  register_value;
    reg  [31:0]  operand_head;
    reg  [31:0]  operand_value;
    reg  [63:0]  operand_entry;
    reg  [23:0]  operand_place;
    reg  [7:0]   operand_age;
    reg  [63:0]  operand_tail;
    wire [127:0] entry_bytes;
    wire [63:0]  hub_entry_bytes;
    wire         read_load;
    wire         entry_load;
    wire         hub_load;
    wire         place_load;
    wire         word_load;
    wire         request_clk;
    wire         word_clk;
    wire         operands_0_clk;
    wire         operands_4_clk;
    wire         operands_8_clk;
    wire         operands_16_clk;
    wire         operands_19_clk;

    generate
        for (k = 0; k < 16; k = k + 1) begin : done_entry_bytes
            assign entry_bytes[8*k+7:8*k] = done_entry[127-8*k:120-8*k];
        end
        for (k = 0; k < 8; k = k + 1) begin : done_hub_bytes
            assign hub_entry_bytes[8*k+7:8*k] = done_hub_entry[63-8*k:56-8*k];
        end
    endgenerate

    assign rsp_operands = {operand_tail, operand_age, operand_place, operand_entry, operand_value, operand_head};

    assign read_load  = execute & opcode == OP_REG_READ & address_known;
    assign entry_load = finish_table & opcode == OP_TABLE_READ;
    assign hub_load   = finish_table & opcode == OP_HUB_READ;
    assign place_load = finish_table & (opcode == OP_TABLE_WRITE | opcode == OP_TABLE_DELETE);
    assign word_load  = accept | (execute & ~table_op) | finish_table;

    clock_gate u_request_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always @(posedge request_clk) begin
        rsp_dlid     <= req_slid;
        rsp_qpn      <= req_qpn;
        rsp_psn      <= req_psn;
        operand_tail <= req_operands[223:160];
    end

    clock_gate u_word_gate (
        .clk         (clk),
        .enable      (word_load),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always @(posedge word_clk) begin
        if (accept) begin
            rsp_word <= req_word;
        end else begin
            rsp_word[23:16] <= {6'd0, finish_table ? done_status : status};
        end
    end

    clock_gate u_operands_0_gate (
        .clk         (clk),
        .enable      (accept | entry_load),
        .test_enable (scan_en),
        .gated_clk   (operands_0_clk)
    );

    always @(posedge operands_0_clk) begin
        operand_head <= accept ? req_operands[31:0] : entry_bytes[31:0];
    end

    clock_gate u_operands_4_gate (
        .clk         (clk),
        .enable      (accept | read_load | entry_load),
        .test_enable (scan_en),
        .gated_clk   (operands_4_clk)
    );

    always @(posedge operands_4_clk) begin
        if (accept) begin
            operand_value <= req_operands[63:32];
        end else if (execute) begin
            operand_value <= byte_swap(register_value);
        end else begin
            operand_value <= entry_bytes[63:32];
        end
    end

    clock_gate u_operands_8_gate (
        .clk         (clk),
        .enable      (accept | entry_load | hub_load),
        .test_enable (scan_en),
        .gated_clk   (operands_8_clk)
    );

    always @(posedge operands_8_clk) begin
        if (accept) begin
            operand_entry <= req_operands[127:64];
        end else if (opcode == OP_TABLE_READ) begin
            operand_entry <= entry_bytes[127:64];
        end else begin
            operand_entry <= hub_entry_bytes;
        end
    end

    clock_gate u_operands_16_gate (
        .clk         (clk),
        .enable      (accept | place_load),
        .test_enable (scan_en),
        .gated_clk   (operands_16_clk)
    );

    always @(posedge operands_16_clk) begin
        operand_place <= accept ? req_operands[151:128] : {5'd0, done_way, done_index[7:0], 7'd0, done_index[8]};
    end

    clock_gate u_operands_19_gate (
        .clk         (clk),
        .enable      (accept | entry_load),
        .test_enable (scan_en),
        .gated_clk   (operands_19_clk)
    );

    always @(posedge operands_19_clk) begin
        operand_age <= accept ? req_operands[159:152] : {6'd0, done_age};
    end

    // ------------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------------
    reg  [1:0]  control;
    reg  [15:0] local_lid;
    reg  [23:0] data_qpn;
    reg  [11:0] max_frame;
    reg  [23:0] age_period;
    reg  [7:0]  sl_vl;
    reg  [31:0] mgid_0;
    reg  [31:0] mgid_1;
    reg  [31:0] sgid_0;
    reg  [31:0] sgid_1;
    reg  [31:0] sgid_2;
    reg  [31:0] sgid_3;

    always @(posedge clk) begin
        if (rst) begin
            control    <= 2'b11;
            local_lid  <= 16'd0;
            data_qpn   <= 24'h000002;
            max_frame  <= 12'h5EA;
            age_period <= 24'h010000;
            sl_vl      <= 8'd0;
            mgid_0     <= 32'hFF12401B;
            mgid_1     <= 32'd0;
            sgid_0     <= 32'd0;
            sgid_1     <= 32'd0;
            sgid_2     <= 32'd0;
            sgid_3     <= 32'd0;
        end else if (register_write) begin
            case (address)
                ADDR_CONTROL:    control    <= write_value[1:0];
                ADDR_LOCAL_LID:  local_lid  <= write_value[15:0];
                ADDR_DATA_QPN:   data_qpn   <= write_value[23:0];
                ADDR_MAX_FRAME:  max_frame  <= write_value > 32'd4092 ? 12'd4092 : write_value[11:0];
                ADDR_AGE_PERIOD: age_period <= write_value[23:0];
                ADDR_SL_VL:      sl_vl      <= write_value[7:0];
                ADDR_MGID_0:     mgid_0     <= write_value;
                ADDR_MGID_1:     mgid_1     <= write_value;
                ADDR_SGID_0:     sgid_0     <= write_value;
                ADDR_SGID_1:     sgid_1     <= write_value;
                ADDR_SGID_2:     sgid_2     <= write_value;
                ADDR_SGID_3:     sgid_3     <= write_value;
                default:         ;
            endcase
        end
    end

    // Configuration outputs
    assign cfg_learn       = control[0];
    assign cfg_age         = control[1];
    assign cfg_local_lid   = local_lid;
    assign cfg_data_qpn    = data_qpn;
    assign cfg_max_frame   = max_frame;
    assign cfg_age_period  = age_period == 24'd0 ? 24'd1 : age_period;
    assign cfg_sl          = sl_vl[7:4];
    assign cfg_vl          = sl_vl[3:0];
    assign cfg_mgid_prefix = {byte_swap(mgid_1), byte_swap(mgid_0)};
    assign cfg_sgid        = {byte_swap(sgid_3), byte_swap(sgid_2), byte_swap(sgid_1), byte_swap(sgid_0)};

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------
    wire [5*COUNTERS-1:0] increments;
    wire [32*COUNTERS-1:0] counts;

    // Increments by counter address
    assign increments = {event_aged_out,
                         4'd0, event_learn_drops,
                         4'd0, event_learns,
                         4'd0, event_decap_bad,
                         4'd0, event_decap_icrc_errors,
                         4'd0, event_decap_drop_header,
                         4'd0, event_decap_drop_pkey,
                         4'd0, event_decap_frames,
                         4'd0, event_encap_bad,
                         4'd0, event_encap_drop_hub,
                         4'd0, event_encap_drop_length,
                         4'd0, event_encap_floods,
                         4'd0, event_encap_packets};

    // The carry into the upper half is registered to keep the adders short,
    // and a read adds a carry still pending. A clear keeps an event of the
    // same cycle.
    wire [COUNTERS-1:0] carries;

    genvar c;
    generate
        for (c = 0; c < COUNTERS; c = c + 1) begin : counters
            reg  [15:0] low;
            reg  [15:0] high;
            reg         carry;
            wire [16:0] low_sum;
            wire        clear;

            assign clear   = register_write & address == ADDR_COUNTERS + c;
            assign low_sum = {1'b0, low} + {12'd0, increments[5*c+4:5*c]};

            always @(posedge clk) begin
                if (rst) begin
                    low   <= 16'd0;
                    high  <= 16'd0;
                    carry <= 1'b0;
                end else if (clear) begin
                    low   <= {11'd0, increments[5*c+4:5*c]};
                    high  <= 16'd0;
                    carry <= 1'b0;
                end else begin
                    low   <= low_sum[15:0];
                    high  <= high + {15'd0, carry};
                    carry <= low_sum[16];
                end
            end

            assign counts[32*c+31:32*c] = {high, low};
            assign carries[c]           = carry;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Register read
    // ------------------------------------------------------------------------
    wire [31:0] counter_value;

    assign counter_value = counts[32*address[3:0]+:32];

    always @(*) begin
        case (address)
            ADDR_ID:         read_value = ID_VALUE;
            ADDR_CONTROL:    read_value = {30'd0, control};
            ADDR_LOCAL_LID:  read_value = {16'd0, local_lid};
            ADDR_DATA_QPN:   read_value = {8'd0, data_qpn};
            ADDR_MAX_FRAME:  read_value = {20'd0, max_frame};
            ADDR_AGE_PERIOD: read_value = {8'd0, age_period};
            ADDR_SL_VL:      read_value = {24'd0, sl_vl};
            ADDR_MGID_0:     read_value = mgid_0;
            ADDR_MGID_1:     read_value = mgid_1;
            ADDR_SGID_0:     read_value = sgid_0;
            ADDR_SGID_1:     read_value = sgid_1;
            ADDR_SGID_2:     read_value = sgid_2;
            ADDR_SGID_3:     read_value = sgid_3;
            default:         read_value = {counter_value[31:16] + {15'd0, carries[address[3:0]]}, counter_value[15:0]};
        endcase
    end

    // ------------------------------------------------------------------------
    // Station moves
    // ------------------------------------------------------------------------
    reg  [15:0] station_moves_low;
    reg  [15:0] station_moves_high;
    reg         station_moves_carry;
    wire [16:0] station_moves_sum;
    wire        station_moves_clear;
    wire [31:0] station_moves_value;
    wire [7:0]  revision_bits;

    // Counter
    assign station_moves_clear = register_write & address == ADDR_STATION_MOVES;
    assign station_moves_sum   = {1'b0, station_moves_low} + {16'd0, event_station_moves};

    always @(posedge clk) begin
        if (rst) begin
            station_moves_low   <= 16'd0;
            station_moves_high  <= 16'd0;
            station_moves_carry <= 1'b0;
        end else if (station_moves_clear) begin
            station_moves_low   <= {15'd0, event_station_moves};
            station_moves_high  <= 16'd0;
            station_moves_carry <= 1'b0;
        end else begin
            station_moves_low   <= station_moves_sum[15:0];
            station_moves_high  <= station_moves_high + {15'd0, station_moves_carry};
            station_moves_carry <= station_moves_sum[16];
        end
    end

    assign station_moves_value = {station_moves_high + {15'd0, station_moves_carry}, station_moves_low};

    // Read data
    // The counter and the revision enter behind the release's read mux, which
    // is left as it was, so ID_VALUE still carries revision 0x00.
    assign revision_bits  = address == ADDR_ID ? REVISION : 8'h00;
    assign register_value = address == ADDR_STATION_MOVES ? station_moves_value
                                                          : {read_value[31:8], read_value[7:0] | revision_bits};

endmodule
