# ----------------------------------------------------------------------------
# eoib_slice_eco1.rtl.patch  Station-move counter and ID revision 0x01
# ----------------------------------------------------------------------------
diff -ru a/rtl/eoib_slice.v b/rtl/eoib_slice.v
--- a/rtl/eoib_slice.v
+++ b/rtl/eoib_slice.v
@@ -94,6 +94,7 @@
     wire         event_learns;
     wire         event_learn_drops;
     wire [4:0]   event_aged_out;
+    wire         event_station_moves;
 
     wire         init_done;
 
@@ -255,6 +256,7 @@
         .event_learns          (event_learns),
         .event_learn_drops     (event_learn_drops),
         .event_aged_out        (event_aged_out),
+        .event_station_moves   (event_station_moves),
         .engine_read_free      (engine_read_free),
         .engine_half_free      (engine_half_free),
         .engine_table_read     (engine_table_read),
@@ -363,7 +365,8 @@
         .event_decap_bad         (event_decap_bad),
         .event_learns            (event_learns),
         .event_learn_drops       (event_learn_drops),
-        .event_aged_out          (event_aged_out)
+        .event_aged_out          (event_aged_out),
+        .event_station_moves     (event_station_moves)
     );
 
     // ------------------------------------------------------------------------
diff -ru a/rtl/mgmt.v b/rtl/mgmt.v
--- a/rtl/mgmt.v
+++ b/rtl/mgmt.v
@@ -64,7 +64,8 @@
     input  wire         event_decap_bad,
     input  wire         event_learns,
     input  wire         event_learn_drops,
-    input  wire [4:0]   event_aged_out
+    input  wire [4:0]   event_aged_out,
+    input  wire         event_station_moves
 );
 
 `include "eoib_defs.vh"
@@ -95,6 +96,10 @@
     localparam [7:0]  WAYS_BYTE = WAYS;
     localparam [31:0] ID_VALUE  = {16'hE01B, WAYS_BYTE, 8'h00};
 
+    // Revision 0x01
+    localparam [7:0] ADDR_STATION_MOVES = 8'h1D;
+    localparam [7:0] REVISION           = 8'h01;
+
     function [31:0] byte_swap;
         input [31:0] value;
         begin
@@ -134,7 +139,8 @@
 
     assign address_known    = address <= ADDR_SL_VL
                             | address == ADDR_MGID_0 | address == ADDR_MGID_1
-                            | (address >= ADDR_SGID_0 & address < ADDR_COUNTERS + COUNTERS);
+                            | (address >= ADDR_SGID_0 & address < ADDR_COUNTERS + COUNTERS)
+                            | address == ADDR_STATION_MOVES;
     assign address_writable = address_known & address != ADDR_ID;
 
     assign execute        = state == STATE_EXECUTE;
@@ -214,6 +220,7 @@
     // ------------------------------------------------------------------------
     // Operand bytes loaded by group
     reg  [31:0]  read_value;
+    wire [31:0]  register_value;
     reg  [31:0]  operand_head;
     reg  [31:0]  operand_value;
     reg  [63:0]  operand_entry;
@@ -303,7 +310,7 @@
         if (accept) begin
             operand_value <= req_operands[63:32];
         end else if (execute) begin
-            operand_value <= byte_swap(read_value);
+            operand_value <= byte_swap(register_value);
         end else begin
             operand_value <= entry_bytes[63:32];
         end
@@ -494,4 +501,44 @@
         endcase
     end
 
+    // ------------------------------------------------------------------------
+    // Station moves
+    // ------------------------------------------------------------------------
+    reg  [15:0] station_moves_low;
+    reg  [15:0] station_moves_high;
+    reg         station_moves_carry;
+    wire [16:0] station_moves_sum;
+    wire        station_moves_clear;
+    wire [31:0] station_moves_value;
+    wire [7:0]  revision_bits;
+
+    // Counter
+    assign station_moves_clear = register_write & address == ADDR_STATION_MOVES;
+    assign station_moves_sum   = {1'b0, station_moves_low} + {16'd0, event_station_moves};
+
+    always @(posedge clk) begin
+        if (rst) begin
+            station_moves_low   <= 16'd0;
+            station_moves_high  <= 16'd0;
+            station_moves_carry <= 1'b0;
+        end else if (station_moves_clear) begin
+            station_moves_low   <= {15'd0, event_station_moves};
+            station_moves_high  <= 16'd0;
+            station_moves_carry <= 1'b0;
+        end else begin
+            station_moves_low   <= station_moves_sum[15:0];
+            station_moves_high  <= station_moves_high + {15'd0, station_moves_carry};
+            station_moves_carry <= station_moves_sum[16];
+        end
+    end
+
+    assign station_moves_value = {station_moves_high + {15'd0, station_moves_carry}, station_moves_low};
+
+    // Read data
+    // The counter and the revision enter behind the release's read mux, which
+    // is left as it was, so ID_VALUE still carries revision 0x00.
+    assign revision_bits  = address == ADDR_ID ? REVISION : 8'h00;
+    assign register_value = address == ADDR_STATION_MOVES ? station_moves_value
+                                                          : {read_value[31:8], read_value[7:0] | revision_bits};
+
 endmodule
diff -ru a/rtl/table_engine.v b/rtl/table_engine.v
--- a/rtl/table_engine.v
+++ b/rtl/table_engine.v
@@ -43,6 +43,7 @@
     output reg             event_learns,
     output reg             event_learn_drops,
     output reg  [4:0]      event_aged_out,
+    output reg             event_station_moves,
 
     // Table access in mac_table
     input  wire            engine_read_free,
@@ -821,6 +822,17 @@
         end
     end
 
+    // Station moves
+    // A learn that found its key writes the entry only when its data
+    // differs, so the entry write of a found key is the move.
+    always @(posedge clk) begin
+        if (rst) begin
+            event_station_moves <= 1'b0;
+        end else begin
+            event_station_moves <= dequeue & (head_kind == KIND_LEARN) & found & ((|write0) | (|write1));
+        end
+    end
+
     assign done_entry     = engine_read_entry;
     assign done_hub_entry = engine_hub_read_data;
 
