// ----------------------------------------------------------------------------
// mac_table_way.v  One table way: bank pair and comparator
// ----------------------------------------------------------------------------
module mac_table_way (
    input  wire         clk,
    input  wire         scan_en,

    // Bank ports
    input  wire         bank0_enable,
    input  wire         bank0_write,
    input  wire [7:0]   bank0_address,
    input  wire         bank1_enable,
    input  wire         bank1_write,
    input  wire [7:0]   bank1_address,
    input  wire [127:0] write_data,

    // Key copy, taken with the bank address
    input  wire         key_load,
    input  wire [55:0]  key,
    input  wire         key_bank,

    // Lookup result
    input  wire         compare_valid,
    output reg          hit,
    output reg  [71:0]  hit_data,

    // Engine result
    input  wire         engine_capture,
    input  wire [71:0]  engine_data,
    output reg          engine_match,
    output reg          engine_empty,
    output reg          engine_same,
    output reg  [55:0]  engine_key
);

    wire         key_clk;
    wire         data_clk;
    wire         engine_clk;
    wire [127:0] bank0_read;
    wire [127:0] bank1_read;
    reg  [55:0]  key_copy;
    reg          select0;
    reg          select1;
    wire [127:0] entry;
    wire         occupied;
    wire         match;

    // Banks
    sram_256x128 u_bank0 (
        .clk        (clk),
        .enable     (bank0_enable),
        .write      (bank0_write),
        .address    (bank0_address),
        .write_data (write_data),
        .read_data  (bank0_read)
    );

    sram_256x128 u_bank1 (
        .clk        (clk),
        .enable     (bank1_enable),
        .write      (bank1_write),
        .address    (bank1_address),
        .write_data (write_data),
        .read_data  (bank1_read)
    );

    // Key copy
    clock_gate u_key_gate (
        .clk         (clk),
        .enable      (key_load),
        .test_enable (scan_en),
        .gated_clk   (key_clk)
    );

    // The bank select is kept as two flops rather than one with its
    // inverse, so that each entry bit maps to a single AND-OR cell.
    always @(posedge key_clk) begin
        key_copy <= key;
        select0  <= ~key_bank;
        select1  <= key_bank;
    end

    // Bank select and compare
    assign entry    = ({128{select0}} & bank0_read) | ({128{select1}} & bank1_read);
    assign occupied = |entry[71:56];
    assign match    = (entry[127:72] == key_copy) & occupied;

    // Lookup result
    always @(posedge clk) begin
        hit <= compare_valid & match;
    end

    clock_gate u_data_gate (
        .clk         (clk),
        .enable      (compare_valid | engine_capture),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk) begin
        hit_data <= entry[71:0];
    end

    // Engine result
    // Held until the next engine read, because lookups reuse hit and hit_data
    // while the engine waits for a free half.
    clock_gate u_engine_gate (
        .clk         (clk),
        .enable      (engine_capture),
        .test_enable (scan_en),
        .gated_clk   (engine_clk)
    );

    always @(posedge engine_clk) begin
        engine_match <= match;
        engine_empty <= ~occupied;
        engine_same  <= entry[71:0] == engine_data;
        engine_key   <= entry[127:72];
    end

endmodule
