// ----------------------------------------------------------------------------
// eoib_defs.vh  Shared constants and table index fold
// ----------------------------------------------------------------------------

// Management opcodes
localparam [7:0] OP_REG_READ     = 8'h01;
localparam [7:0] OP_REG_WRITE    = 8'h02;
localparam [7:0] OP_TABLE_WRITE  = 8'h03;
localparam [7:0] OP_TABLE_DELETE = 8'h04;
localparam [7:0] OP_TABLE_READ   = 8'h05;
localparam [7:0] OP_HUB_WRITE    = 8'h06;
localparam [7:0] OP_HUB_READ     = 8'h07;

// Management status
localparam [1:0] STATUS_DONE      = 2'd0;
localparam [1:0] STATUS_NOT_FOUND = 2'd1;
localparam [1:0] STATUS_BAD       = 2'd2;

// Fixed queue pairs and keys
localparam [23:0] QPN_MGMT  = 24'h000001;
localparam [23:0] QPN_FLOOD = 24'hFFFFFF;
localparam [31:0] QKEY_MGMT = 32'h80010000;
localparam [15:0] PKEY_MGMT = 16'hFFFF;

// Header constants
localparam [7:0] EOIB_SIGNATURE = 8'hC0;
localparam [7:0] BTH_OPCODE     = 8'h64;
localparam [1:0] LNH_BTH        = 2'd2;
localparam [1:0] LNH_GRH        = 2'd3;
localparam [7:0] GRH_NEXT_HDR   = 8'h1B;
localparam [7:0] GRH_HOP_LIMIT  = 8'hFF;
localparam [3:0] GRH_IP_VERSION = 4'd6;

// Table entry fields
localparam ENTRY_HUB_MSB  = 127;
localparam ENTRY_KEY_LSB  = 72;
localparam ENTRY_LID_MSB  = 71;
localparam ENTRY_LID_LSB  = 56;
localparam ENTRY_QPN_MSB  = 55;
localparam ENTRY_QPN_LSB  = 32;
localparam ENTRY_QKEY_MSB = 31;

// Index fold of {hub, MAC}
function [8:0] table_index;
    input [55:0] key;
    begin
        table_index = key[8:0] ^ key[17:9] ^ key[26:18] ^ key[35:27]
                    ^ key[44:36] ^ key[53:45] ^ {7'b0, key[55:54]};
    end
endfunction
