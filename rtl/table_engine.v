// ----------------------------------------------------------------------------
// table_engine.v  Learn, aging and management writer of the tables
// ----------------------------------------------------------------------------
module table_engine #(
    parameter WAYS = 8
) (
    input  wire            clk,
    input  wire            rst,
    input  wire            scan_en,
    output reg             init_done,
    input  wire            tick,

    // Configuration
    input  wire            cfg_learn,
    input  wire            cfg_age,
    input  wire [23:0]     cfg_age_period,

    // Learns from the decapsulator
    input  wire            learn_valid,
    input  wire [55:0]     learn_key,
    input  wire [15:0]     learn_lid,
    input  wire [23:0]     learn_qpn,
    input  wire [31:0]     learn_qkey,

    // Management operations
    input  wire            op_valid,
    output wire            op_ready,
    input  wire [2:0]      op_code,
    input  wire [127:0]    op_entry,
    input  wire [8:0]      op_index,
    input  wire [2:0]      op_way,
    input  wire [7:0]      op_hub,
    input  wire [63:0]     op_hub_entry,
    output reg             done_valid,
    output reg  [1:0]      done_status,
    output wire [127:0]    done_entry,
    output reg  [1:0]      done_age,
    output reg  [8:0]      done_index,
    output reg  [2:0]      done_way,
    output wire [63:0]     done_hub_entry,

    // Events
    output reg             event_learns,
    output reg             event_learn_drops,
    output reg  [4:0]      event_aged_out,
    output reg             event_station_moves,

    // Table access in mac_table
    input  wire            engine_read_free,
    input  wire [1:0]      engine_half_free,
    output wire            engine_table_read,
    output wire            engine_key_load,
    output wire            engine_table_half,
    output wire [55:0]     engine_read_key,
    output wire [71:0]     engine_compare_data,
    output wire [7:0]      engine_table_address,
    output reg  [WAYS-1:0] engine_table_write0,
    output reg  [WAYS-1:0] engine_table_write1,
    output wire [127:0]    engine_table_entry,
    output wire            engine_table_clear,
    output wire [WAYS-1:0] engine_table_select,
    input  wire [WAYS-1:0] engine_way_match,
    input  wire [WAYS-1:0] engine_way_empty,
    input  wire [WAYS-1:0] engine_way_same,
    input  wire [127:0]    engine_read_entry,
    output wire            engine_age_enable,
    output wire            engine_age_write,
    output wire [7:0]      engine_age_address,
    output wire [31:0]     engine_age_write_data,
    input  wire [31:0]     engine_age_read_data,
    input  wire            engine_hub_free,
    output wire            engine_hub_request,
    output wire            engine_hub_enable,
    output wire            engine_hub_write,
    output wire [7:0]      engine_hub_address,
    output wire [63:0]     engine_hub_write_data,
    input  wire [63:0]     engine_hub_read_data
);

