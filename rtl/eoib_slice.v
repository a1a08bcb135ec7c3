// ----------------------------------------------------------------------------
// eoib_slice.v  EoIB gateway forwarding slice top level
// ----------------------------------------------------------------------------
module eoib_slice #(
    parameter WAYS = 6
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         ref_clk,
    input  wire         ref_rst_n,

    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out,

    input  wire [255:0] eth_rx_tdata,
    input  wire [31:0]  eth_rx_tkeep,
    input  wire [21:0]  eth_rx_tuser,
    input  wire         eth_rx_tlast,
    input  wire         eth_rx_tvalid,
    output wire         eth_rx_tready,

    output wire [255:0] eth_tx_tdata,
    output wire [31:0]  eth_tx_tkeep,
    output wire [0:0]   eth_tx_tuser,
    output wire         eth_tx_tlast,
    output wire         eth_tx_tvalid,
    input  wire         eth_tx_tready,

    input  wire [255:0] ib_rx_tdata,
    input  wire [31:0]  ib_rx_tkeep,
    input  wire         ib_rx_tlast,
    input  wire         ib_rx_tvalid,
    output wire         ib_rx_tready,

    output wire [255:0] ib_tx_tdata,
    output wire [31:0]  ib_tx_tkeep,
    output wire [0:0]   ib_tx_tuser,
    output wire         ib_tx_tlast,
    output wire         ib_tx_tvalid,
    input  wire         ib_tx_tready
);

    // Scan chains are stitched in the layout; the RTL ties the outputs low.
    assign scan_out = 16'd0;

    // ------------------------------------------------------------------------
    // Resets and time base
    // ------------------------------------------------------------------------
    wire rst;
    wire tick;

    reset_sync u_reset (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst       (rst)
    );

    age_timebase u_timebase (
        .clk       (clk),
        .rst       (rst),
        .ref_clk   (ref_clk),
        .ref_rst_n (ref_rst_n),
        .test_mode (test_mode),
        .tick      (tick)
    );

    // ------------------------------------------------------------------------
    // Configuration and events
    // ------------------------------------------------------------------------
    wire         cfg_learn;
    wire         cfg_age;
    wire [15:0]  cfg_local_lid;
    wire [23:0]  cfg_data_qpn;
    wire [11:0]  cfg_max_frame;
    wire [23:0]  cfg_age_period;
    wire [3:0]   cfg_sl;
    wire [3:0]   cfg_vl;
    wire [63:0]  cfg_mgid_prefix;
    wire [127:0] cfg_sgid;

    wire         event_encap_packets;
    wire         event_encap_floods;
    wire         event_encap_drop_length;
    wire         event_encap_drop_hub;
    wire         event_encap_bad;
    wire         event_decap_frames;
    wire         event_decap_drop_pkey;
    wire         event_decap_drop_header;
    wire         event_decap_icrc_errors;
    wire         event_decap_bad;
    wire         event_learns;
    wire         event_learn_drops;
    wire [4:0]   event_aged_out;
    wire         event_station_moves;

    wire         init_done;

    // ------------------------------------------------------------------------
    // MAC table and engine
    // ------------------------------------------------------------------------
    wire         lookup_valid;
    wire [55:0]  lookup_key;
    wire [8:0]   lookup_index;
    wire [9:0]   lookup_words;
    wire [1:0]   lookup_pad;
    wire         result_valid;
    wire         result_hit;
    wire [15:0]  result_lid;
    wire [23:0]  result_qpn;
    wire [31:0]  result_qkey;
    wire [63:0]  result_hub;

    wire         hub_req_valid;
    wire         hub_req_ready;
    wire [7:0]   hub_req_number;
    wire         hub_rsp_valid;
    wire [63:0]  hub_rsp_entry;

    wire         learn_valid;
    wire [55:0]  learn_key;
    wire [15:0]  learn_lid;
    wire [23:0]  learn_qpn;
    wire [31:0]  learn_qkey;

    wire         op_valid;
    wire         op_ready;
    wire [2:0]   op_code;
    wire [127:0] op_entry;
    wire [8:0]   op_index;
    wire [2:0]   op_way;
    wire [7:0]   op_hub;
    wire [63:0]  op_hub_entry;
    wire         done_valid;
    wire [1:0]   done_status;
    wire [127:0] done_entry;
    wire [1:0]   done_age;
    wire [8:0]   done_index;
    wire [2:0]   done_way;
    wire [63:0]  done_hub_entry;

    wire            engine_read_free;
    wire [1:0]      engine_half_free;
    wire            engine_table_read;
    wire            engine_key_load;
    wire            engine_table_half;
    wire [55:0]     engine_read_key;
    wire [71:0]     engine_compare_data;
    wire [7:0]      engine_table_address;
    wire [WAYS-1:0] engine_table_write0;
    wire [WAYS-1:0] engine_table_write1;
    wire [127:0]    engine_table_entry;
    wire            engine_table_clear;
    wire [WAYS-1:0] engine_table_select;
    wire [WAYS-1:0] engine_way_match;
    wire [WAYS-1:0] engine_way_empty;
    wire [WAYS-1:0] engine_way_same;
    wire [127:0]    engine_read_entry;
    wire            engine_age_enable;
    wire            engine_age_write;
    wire [7:0]      engine_age_address;
    wire [31:0]     engine_age_write_data;
    wire [31:0]     engine_age_read_data;
    wire            engine_hub_free;
    wire            engine_hub_request;
    wire            engine_hub_enable;
    wire            engine_hub_write;
    wire [7:0]      engine_hub_address;
    wire [63:0]     engine_hub_write_data;
    wire [63:0]     engine_hub_read_data;

    mac_table #(
        .WAYS (WAYS)
    ) u_mac_table (
        .clk                   (clk),
        .rst                   (rst),
        .scan_en               (scan_en),
        .lookup_valid          (lookup_valid),
        .lookup_key            (lookup_key),
        .lookup_index          (lookup_index),
        .result_valid          (result_valid),
        .result_hit            (result_hit),
        .result_lid            (result_lid),
        .result_qpn            (result_qpn),
        .result_qkey           (result_qkey),
        .result_hub            (result_hub),
        .hub_req_valid         (hub_req_valid),
        .hub_req_ready         (hub_req_ready),
        .hub_req_number        (hub_req_number),
        .hub_rsp_valid         (hub_rsp_valid),
        .hub_rsp_entry         (hub_rsp_entry),
        .engine_read_free      (engine_read_free),
        .engine_half_free      (engine_half_free),
        .engine_table_read     (engine_table_read),
        .engine_key_load       (engine_key_load),
        .engine_table_half     (engine_table_half),
        .engine_read_key       (engine_read_key),
        .engine_compare_data   (engine_compare_data),
        .engine_table_address  (engine_table_address),
        .engine_table_write0   (engine_table_write0),
        .engine_table_write1   (engine_table_write1),
        .engine_table_entry    (engine_table_entry),
        .engine_table_clear    (engine_table_clear),
        .engine_table_select   (engine_table_select),
        .engine_way_match      (engine_way_match),
        .engine_way_empty      (engine_way_empty),
        .engine_way_same       (engine_way_same),
        .engine_read_entry     (engine_read_entry),
        .engine_age_enable     (engine_age_enable),
        .engine_age_write      (engine_age_write),
        .engine_age_address    (engine_age_address),
        .engine_age_write_data (engine_age_write_data),
        .engine_age_read_data  (engine_age_read_data),
        .engine_hub_free       (engine_hub_free),
        .engine_hub_request    (engine_hub_request),
        .engine_hub_enable     (engine_hub_enable),
        .engine_hub_write      (engine_hub_write),
        .engine_hub_address    (engine_hub_address),
        .engine_hub_write_data (engine_hub_write_data),
        .engine_hub_read_data  (engine_hub_read_data)
    );

    table_engine #(
        .WAYS (WAYS)
    ) u_table_engine (
        .clk                   (clk),
        .rst                   (rst),
        .scan_en               (scan_en),
        .init_done             (init_done),
        .tick                  (tick),
        .cfg_learn             (cfg_learn),
        .cfg_age               (cfg_age),
        .cfg_age_period        (cfg_age_period),
        .learn_valid           (learn_valid),
        .learn_key             (learn_key),
        .learn_lid             (learn_lid),
        .learn_qpn             (learn_qpn),
        .learn_qkey            (learn_qkey),
        .op_valid              (op_valid),
        .op_ready              (op_ready),
        .op_code               (op_code),
        .op_entry              (op_entry),
        .op_index              (op_index),
        .op_way                (op_way),
        .op_hub                (op_hub),
        .op_hub_entry          (op_hub_entry),
        .done_valid            (done_valid),
        .done_status           (done_status),
        .done_entry            (done_entry),
        .done_age              (done_age),
        .done_index            (done_index),
        .done_way              (done_way),
        .done_hub_entry        (done_hub_entry),
        .event_learns          (event_learns),
        .event_learn_drops     (event_learn_drops),
        .event_aged_out        (event_aged_out),
        .event_station_moves   (event_station_moves),
        .engine_read_free      (engine_read_free),
        .engine_half_free      (engine_half_free),
        .engine_table_read     (engine_table_read),
        .engine_key_load       (engine_key_load),
        .engine_table_half     (engine_table_half),
        .engine_read_key       (engine_read_key),
        .engine_compare_data   (engine_compare_data),
        .engine_table_address  (engine_table_address),
        .engine_table_write0   (engine_table_write0),
        .engine_table_write1   (engine_table_write1),
        .engine_table_entry    (engine_table_entry),
        .engine_table_clear    (engine_table_clear),
        .engine_table_select   (engine_table_select),
        .engine_way_match      (engine_way_match),
        .engine_way_empty      (engine_way_empty),
        .engine_way_same       (engine_way_same),
        .engine_read_entry     (engine_read_entry),
        .engine_age_enable     (engine_age_enable),
        .engine_age_write      (engine_age_write),
        .engine_age_address    (engine_age_address),
        .engine_age_write_data (engine_age_write_data),
        .engine_age_read_data  (engine_age_read_data),
        .engine_hub_free       (engine_hub_free),
        .engine_hub_request    (engine_hub_request),
        .engine_hub_enable     (engine_hub_enable),
        .engine_hub_write      (engine_hub_write),
        .engine_hub_address    (engine_hub_address),
        .engine_hub_write_data (engine_hub_write_data),
        .engine_hub_read_data  (engine_hub_read_data)
    );

    // ------------------------------------------------------------------------
    // Management
    // ------------------------------------------------------------------------
    wire         req_valid;
    wire         req_ready;
    wire [15:0]  req_slid;
    wire [23:0]  req_qpn;
    wire [23:0]  req_psn;
    wire [31:0]  req_word;
    wire [223:0] req_operands;

    wire         rsp_valid;
    wire         rsp_ready;
    wire [15:0]  rsp_dlid;
    wire [23:0]  rsp_qpn;
    wire [23:0]  rsp_psn;
    wire [31:0]  rsp_word;
    wire [223:0] rsp_operands;

    mgmt #(
        .WAYS (WAYS)
    ) u_mgmt (
        .clk                     (clk),
        .rst                     (rst),
        .scan_en                 (scan_en),
        .init_done               (init_done),
        .req_valid               (req_valid),
        .req_ready               (req_ready),
        .req_slid                (req_slid),
        .req_qpn                 (req_qpn),
        .req_psn                 (req_psn),
        .req_word                (req_word),
        .req_operands            (req_operands),
        .rsp_valid               (rsp_valid),
        .rsp_ready               (rsp_ready),
        .rsp_dlid                (rsp_dlid),
        .rsp_qpn                 (rsp_qpn),
        .rsp_psn                 (rsp_psn),
        .rsp_word                (rsp_word),
        .rsp_operands            (rsp_operands),
        .op_valid                (op_valid),
        .op_ready                (op_ready),
        .op_code                 (op_code),
        .op_entry                (op_entry),
        .op_index                (op_index),
        .op_way                  (op_way),
        .op_hub                  (op_hub),
        .op_hub_entry            (op_hub_entry),
        .done_valid              (done_valid),
        .done_status             (done_status),
        .done_entry              (done_entry),
        .done_age                (done_age),
        .done_index              (done_index),
        .done_way                (done_way),
        .done_hub_entry          (done_hub_entry),
        .cfg_learn               (cfg_learn),
        .cfg_age                 (cfg_age),
        .cfg_local_lid           (cfg_local_lid),
        .cfg_data_qpn            (cfg_data_qpn),
        .cfg_max_frame           (cfg_max_frame),
        .cfg_age_period          (cfg_age_period),
        .cfg_sl                  (cfg_sl),
        .cfg_vl                  (cfg_vl),
        .cfg_mgid_prefix         (cfg_mgid_prefix),
        .cfg_sgid                (cfg_sgid),
        .event_encap_packets     (event_encap_packets),
        .event_encap_floods      (event_encap_floods),
        .event_encap_drop_length (event_encap_drop_length),
        .event_encap_drop_hub    (event_encap_drop_hub),
        .event_encap_bad         (event_encap_bad),
        .event_decap_frames      (event_decap_frames),
        .event_decap_drop_pkey   (event_decap_drop_pkey),
        .event_decap_drop_header (event_decap_drop_header),
        .event_decap_icrc_errors (event_decap_icrc_errors),
        .event_decap_bad         (event_decap_bad),
        .event_learns            (event_learns),
        .event_learn_drops       (event_learn_drops),
        .event_aged_out          (event_aged_out),
        .event_station_moves     (event_station_moves)
    );

    // ------------------------------------------------------------------------
    // Encapsulator: eth_rx to ib_tx
    // ------------------------------------------------------------------------
    wire         eth_in_valid;
    wire         eth_in_ready;
    wire [255:0] eth_in_data;
    wire [31:0]  eth_in_keep;
    wire [21:0]  eth_in_user;
    wire         eth_in_last;

    wire         eth_start_open;
    wire         encap_out_ready;
    wire         encap_drain_due;

    stream_ingress #(
        .USER_WIDTH (22),
        .START_GATE (1)
    ) u_eth_rx (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .hold       (~init_done),
        .start_open (eth_start_open),
        .tdata      (eth_rx_tdata),
        .tkeep      (eth_rx_tkeep),
        .tuser      (eth_rx_tuser),
        .tlast      (eth_rx_tlast),
        .tvalid     (eth_rx_tvalid),
        .tready     (eth_rx_tready),
        .out_valid  (eth_in_valid),
        .out_ready  (eth_in_ready),
        .out_data   (eth_in_data),
        .out_keep   (eth_in_keep),
        .out_user   (eth_in_user),
        .out_last   (eth_in_last)
    );

    wire         result_flood;
    wire         result_next;
    wire         frame_valid;
    wire         frame_take;
    wire         frame_drop;
    wire         frame_flood;
    wire [7:0]   frame_last_index;
    wire [2:0]   frame_last_words;
    wire [255:0] header_beat0;
    wire [255:0] header_beat1;
    wire [63:0]  header_tail;
    wire         response_valid;
    wire         response_take;
    wire [255:0] response_beat0;
    wire [255:0] response_beat1;
    wire         payload_valid;
    wire         payload_take;
    wire         payload_wait;
    wire [255:0] payload_data;
    wire         payload_last;
    wire         payload_bad;

    encap_parse u_encap_parse (
        .clk                     (clk),
        .rst                     (rst),
        .scan_en                 (scan_en),
        .cfg_max_frame           (cfg_max_frame),
        .in_valid                (eth_in_valid),
        .in_ready                (eth_in_ready),
        .start_open              (eth_start_open),
        .in_data                 (eth_in_data),
        .in_user                 (eth_in_user),
        .in_last                 (eth_in_last),
        .lookup_valid            (lookup_valid),
        .lookup_key              (lookup_key),
        .lookup_index            (lookup_index),
        .lookup_words            (lookup_words),
        .lookup_pad              (lookup_pad),
        .frame_taken             (frame_take),
        .result_valid            (result_valid),
        .result_flood            (result_flood),
        .response_waiting        (rsp_valid),
        .output_ready            (encap_out_ready),
        .payload_wait            (payload_wait),
        .drain_due               (encap_drain_due),
        .payload_valid           (payload_valid),
        .payload_take            (payload_take),
        .payload_data            (payload_data),
        .payload_last            (payload_last),
        .payload_bad             (payload_bad),
        .event_encap_drop_length (event_encap_drop_length)
    );

    encap_header u_encap_header (
        .clk                  (clk),
        .rst                  (rst),
        .scan_en              (scan_en),
        .cfg_local_lid        (cfg_local_lid),
        .cfg_data_qpn         (cfg_data_qpn),
        .cfg_sl               (cfg_sl),
        .cfg_vl               (cfg_vl),
        .cfg_mgid_prefix      (cfg_mgid_prefix),
        .cfg_sgid             (cfg_sgid),
        .lookup_valid         (lookup_valid),
        .lookup_key           (lookup_key),
        .lookup_words         (lookup_words),
        .lookup_pad           (lookup_pad),
        .result_valid         (result_valid),
        .result_hit           (result_hit),
        .result_lid           (result_lid),
        .result_qpn           (result_qpn),
        .result_qkey          (result_qkey),
        .result_hub           (result_hub),
        .rsp_valid            (rsp_valid),
        .rsp_ready            (rsp_ready),
        .rsp_dlid             (rsp_dlid),
        .rsp_qpn              (rsp_qpn),
        .rsp_psn              (rsp_psn),
        .rsp_word             (rsp_word),
        .rsp_operands         (rsp_operands),
        .result_flood         (result_flood),
        .result_next          (result_next),
        .frame_valid          (frame_valid),
        .frame_take           (frame_take),
        .frame_drop           (frame_drop),
        .frame_flood          (frame_flood),
        .frame_last_index     (frame_last_index),
        .frame_last_words     (frame_last_words),
        .header_beat0         (header_beat0),
        .header_beat1         (header_beat1),
        .header_tail          (header_tail),
        .response_valid       (response_valid),
        .response_take        (response_take),
        .response_beat0       (response_beat0),
        .response_beat1       (response_beat1),
        .event_encap_packets  (event_encap_packets),
        .event_encap_floods   (event_encap_floods),
        .event_encap_drop_hub (event_encap_drop_hub)
    );

    wire         encap_out_valid;
    wire [255:0] encap_out_data;
    wire         encap_out_last;
    wire         encap_out_bad;

    encap_align u_encap_align (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (scan_en),
        .result_next      (result_next),
        .frame_valid      (frame_valid),
        .frame_take       (frame_take),
        .frame_drop       (frame_drop),
        .frame_flood      (frame_flood),
        .frame_last_index (frame_last_index),
        .frame_last_words (frame_last_words),
        .header_beat0     (header_beat0),
        .header_beat1     (header_beat1),
        .header_tail      (header_tail),
        .response_valid   (response_valid),
        .response_take    (response_take),
        .response_beat0   (response_beat0),
        .response_beat1   (response_beat1),
        .payload_valid    (payload_valid),
        .payload_take     (payload_take),
        .payload_wait     (payload_wait),
        .payload_data     (payload_data),
        .payload_last     (payload_last),
        .payload_bad      (payload_bad),
        .out_valid        (encap_out_valid),
        .out_ready        (encap_out_ready),
        .out_data         (encap_out_data),
        .out_last         (encap_out_last),
        .out_bad          (encap_out_bad),
        .event_encap_bad  (event_encap_bad)
    );

    wire         ib_out_valid;
    wire         ib_out_ready;
    wire [255:0] ib_out_data;
    wire [31:0]  ib_out_keep;
    wire         ib_out_last;
    wire         ib_out_bad;

    packet_buffer #(
        .FORCE_LENGTH (0)
    ) u_encap_buffer (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (encap_out_valid),
        .in_ready  (encap_out_ready),
        .in_data   (encap_out_data),
        .in_last   (encap_out_last),
        .in_bad    (encap_out_bad),
        .out_valid (ib_out_valid),
        .out_ready (ib_out_ready),
        .out_data  (ib_out_data),
        .out_keep  (ib_out_keep),
        .out_last  (ib_out_last),
        .out_bad   (ib_out_bad),
        .drain_due (encap_drain_due)
    );

    stream_egress #(
        .USER_WIDTH (1)
    ) u_ib_tx (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .in_valid (ib_out_valid),
        .in_ready (ib_out_ready),
        .in_data  (ib_out_data),
        .in_keep  (ib_out_keep),
        .in_user  (ib_out_bad),
        .in_last  (ib_out_last),
        .tdata    (ib_tx_tdata),
        .tkeep    (ib_tx_tkeep),
        .tuser    (ib_tx_tuser),
        .tlast    (ib_tx_tlast),
        .tvalid   (ib_tx_tvalid),
        .tready   (ib_tx_tready)
    );

    // ------------------------------------------------------------------------
    // Decapsulator: ib_rx to eth_tx
    // ------------------------------------------------------------------------
    wire         ib_in_valid;
    wire         ib_in_ready;
    wire [255:0] ib_in_data;
    wire [31:0]  ib_in_keep;
    wire [0:0]   ib_in_user;
    wire         ib_in_last;

    stream_ingress #(
        .USER_WIDTH (1)
    ) u_ib_rx (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .hold       (~init_done),
        .start_open (1'b1),
        .tdata      (ib_rx_tdata),
        .tkeep      (ib_rx_tkeep),
        .tuser      (1'b0),
        .tlast      (ib_rx_tlast),
        .tvalid     (ib_rx_tvalid),
        .tready     (ib_rx_tready),
        .out_valid  (ib_in_valid),
        .out_ready  (ib_in_ready),
        .out_data   (ib_in_data),
        .out_keep   (ib_in_keep),
        .out_user   (ib_in_user),
        .out_last   (ib_in_last)
    );

    wire         decap_in_valid;
    wire         decap_in_ready;
    wire [255:0] decap_in_data;
    wire [31:0]  decap_in_keep;
    wire         decap_in_last;
    wire         decap_in_bad;

    packet_buffer #(
        .FORCE_LENGTH (1)
    ) u_decap_buffer (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (ib_in_valid),
        .in_ready  (ib_in_ready),
        .in_data   (ib_in_data),
        .in_last   (ib_in_last),
        .in_bad    (1'b0),
        .out_valid (decap_in_valid),
        .out_ready (decap_in_ready),
        .out_data  (decap_in_data),
        .out_keep  (decap_in_keep),
        .out_last  (decap_in_last),
        .out_bad   (decap_in_bad),
        .drain_due ()
    );

    wire         parse_out_valid;
    wire         parse_out_ready;
    wire [255:0] parse_out_data;
    wire         parse_out_first;
    wire         parse_out_last;
    wire         parse_out_grh;
    wire [11:0]  parse_out_length;
    wire         parse_end_valid;
    wire         parse_end_bad;

    decap_parse u_decap_parse (
        .clk                     (clk),
        .rst                     (rst),
        .scan_en                 (scan_en),
        .in_valid                (decap_in_valid),
        .in_ready                (decap_in_ready),
        .in_data                 (decap_in_data),
        .in_keep                 (decap_in_keep),
        .in_last                 (decap_in_last),
        .in_bad                  (decap_in_bad),
        .cfg_learn               (cfg_learn),
        .cfg_data_qpn            (cfg_data_qpn),
        .hub_req_valid           (hub_req_valid),
        .hub_req_ready           (hub_req_ready),
        .hub_req_number          (hub_req_number),
        .hub_rsp_valid           (hub_rsp_valid),
        .hub_rsp_entry           (hub_rsp_entry),
        .out_valid               (parse_out_valid),
        .out_ready               (parse_out_ready),
        .out_data                (parse_out_data),
        .out_first               (parse_out_first),
        .out_last                (parse_out_last),
        .out_grh                 (parse_out_grh),
        .out_length              (parse_out_length),
        .end_valid               (parse_end_valid),
        .end_bad                 (parse_end_bad),
        .learn_valid             (learn_valid),
        .learn_key               (learn_key),
        .learn_lid               (learn_lid),
        .learn_qpn               (learn_qpn),
        .learn_qkey              (learn_qkey),
        .req_valid               (req_valid),
        .req_ready               (req_ready),
        .req_slid                (req_slid),
        .req_qpn                 (req_qpn),
        .req_psn                 (req_psn),
        .req_word                (req_word),
        .req_operands            (req_operands),
        .event_decap_frames      (event_decap_frames),
        .event_decap_drop_pkey   (event_decap_drop_pkey),
        .event_decap_drop_header (event_decap_drop_header),
        .event_decap_icrc_errors (event_decap_icrc_errors),
        .event_decap_bad         (event_decap_bad)
    );

    wire         eth_out_valid;
    wire         eth_out_ready;
    wire [255:0] eth_out_data;
    wire [31:0]  eth_out_keep;
    wire [0:0]   eth_out_user;
    wire         eth_out_last;

    decap_align u_decap_align (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .in_valid   (parse_out_valid),
        .in_ready   (parse_out_ready),
        .in_data    (parse_out_data),
        .in_first   (parse_out_first),
        .in_last    (parse_out_last),
        .in_grh     (parse_out_grh),
        .in_length  (parse_out_length),
        .end_valid  (parse_end_valid),
        .end_bad    (parse_end_bad),
        .out_valid  (eth_out_valid),
        .out_ready  (eth_out_ready),
        .out_data   (eth_out_data),
        .out_keep   (eth_out_keep),
        .out_user   (eth_out_user),
        .out_last   (eth_out_last)
    );

    stream_egress #(
        .USER_WIDTH (1)
    ) u_eth_tx (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .in_valid (eth_out_valid),
        .in_ready (eth_out_ready),
        .in_data  (eth_out_data),
        .in_keep  (eth_out_keep),
        .in_user  (eth_out_user),
        .in_last  (eth_out_last),
        .tdata    (eth_tx_tdata),
        .tkeep    (eth_tx_tkeep),
        .tuser    (eth_tx_tuser),
        .tlast    (eth_tx_tlast),
        .tvalid   (eth_tx_tvalid),
        .tready   (eth_tx_tready)
    );

endmodule
