// ----------------------------------------------------------------------------
// mac_table.v  MAC table ways, hub bank and age bank
// ----------------------------------------------------------------------------
module mac_table #(
    parameter WAYS = 8
) (
    input  wire            clk,
    input  wire            rst,
    input  wire            scan_en,

    // Lookup
    input  wire            lookup_valid,
    input  wire [55:0]     lookup_key,
    input  wire [8:0]      lookup_index,
    output reg             result_valid,
    output reg             result_hit,
    output reg  [15:0]     result_lid,
    output reg  [23:0]     result_qpn,
    output reg  [31:0]     result_qkey,
    output reg  [63:0]     result_hub,

    // Hub read port
    input  wire            hub_req_valid,
    output wire            hub_req_ready,
    input  wire [7:0]      hub_req_number,
    output reg             hub_rsp_valid,
    output wire [63:0]     hub_rsp_entry,

    // Engine table access
    output wire            engine_read_free,
    output wire [1:0]      engine_half_free,
    input  wire            engine_table_read,
    input  wire            engine_key_load,
    input  wire            engine_table_half,
    input  wire [55:0]     engine_read_key,
    input  wire [71:0]     engine_compare_data,
    input  wire [7:0]      engine_table_address,
    input  wire [WAYS-1:0] engine_table_write0,
    input  wire [WAYS-1:0] engine_table_write1,
    input  wire [127:0]    engine_table_entry,
    input  wire            engine_table_clear,
    input  wire [WAYS-1:0] engine_table_select,
    output wire [WAYS-1:0] engine_way_match,
    output wire [WAYS-1:0] engine_way_empty,
    output wire [WAYS-1:0] engine_way_same,
    output reg  [127:0]    engine_read_entry,

    // Engine age bank access
    input  wire            engine_age_enable,
    input  wire            engine_age_write,
    input  wire [7:0]      engine_age_address,
    input  wire [31:0]     engine_age_write_data,
    output wire [31:0]     engine_age_read_data,

    // Engine hub bank access
    output wire            engine_hub_free,
    input  wire            engine_hub_request,
    input  wire            engine_hub_enable,
    input  wire            engine_hub_write,
    input  wire [7:0]      engine_hub_address,
    input  wire [63:0]     engine_hub_write_data,
    output wire [63:0]     engine_hub_read_data
);

    wire            lookup_half0;
    wire            lookup_half1;
    wire [7:0]      bank0_address;
    wire [7:0]      bank1_address;
    wire            engine_read0;
    wire            engine_read1;
    wire [127:0]    write_data;
    wire            key_load;
    wire [55:0]     key;
    wire            key_bank;
    reg             compare_valid;
    reg             select_valid;
    reg             engine_compare;
    reg             engine_select_stage;
    wire [WAYS-1:0] way_hit;
    wire [71:0]     way_hit_data [0:WAYS-1];
    wire [55:0]     way_key [0:WAYS-1];
    wire [WAYS-1:0] selector;
    reg  [71:0]     selected_data;
    reg  [55:0]     selected_key;
    wire            select_clk;
    wire            read_clk;
    wire            hub_enable;
    wire            hub_write;
    wire [7:0]      hub_address;
    wire [63:0]     hub_read;
    wire            hub_transfer;
    reg             hub_read_pending;
    reg  [63:0]     hub_read_data;
    reg             hub_rsp_stage;
    wire            hub_clk;
    reg             lookup_hub_late;
    reg             lookup_hub_late_select;
    reg  [7:0]      late_hub_number;
    wire            lookup_hub_now;
    integer         w;

    // Bank half arbitration
    // A lookup takes every bank of its half, and the engine may write the
    // other half beside it. An engine read shares the key copies and
    // comparators with lookups, so it needs a cycle without a lookup.
    assign lookup_half0     = lookup_valid & ~lookup_index[8];
    assign lookup_half1     = lookup_valid &  lookup_index[8];
    assign engine_read_free = ~lookup_valid;
    assign engine_half_free = {~lookup_half1, ~lookup_half0};

    assign bank0_address = lookup_half0 ? lookup_index[7:0] : engine_table_address;
    assign bank1_address = lookup_half1 ? lookup_index[7:0] : engine_table_address;
    assign engine_read0  = engine_table_read & ~engine_table_half;
    assign engine_read1  = engine_table_read &  engine_table_half;
    assign write_data    = engine_table_clear ? 128'd0 : engine_table_entry;

    // Key for the way comparators
    // The engine may read one operation while it writes another, so the key
    // of its read, the data of its compare and the entry it writes come on
    // separate buses.
    assign key_load = lookup_valid | engine_key_load;
    assign key      = lookup_valid ? lookup_key : engine_read_key;
    assign key_bank = lookup_valid ? lookup_index[8] : engine_table_half;

    // Lookup pipeline
    always @(posedge clk) begin
        if (rst) begin
            compare_valid       <= 1'b0;
            select_valid        <= 1'b0;
            result_valid        <= 1'b0;
            engine_compare      <= 1'b0;
            engine_select_stage <= 1'b0;
        end else begin
            compare_valid       <= lookup_valid;
            select_valid        <= compare_valid;
            result_valid        <= select_valid;
            engine_compare      <= engine_table_read;
            engine_select_stage <= engine_compare;
        end
    end

    // Ways
    genvar g;
    generate
        for (g = 0; g < WAYS; g = g + 1) begin : way
            mac_table_way u_way (
                .clk            (clk),
                .scan_en        (scan_en),
                .bank0_enable   (lookup_half0 | engine_read0 | engine_table_write0[g]),
                .bank0_write    (~lookup_half0 & engine_table_write0[g]),
                .bank0_address  (bank0_address),
                .bank1_enable   (lookup_half1 | engine_read1 | engine_table_write1[g]),
                .bank1_write    (~lookup_half1 & engine_table_write1[g]),
                .bank1_address  (bank1_address),
                .write_data     (write_data),
                .key_load       (key_load),
                .key            (key),
                .key_bank       (key_bank),
                .compare_valid  (compare_valid),
                .hit            (way_hit[g]),
                .hit_data       (way_hit_data[g]),
                .engine_capture (engine_compare),
                .engine_data    (engine_compare_data),
                .engine_match   (engine_way_match[g]),
                .engine_empty   (engine_way_empty[g]),
                .engine_same    (engine_way_same[g]),
                .engine_key     (way_key[g])
            );
        end
    endgenerate

    // Way select
    // A lookup selects its hit way, and at most one way hits. A table read
    // selects its own way. The two never meet here, because the table read
    // took a cycle without a lookup.
    assign selector = engine_select_stage ? engine_table_select : way_hit;

    always @(*) begin
        selected_data = 72'd0;
        selected_key  = 56'd0;
        for (w = 0; w < WAYS; w = w + 1) begin
            selected_data = selected_data | ({72{selector[w]}} & way_hit_data[w]);
            selected_key  = selected_key  | ({56{selector[w]}} & way_key[w]);
        end
    end

    clock_gate u_select_gate (
        .clk         (clk),
        .enable      (select_valid),
        .test_enable (scan_en),
        .gated_clk   (select_clk)
    );

    always @(posedge clk) begin
        if (rst) begin
            result_hit <= 1'b0;
        end else begin
            result_hit <= select_valid & (|way_hit);
        end
    end

    always @(posedge select_clk) begin
        result_lid  <= selected_data[71:56];
        result_qpn  <= selected_data[55:32];
        result_qkey <= selected_data[31:0];
        result_hub  <= lookup_hub_late_select ? hub_read : hub_read_data;
    end

    // Table read result
    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (engine_select_stage),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk) begin
        engine_read_entry <= {selected_key, selected_data};
    end

    // Age bank
    sram_256x32 u_age_bank (
        .clk        (clk),
        .enable     (engine_age_enable),
        .write      (engine_age_write),
        .address    (engine_age_address),
        .write_data (engine_age_write_data),
        .read_data  (engine_age_read_data)
    );

    // Hub bank
    // A late lookup first, then the engine, the decapsulator and a new
    // lookup. A lookup that loses the bank to the decapsulator reads one
    // cycle later, straight into the select stage, so neither stream waits
    // at line rate. The engine holds its request while it waits, which keeps
    // the decapsulator off the bank.
    assign engine_hub_free = ~lookup_valid & ~lookup_hub_late;
    assign hub_req_ready   = ~lookup_hub_late & ~engine_hub_request;
    assign hub_transfer    = hub_req_valid & hub_req_ready;
    assign lookup_hub_now  = lookup_valid & ~lookup_hub_late & ~hub_transfer;

    assign hub_enable  = lookup_hub_late | lookup_hub_now | engine_hub_enable | hub_transfer;
    assign hub_write   = ~lookup_valid & ~lookup_hub_late & engine_hub_enable & engine_hub_write;
    assign hub_address = lookup_hub_late   ? late_hub_number :
                         hub_transfer      ? hub_req_number :
                         lookup_valid      ? lookup_key[55:48] :
                                             engine_hub_address;

    // Late lookup
    // The key register may load the next lookup meanwhile, so the hub number
    // is kept one cycle.
    always @(posedge clk) begin
        late_hub_number <= lookup_key[55:48];
    end

    always @(posedge clk) begin
        if (rst) begin
            lookup_hub_late        <= 1'b0;
            lookup_hub_late_select <= 1'b0;
        end else begin
            lookup_hub_late        <= lookup_valid & ~lookup_hub_now;
            lookup_hub_late_select <= lookup_hub_late;
        end
    end

    sram_256x64 u_hub_bank (
        .clk        (clk),
        .enable     (hub_enable),
        .write      (hub_write),
        .address    (hub_address),
        .write_data (engine_hub_write_data),
        .read_data  (hub_read)
    );

    // Hub read data, one register for every reader
    always @(posedge clk) begin
        if (rst) begin
            hub_read_pending <= 1'b0;
            hub_rsp_stage    <= 1'b0;
            hub_rsp_valid    <= 1'b0;
        end else begin
            hub_read_pending <= hub_enable & ~hub_write;
            hub_rsp_stage    <= hub_transfer;
            hub_rsp_valid    <= hub_rsp_stage;
        end
    end

    clock_gate u_hub_gate (
        .clk         (clk),
        .enable      (hub_read_pending),
        .test_enable (scan_en),
        .gated_clk   (hub_clk)
    );

    always @(posedge hub_clk) begin
        hub_read_data <= hub_read;
    end

    assign hub_rsp_entry        = hub_read_data;
    assign engine_hub_read_data = hub_read_data;

endmodule