`include "eoib_defs.vh"

    // Operation kinds held in the queue
    localparam [2:0] KIND_LEARN     = 3'd0;
    localparam [2:0] KIND_WRITE     = 3'd1;
    localparam [2:0] KIND_DELETE    = 3'd2;
    localparam [2:0] KIND_READ      = 3'd3;
    localparam [2:0] KIND_HUB_WRITE = 3'd4;
    localparam [2:0] KIND_HUB_READ  = 3'd5;
    localparam [2:0] KIND_AGE       = 3'd6;
    localparam [2:0] KIND_BAD       = 3'd7;

    // Engine states
    localparam [1:0] STATE_INIT     = 2'd0;
    localparam [1:0] STATE_RUN      = 2'd1;
    localparam [1:0] STATE_HUB      = 2'd2;
    localparam [1:0] STATE_HUB_WAIT = 2'd3;

    localparam [WAYS-1:0] ALL_WAYS  = {WAYS{1'b1}};
    localparam [3:0]      WAY_COUNT = WAYS;

    reg  [1:0]      state;
    reg  [7:0]      init_count;

    // Queue
    reg  [7:0]      slot_valid;
    reg  [7:0]      slot_repeat;
    reg  [7:0]      head;
    reg  [7:0]      tail;
    wire [127:0]    slot_payload [0:7];
    wire [2:0]      slot_kind [0:7];
    wire [8:0]      slot_index [0:7];
    wire [7:0]      slot_equal;
    wire [7:0]      slot_placed;
    wire            full;
    wire            push;
    reg             dequeue;

    // Queue input
    reg             stage_valid;
    reg             stage_learn;
    reg             stage_repeat;
    reg  [127:0]    stage_payload;
    reg  [2:0]      stage_kind;
    reg  [8:0]      stage_index;
    wire            stage_clk;
    wire            stage_free;
    wire            stage_load;
    wire            stage_drop;
    wire            learn_capture;
    wire [127:0]    learn_entry;
    reg  [2:0]      op_kind;
    wire [127:0]    op_payload;
    wire [8:0]      op_table_index;
    wire            op_ready_now;
    wire            op_accept;
    wire            discard;
    wire            learn_accept;
    wire            learn_lost;
    wire            age_accept;
    wire            accept;
    wire [127:0]    candidate_payload;
    wire [2:0]      candidate_kind;
    wire [8:0]      candidate_index;
    wire            candidate_keyed;
    wire            candidate_age;
    wire            stage_placed;

    // Aging
    reg  [23:0]     age_ticks;
    wire [23:0]     age_ticks_next;
    reg             age_pending;
    reg  [7:0]      age_address;
    reg  [31:0]     age_word;
    wire            age_capture;
    wire            age_clk;

    // Operations in flight
    reg  [1:0]      flight;
    reg             compare_pending;
    reg  [7:0]      compare_slot;
    reg  [7:0]      next;
    reg  [7:0]      oldest_address;
    reg  [7:0]      second_address;
    reg             oldest_held;
    reg  [WAYS-1:0] read_select;
    wire            oldest_ready;
    wire            hold_load;
    wire            hazard;
    wire            issue;
    wire            retire;
    wire            serial_start;

    // Next operation
    reg  [55:0]     next_key;
    reg  [2:0]      next_read_way;
    reg  [2:0]      next_kind;
    reg  [8:0]      next_index;
    reg  [71:0]     compare_data;
    wire            next_valid;
    wire            next_table;
    wire            next_age;
    wire [7:0]      next_address;

    // Head operation
    reg  [127:0]    head_payload;
    reg  [2:0]      head_kind;
    reg  [8:0]      head_index;
    wire            head_valid;
    wire [2:0]      head_read_way;
    wire            half;
    wire            head_indexed;
    wire            head_hub;
    wire [7:0]      write_address;

    // Placement decision
    reg  [1:0]      counter [0:WAYS-1];
    reg  [WAYS-1:0] age_zero;
    reg  [WAYS-1:0] age_one;
    reg  [WAYS-1:0] age_two;
    wire [WAYS-1:0] oldest;
    wire            any_match;
    wire            any_empty;
    wire [WAYS-1:0] candidates;
    wire [WAYS-1:0] chosen;
    reg  [2:0]      chosen_way;
    reg  [1:0]      chosen_counter;
    wire            chosen_same;
    reg  [31:0]     chosen_field;
    wire [1:0]      read_counter;

    // Aging decision
    reg  [31:0]     aged_word;
    reg  [15:0]     aged_clear;
    reg  [4:0]      aged_count;
    reg  [WAYS-1:0] clear0;
    reg  [WAYS-1:0] clear1;

    // Decision from the way results and the age word
    reg             live_entry;
    reg  [WAYS-1:0] live_write0;
    reg  [WAYS-1:0] live_write1;
    reg             live_age_write;
    reg  [31:0]     live_age_word;

    // Decision held for a waiting head
    wire            hold_clk;
    reg  [WAYS-1:0] held_write0;
    reg  [WAYS-1:0] held_write1;
    reg             held_age_write;
    reg  [31:0]     held_age_word;
    reg  [2:0]      held_way;
    reg             held_found;
    reg  [1:0]      held_counter;
    reg  [4:0]      held_aged;

    // Decision in force
    wire [WAYS-1:0] write0;
    wire [WAYS-1:0] write1;
    wire            age_write;
    wire [31:0]     age_write_word;
    wire [2:0]      decided_way;
    wire            found;
    wire [1:0]      decided_counter;
    wire [4:0]      decided_aged;
    wire            writes;
    wire            tables_free;

    genvar          s;

    // ------------------------------------------------------------------------
    // Queue input
    // ------------------------------------------------------------------------

    // Management operation
    always @(*) begin
        case ({5'd0, op_code})
            OP_TABLE_WRITE:  op_kind = (op_entry[71:56] == 16'd0) ? KIND_DELETE : KIND_WRITE;
            OP_TABLE_DELETE: op_kind = KIND_DELETE;
            OP_TABLE_READ:   op_kind = ({1'b0, op_way} >= WAY_COUNT) ? KIND_BAD : KIND_READ;
            OP_HUB_WRITE:    op_kind = KIND_HUB_WRITE;
            OP_HUB_READ:     op_kind = KIND_HUB_READ;
            default:         op_kind = KIND_BAD;
        endcase
    end

    // Table writes and deletes carry the entry. The other operations pack
    // hub, way and index around the hub entry, where the head decode expects them.
    assign op_payload     = (op_kind == KIND_WRITE || op_kind == KIND_DELETE)
                          ? op_entry
                          : {op_hub, 44'd0, op_way, op_index, op_hub_entry};
    assign op_table_index = (op_kind == KIND_WRITE || op_kind == KIND_DELETE)
                          ? table_index(op_entry[127:72])
                          : op_index;

    // Repeated learns
    // A learn equal to a queued learn or write of its key is discarded only
    // while that operation still decides the key's way. Any later keyed
    // operation at the same index, or any later aging step, clears the slot's
    // repeat flag, because applying the repeat after it could place the key
    // again or refresh its counter.
    assign learn_capture = learn_valid & cfg_learn & init_done;
    assign learn_entry   = {learn_key, learn_lid, learn_qpn, learn_qkey};
    assign discard       = learn_capture & (|(slot_valid & slot_repeat & slot_equal));

    // Stage register
    // One operation is accepted per cycle: a learn first, since it cannot
    // wait, then a management operation, then a due aging step. The stage
    // pushes it into the tail slot in the next cycle, so every slot clock
    // gate is enabled from registers. A learn that finds no slot is dropped,
    // and any other operation waits in the stage.
    assign full       = &slot_valid;
    assign push       = stage_valid & ~full;
    assign stage_drop = stage_valid & full & stage_learn;
    assign stage_free = ~stage_valid | ~full | stage_learn;

    assign op_ready_now = init_done & ~learn_capture & stage_free;
    assign op_ready     = op_ready_now;
    assign op_accept    = op_valid & op_ready_now;
    assign learn_accept = learn_capture & ~discard & stage_free;
    assign learn_lost   = learn_capture & ~discard & ~stage_free;
    assign age_accept   = age_pending & ~learn_capture & ~op_valid & stage_free;
    assign accept       = learn_accept | op_accept | age_accept;

    assign candidate_payload = learn_capture ? learn_entry : op_payload;
    assign candidate_kind    = learn_capture ? KIND_LEARN : (op_valid ? op_kind : KIND_AGE);
    assign candidate_index   = learn_capture ? table_index(learn_key) : op_table_index;
    assign candidate_keyed   = learn_accept | (op_accept & (op_kind == KIND_WRITE || op_kind == KIND_DELETE));
    assign candidate_age     = age_accept;

    // The stage loads whenever it is free and something is offered, and is
    // valid only for an accepted operation.
    assign stage_load = (learn_capture | op_valid | age_pending) & stage_free;

    clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (stage_load),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    always @(posedge stage_clk) begin
        stage_payload <= candidate_payload;
        stage_kind    <= candidate_kind;
        stage_index   <= candidate_index;
    end

    assign stage_placed = candidate_age | (candidate_keyed & (stage_index == candidate_index));

    always @(posedge clk) begin
        if (rst) begin
            stage_valid  <= 1'b0;
            stage_learn  <= 1'b0;
            stage_repeat <= 1'b0;
        end else begin
            if (accept) begin
                stage_valid  <= 1'b1;
                stage_learn  <= learn_accept;
                stage_repeat <= learn_accept | (op_accept & (op_kind == KIND_WRITE));
            end else if (stage_free) begin
                stage_valid  <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Queue slots
    // ------------------------------------------------------------------------

    generate
        for (s = 0; s < 8; s = s + 1) begin : slot
            wire         slot_clk;
            reg  [127:0] payload;
            reg  [2:0]   kind;
            reg  [8:0]   index;

            clock_gate u_slot_gate (
                .clk         (clk),
                .enable      (stage_valid & tail[s] & ~slot_valid[s]),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk) begin
                payload <= stage_payload;
                kind    <= stage_kind;
                index   <= stage_index;
            end

            assign slot_payload[s] = payload;
            assign slot_kind[s]    = kind;
            assign slot_index[s]   = index;

            // Repeat of this slot's learn or write, and a later operation
            // that may place an entry at its index
            assign slot_equal[s]  = payload == learn_entry;
            assign slot_placed[s] = candidate_age | (candidate_keyed & (index == candidate_index));
        end
    endgenerate

    // Occupancy and repeat flags
    always @(posedge clk) begin : occupancy
        integer i;
        if (rst) begin
            slot_valid  <= 8'd0;
            slot_repeat <= 8'd0;
            head        <= 8'd1;
            tail        <= 8'd1;
        end else begin
            for (i = 0; i < 8; i = i + 1) begin
                if (push && tail[i]) begin
                    slot_valid[i]  <= 1'b1;
                    slot_repeat[i] <= stage_repeat & ~stage_placed;
                end else if (dequeue && head[i]) begin
                    slot_valid[i]  <= 1'b0;
                    slot_repeat[i] <= 1'b0;
                end else if (slot_placed[i]) begin
                    slot_repeat[i] <= 1'b0;
                end
            end
            if (push) begin
                tail <= {tail[6:0], tail[7]};
            end
            if (dequeue) begin
                head <= {head[6:0], head[7]};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Aging time
    // ------------------------------------------------------------------------

    // A period of 0 behaves as 1, because the next count is never below 1.
    assign age_ticks_next = age_ticks + 24'd1;

    always @(posedge clk) begin
        if (rst) begin
            age_ticks   <= 24'd0;
            age_pending <= 1'b0;
        end else begin
            if (!cfg_age) begin
                age_ticks <= 24'd0;
            end else if (tick && init_done) begin
                if (age_ticks_next >= cfg_age_period) begin
                    age_ticks <= 24'd0;
                end else begin
                    age_ticks <= age_ticks_next;
                end
            end
            if (cfg_age && tick && init_done && age_ticks_next >= cfg_age_period) begin
                age_pending <= 1'b1;
            end else if (age_accept) begin
                age_pending <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Head and next operations
    // ------------------------------------------------------------------------

    // The head is the oldest operation not yet applied. The next operation is
    // the first one not yet issued, which is the head while nothing is in
    // flight.
    always @(*) begin : head_select
        integer i;
        head_payload  = 128'd0;
        head_kind     = 3'd0;
        head_index    = 9'd0;
        next_key      = 56'd0;
        next_read_way = 3'd0;
        next_kind     = 3'd0;
        next_index    = 9'd0;
        compare_data  = 72'd0;
        for (i = 0; i < 8; i = i + 1) begin
            head_payload  = head_payload  | ({128{head[i]}} & slot_payload[i]);
            head_kind     = head_kind     | ({3{head[i]}} & slot_kind[i]);
            head_index    = head_index    | ({9{head[i]}} & slot_index[i]);
            next_key      = next_key      | ({56{next[i]}} & slot_payload[i][127:72]);
            next_read_way = next_read_way | ({3{next[i]}} & slot_payload[i][75:73]);
            next_kind     = next_kind     | ({3{next[i]}} & slot_kind[i]);
            next_index    = next_index    | ({9{next[i]}} & slot_index[i]);
            compare_data  = compare_data  | ({72{compare_slot[i]}} & slot_payload[i][71:0]);
        end
    end

    assign head_valid    = |(head & slot_valid);
    assign head_read_way = head_payload[75:73];
    assign head_indexed  = (head_kind == KIND_READ) | (head_kind == KIND_BAD);
    assign head_hub      = (head_kind == KIND_HUB_WRITE) | (head_kind == KIND_HUB_READ);
    assign half          = head_index[8];
    assign write_address = (head_kind == KIND_AGE) ? age_address : head_index[7:0];

    assign next_valid   = |(next & slot_valid);
    assign next_table   = (next_kind == KIND_LEARN) | (next_kind == KIND_WRITE) |
                          (next_kind == KIND_DELETE) | (next_kind == KIND_READ);
    assign next_age     = next_kind == KIND_AGE;
    assign next_address = next_age ? age_address : next_index[7:0];

    // ------------------------------------------------------------------------
    // Issue: table and age reads
    // ------------------------------------------------------------------------

    // Two operations may be in flight, on different age addresses. A table
    // read needs a cycle without a lookup, because the key copies and
    // comparators of the ways are shared. An aging step reads the age bank
    // alone. Hub operations and bad reads run alone, once the pipeline is
    // empty.
    assign hazard       = (flight != 2'd0) & (oldest_address == next_address);
    assign issue        = (state == STATE_RUN) & next_valid & (flight != 2'd2) & ~hazard &
                          (next_age | (next_table & engine_read_free));
    assign serial_start = (state == STATE_RUN) & (flight == 2'd0) & head_valid & (head_hub | (head_kind == KIND_BAD));

    // The head has its way results and age word one cycle after its compare.
    // They are overwritten at the end of the next operation's compare, so
    // the head's decision is held then, in case the head still waits.
    assign oldest_ready = (flight == 2'd2) | ((flight == 2'd1) & ~compare_pending);
    assign hold_load    = (flight == 2'd2) & compare_pending & ~oldest_held;

    // Age word, taken from the bank one cycle after the read
    assign age_capture = compare_pending;

    clock_gate u_age_gate (
        .clk         (clk),
        .enable      (age_capture),
        .test_enable (scan_en),
        .gated_clk   (age_clk)
    );

    always @(posedge age_clk) begin
        age_word <= engine_age_read_data;
    end

    // ------------------------------------------------------------------------
    // Placement: matching way, else lowest empty, else lowest age
    // ------------------------------------------------------------------------

    always @(*) begin : way_ages
        integer w;
        for (w = 0; w < WAYS; w = w + 1) begin
            counter[w]  = half ? age_word[4*w+2 +: 2] : age_word[4*w +: 2];
            age_zero[w] = counter[w] == 2'd0;
            age_one[w]  = counter[w] == 2'd1;
            age_two[w]  = counter[w] == 2'd2;
        end
    end

    assign oldest     = (|age_zero) ? age_zero :
                        (|age_one)  ? age_one  :
                        (|age_two)  ? age_two  :
                                      ALL_WAYS;
    assign any_match  = |engine_way_match;
    assign any_empty  = |engine_way_empty;
    assign candidates = any_match ? engine_way_match : (any_empty ? engine_way_empty : oldest);
    assign chosen     = candidates & (~candidates + {{(WAYS-1){1'b0}}, 1'b1});

    always @(*) begin : chosen_select
        integer w;
        chosen_way     = 3'd0;
        chosen_counter = 2'd0;
        chosen_field   = 32'd0;
        for (w = 0; w < WAYS; w = w + 1) begin
            if (chosen[w]) begin
                chosen_way     = w[2:0];
                chosen_counter = counter[w];
            end
            // Fixed part-selects for each half, because Yosys loses the field
            // when the select's base depends on half.
            chosen_field[4*w +: 2]   = {2{chosen[w] & ~half}};
            chosen_field[4*w+2 +: 2] = {2{chosen[w] & half}};
        end
    end

    assign chosen_same  = |(chosen & engine_way_same);
    assign read_counter = age_word[{head_read_way, half, 1'b0} +: 2];

    // ------------------------------------------------------------------------
    // Aging step: decrement every counter, clear those that reach 0
    // ------------------------------------------------------------------------

    always @(*) begin : aging
        integer i;
        integer w;
        aged_count = 5'd0;
        for (i = 0; i < 16; i = i + 1) begin
            aged_clear[i]       = age_word[2*i +: 2] == 2'd1;
            aged_word[2*i +: 2] = (age_word[2*i +: 2] == 2'd0) ? 2'd0 : age_word[2*i +: 2] - 2'd1;
            aged_count          = aged_count + aged_clear[i];
        end
        for (w = 0; w < WAYS; w = w + 1) begin
            clear0[w] = aged_clear[2*w];
            clear1[w] = aged_clear[2*w+1];
        end
    end

    // ------------------------------------------------------------------------
    // Decision
    // ------------------------------------------------------------------------

    always @(*) begin
        live_entry     = 1'b0;
        live_write0    = {WAYS{1'b0}};
        live_write1    = {WAYS{1'b0}};
        live_age_write = 1'b0;
        live_age_word  = age_word;
        case (head_kind)
            KIND_LEARN, KIND_WRITE: begin
                live_entry     = ~(any_match & chosen_same);
                live_age_write = chosen_counter != 2'd3;
                live_age_word  = age_word | chosen_field;
            end
            KIND_DELETE: begin
                live_entry     = any_match;
                live_age_write = any_match & (chosen_counter != 2'd0);
                live_age_word  = age_word & ~chosen_field;
            end
            KIND_AGE: begin
                live_write0    = clear0;
                live_write1    = clear1;
                live_age_write = age_word != 32'd0;
                live_age_word  = aged_word;
            end
            default: begin
                live_entry     = 1'b0;
            end
        endcase
        if (live_entry) begin
            live_write0 = half ? {WAYS{1'b0}} : chosen;
            live_write1 = half ? chosen : {WAYS{1'b0}};
        end
    end

    clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (hold_load),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    always @(posedge hold_clk) begin
        held_write0    <= live_write0;
        held_write1    <= live_write1;
        held_age_write <= live_age_write;
        held_age_word  <= live_age_word;
        held_way       <= chosen_way;
        held_found     <= any_match;
        held_counter   <= read_counter;
        held_aged      <= aged_count;
    end

    assign write0          = oldest_held ? held_write0    : live_write0;
    assign write1          = oldest_held ? held_write1    : live_write1;
    assign age_write       = oldest_held ? held_age_write : live_age_write;
    assign age_write_word  = oldest_held ? held_age_word  : live_age_word;
    assign decided_way     = oldest_held ? held_way       : chosen_way;
    assign found           = oldest_held ? held_found     : any_match;
    assign decided_counter = oldest_held ? held_counter   : read_counter;
    assign decided_aged    = oldest_held ? held_aged      : aged_count;

    // ------------------------------------------------------------------------
    // Retire: table and age writes
    // ------------------------------------------------------------------------

    // A read takes the banks ahead of a write. The head then waits, which
    // costs no more than a cycle, because a third operation cannot issue.
    assign writes      = (|write0) | (|write1) | age_write;
    assign tables_free = (~(|write0) | engine_half_free[0]) & (~(|write1) | engine_half_free[1]);
    assign retire      = oldest_ready & tables_free & ~(issue & writes);

    always @(*) begin
        engine_table_write0 = {WAYS{1'b0}};
        engine_table_write1 = {WAYS{1'b0}};
        if (state == STATE_INIT) begin
            engine_table_write0 = ALL_WAYS;
            engine_table_write1 = ALL_WAYS;
        end else if (retire) begin
            engine_table_write0 = write0;
            engine_table_write1 = write1;
        end
    end

    // ------------------------------------------------------------------------
    // Sequencing
    // ------------------------------------------------------------------------

    always @(*) begin
        dequeue = 1'b0;
        case (state)
            STATE_RUN:      dequeue = retire | (serial_start & (head_kind == KIND_BAD));
            STATE_HUB:      dequeue = engine_hub_free & (head_kind == KIND_HUB_WRITE);
            STATE_HUB_WAIT: dequeue = 1'b1;
            default:        dequeue = 1'b0;
        endcase
    end

    always @(posedge clk) begin
        if (rst) begin
            state       <= STATE_INIT;
            init_count  <= 8'd0;
            init_done   <= 1'b0;
            age_address <= 8'd0;
        end else begin
            case (state)
                STATE_INIT: begin
                    init_count <= init_count + 8'd1;
                    if (init_count == 8'd255) begin
                        state     <= STATE_RUN;
                        init_done <= 1'b1;
                    end
                end
                STATE_RUN: begin
                    if (serial_start && head_hub) begin
                        state <= STATE_HUB;
                    end
                    if (retire && head_kind == KIND_AGE) begin
                        age_address <= age_address + 8'd1;
                    end
                end
                STATE_HUB: begin
                    if (engine_hub_free && head_kind == KIND_HUB_WRITE) begin
                        state <= STATE_RUN;
                    end else if (engine_hub_free) begin
                        state <= STATE_HUB_WAIT;
                    end
                end
                default: begin
                    state <= STATE_RUN;
                end
            endcase
        end
    end

    // Pipeline occupancy
    always @(posedge clk) begin
        if (rst) begin
            flight          <= 2'd0;
            compare_pending <= 1'b0;
            compare_slot    <= 8'd0;
            next            <= 8'd1;
            oldest_address  <= 8'd0;
            second_address  <= 8'd0;
            oldest_held     <= 1'b0;
            read_select     <= {WAYS{1'b0}};
        end else begin
            flight          <= flight + {1'b0, issue} - {1'b0, retire};
            compare_pending <= issue;
            if (issue) begin
                compare_slot <= next;
            end
            if (issue || (dequeue && !retire)) begin
                next <= {next[6:0], next[7]};
            end
            if (issue && next_kind == KIND_READ) begin
                read_select <= ALL_WAYS & ({{(WAYS-1){1'b0}}, 1'b1} << next_read_way);
            end
            if (retire) begin
                oldest_address <= (issue || flight == 2'd1) ? next_address : second_address;
            end else if (issue && flight == 2'd0) begin
                oldest_address <= next_address;
            end
            if (issue && flight != 2'd0) begin
                second_address <= next_address;
            end
            if (retire) begin
                oldest_held <= 1'b0;
            end else if (hold_load) begin
                oldest_held <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Bank ports
    // ------------------------------------------------------------------------

    assign engine_table_read    = issue & next_table;

    // The ways' key copies load whenever an operation waits, issued or not.
    // A copy is compared only in the cycle after a read, so a load without
    // a read is never used, and the clock-gate enable stays two levels deep.
    assign engine_key_load      = (state == STATE_RUN) & next_valid;
    assign engine_table_half    = next_index[8];
    assign engine_read_key      = next_key;
    assign engine_compare_data  = compare_data;
    assign engine_table_address = (state == STATE_INIT) ? init_count :
                                  issue                 ? next_address :
                                                          write_address;
    assign engine_table_entry   = head_payload;
    assign engine_table_clear   = (state == STATE_INIT) | (head_kind == KIND_DELETE) | (head_kind == KIND_AGE);
    assign engine_table_select  = read_select;

    assign engine_age_enable     = (state == STATE_INIT) | issue | (retire & age_write);
    assign engine_age_write      = (state == STATE_INIT) | (retire & age_write);
    assign engine_age_address    = engine_table_address;
    assign engine_age_write_data = (state == STATE_INIT) ? 32'd0 : age_write_word;

    // The initial clear writes the hub bank too, so it holds the hub port.
    assign engine_hub_request    = (state == STATE_INIT) | (state == STATE_HUB);
    assign engine_hub_enable     = (state == STATE_INIT) | ((state == STATE_HUB) & engine_hub_free);
    assign engine_hub_write      = (state == STATE_INIT) | (head_kind == KIND_HUB_WRITE);
    assign engine_hub_address    = (state == STATE_INIT) ? init_count : head_payload[127:120];
    assign engine_hub_write_data = (state == STATE_INIT) ? 64'd0 : head_payload[63:0];

    // ------------------------------------------------------------------------
    // Completion and events
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst) begin
            done_valid        <= 1'b0;
            done_status       <= STATUS_DONE;
            done_age          <= 2'd0;
            done_index        <= 9'd0;
            done_way          <= 3'd0;
            event_learns      <= 1'b0;
            event_learn_drops <= 1'b0;
            event_aged_out    <= 5'd0;
        end else begin
            done_valid        <= 1'b0;
            event_learns      <= 1'b0;
            event_learn_drops <= stage_drop | learn_lost;
            event_aged_out    <= 5'd0;
            if (dequeue) begin
                done_valid  <= (head_kind != KIND_LEARN) & (head_kind != KIND_AGE);
                done_status <= STATUS_DONE;
                done_age    <= decided_counter;
                done_index  <= head_index;
                done_way    <= head_indexed ? head_read_way : decided_way;
                if (head_kind == KIND_BAD) begin
                    done_status <= STATUS_BAD;
                end else if (head_kind == KIND_DELETE && !found) begin
                    done_status <= STATUS_NOT_FOUND;
                    done_way    <= 3'd0;
                end
                if (head_kind == KIND_LEARN) begin
                    event_learns <= writes;
                end
                if (head_kind == KIND_AGE) begin
                    event_aged_out <= decided_aged;
                end
            end
        end
    end

    // Station moves
    // A learn that found its key writes the entry only when its data
    // differs, so the entry write of a found key is the move.
    always @(posedge clk) begin
        if (rst) begin
            event_station_moves <= 1'b0;
        end else begin
            event_station_moves <= dequeue & (head_kind == KIND_LEARN) & found & ((|write0) | (|write1));
        end
    end

    assign done_entry     = engine_read_entry;
    assign done_hub_entry = engine_hub_read_data;

endmodule
