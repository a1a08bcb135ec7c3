// ----------------------------------------------------------------------------
// station_moves_patch.v  Gate patch of the station-move ECO
// ----------------------------------------------------------------------------
// The ports are nets of the released layout, named with the polarity that
// they carry there (a _n name is the inverse, as on a QN output). The
// registers carry the names that they get in the resynthesised netlist, so
// that equivalence matches them by name.
module station_moves_patch (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        learn_event_next,
    input  wire        found_n,
    input  wire        unwritten_bank0,
    input  wire        unwritten_bank1,
    input  wire [7:0]  address_n,
    input  wire [7:0]  opcode_n,
    input  wire        execute_n,
    input  wire        accept,
    input  wire        known_opcode,
    input  wire [31:0] value_next,
    output wire        known_opcode_next,
    output wire [31:0] value_d
);

    // Kept, so that the flops take these names and not those of the wires
    // that alias them
    (* keep *) reg         \u_table_engine.event_station_moves ;
    (* keep *) reg  [15:0] \u_mgmt.station_moves_low ;
    (* keep *) reg  [15:0] \u_mgmt.station_moves_high ;
    (* keep *) reg         \u_mgmt.station_moves_carry ;

    wire [7:0]  address;
    wire [7:0]  opcode;
    wire        execute;
    wire        station_address;
    wire        id_address;
    wire        station_term;
    wire        clear;
    wire [16:0] low_sum;
    wire [15:0] high_value;
    wire        read_station;
    wire        read_id;
    wire        keep_value;
    wire [31:0] counter_bytes;

    assign address = ~address_n;
    assign opcode  = ~opcode_n;
    assign execute = ~execute_n;

    // Decode
    assign station_address   = address == 8'h1D;
    assign id_address        = address == 8'h00;
    assign station_term      = station_address & opcode[7:2] == 6'd0;
    assign known_opcode_next = known_opcode | station_term;
    assign clear             = station_term & execute & opcode[1:0] == 2'b10;

    // Move event
    // The learn event's next state already holds the reset, the dequeue of
    // a learn and the write of its entry or age word.
    always @(posedge clk) begin
        \u_table_engine.event_station_moves  <= learn_event_next & ~found_n & ~(unwritten_bank0 & unwritten_bank1);
    end

    // Counter
    assign low_sum = {1'b0, \u_mgmt.station_moves_low } + {16'd0, \u_table_engine.event_station_moves };

    always @(posedge clk) begin
        if (!reset_n) begin
            \u_mgmt.station_moves_low    <= 16'd0;
            \u_mgmt.station_moves_high   <= 16'd0;
            \u_mgmt.station_moves_carry  <= 1'b0;
        end else if (clear) begin
            \u_mgmt.station_moves_low    <= {15'd0, \u_table_engine.event_station_moves };
            \u_mgmt.station_moves_high   <= 16'd0;
            \u_mgmt.station_moves_carry  <= 1'b0;
        end else begin
            \u_mgmt.station_moves_low    <= low_sum[15:0];
            \u_mgmt.station_moves_high   <= high_value;
            \u_mgmt.station_moves_carry  <= low_sum[16];
        end
    end

    assign high_value = \u_mgmt.station_moves_high  + {15'd0, \u_mgmt.station_moves_carry };

    // Read data
    // accept and execute come from different states, so the term with
    // accept only matters in codes that the one-hot state never takes; it
    // keeps the leg equal to the RTL's priority in every code.
    assign read_station = ~accept & execute & station_address;
    assign read_id      = ~accept & execute & id_address;
    assign keep_value   = ~read_station;

    // The counter reads as {high_value, low}, byte-swapped into the operand
    assign counter_bytes = {\u_mgmt.station_moves_low [7:0], \u_mgmt.station_moves_low [15:8],
                            high_value[7:0], high_value[15:8]};

    // Read leg
    // The release's read data is the last arrival at the operand flops, so
    // it enters the leg's one gate directly; mapped freely it went through
    // two gates and 65 ps at SS.
    genvar index;
    generate
        for (index = 0; index < 32; index = index + 1) begin : leg
            if (index == 24) begin : revision
                AO221x1_ASAP7_75t_SL u_gate (
                    .A1 (value_next[index]),
                    .A2 (keep_value),
                    .B1 (read_station),
                    .B2 (counter_bytes[index]),
                    .C  (read_id),
                    .Y  (value_d[index])
                );
            end else begin : plain
                AO22x1_ASAP7_75t_SL u_gate (
                    .A1 (value_next[index]),
                    .A2 (keep_value),
                    .B1 (read_station),
                    .B2 (counter_bytes[index]),
                    .Y  (value_d[index])
                );
            end
        end
    endgenerate

endmodule
