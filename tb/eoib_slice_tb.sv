// ----------------------------------------------------------------------------
// eoib_slice_tb.sv  Self-checking top-level testbench of the slice
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module eoib_slice_tb;
  import eoib_model::*;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic         clk;
  logic         rst_n;
  logic         ref_clk;
  logic         ref_rst_n;
  logic [255:0] eth_rx_tdata;
  logic [31:0]  eth_rx_tkeep;
  logic [21:0]  eth_rx_tuser;
  logic         eth_rx_tlast;
  logic         eth_rx_tvalid;
  wire          eth_rx_tready;
  wire  [255:0] eth_tx_tdata;
  wire  [31:0]  eth_tx_tkeep;
  wire          eth_tx_tuser;
  wire          eth_tx_tlast;
  wire          eth_tx_tvalid;
  logic         eth_tx_tready;
  logic [255:0] ib_rx_tdata;
  logic [31:0]  ib_rx_tkeep;
  logic         ib_rx_tlast;
  logic         ib_rx_tvalid;
  wire          ib_rx_tready;
  wire  [255:0] ib_tx_tdata;
  wire  [31:0]  ib_tx_tkeep;
  wire          ib_tx_tuser;
  wire          ib_tx_tlast;
  wire          ib_tx_tvalid;
  logic         ib_tx_tready;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  eoib_slice dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ref_clk       (ref_clk),
    .ref_rst_n     (ref_rst_n),
    .eth_rx_tdata  (eth_rx_tdata),
    .eth_rx_tkeep  (eth_rx_tkeep),
    .eth_rx_tuser  (eth_rx_tuser),
    .eth_rx_tlast  (eth_rx_tlast),
    .eth_rx_tvalid (eth_rx_tvalid),
    .eth_rx_tready (eth_rx_tready),
    .eth_tx_tdata  (eth_tx_tdata),
    .eth_tx_tkeep  (eth_tx_tkeep),
    .eth_tx_tuser  (eth_tx_tuser),
    .eth_tx_tlast  (eth_tx_tlast),
    .eth_tx_tvalid (eth_tx_tvalid),
    .eth_tx_tready (eth_tx_tready),
    .ib_rx_tdata   (ib_rx_tdata),
    .ib_rx_tkeep   (ib_rx_tkeep),
    .ib_rx_tlast   (ib_rx_tlast),
    .ib_rx_tvalid  (ib_rx_tvalid),
    .ib_rx_tready  (ib_rx_tready),
    .ib_tx_tdata   (ib_tx_tdata),
    .ib_tx_tkeep   (ib_tx_tkeep),
    .ib_tx_tuser   (ib_tx_tuser),
    .ib_tx_tlast   (ib_tx_tlast),
    .ib_tx_tvalid  (ib_tx_tvalid),
    .ib_tx_tready  (ib_tx_tready),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Transactions
  // ==========================================================================
  class mgmt_request;
    bit [7:0] opcode;
    bit [7:0] tag;
    bytes_t   operands;
    bit       capture;
    bit       done;
    bit       dropped;
    longint   first_edge;
    longint   sent_edge;
    longint   done_edge;
    bit [7:0] status;
    bytes_t   result;
  endclass

  class stream_item;
    bytes_t      bytes;
    int          beats;
    int          length;
    bit [21:0]   user;
    mgmt_request request;
    bit          cut = 1'b0;
    int          gaps [$];  // idle cycles ahead of each beat
  endclass

  class pending_response;
    response_expect wanted;
    mgmt_request    request;
  endclass

  class station;
    bit [7:0]  hub;
    bit [47:0] mac;
    bit [15:0] lid;
    bit [23:0] qpn;
    bit [31:0] qkey;

    function bit [55:0] key();
      return {hub, mac};
    endfunction

    function bit [8:0] index();
      return eoib_format::fold_index({hub, mac});
    endfunction

    function lookup_result result();
      return {1'b1, lid, qpn, qkey};
    endfunction
  endclass

  // One clear or read of a counter swept across a stream of its events.
  // The edges are the first beats of the read before, the request and the
  // read after.
  class clear_trial;
    bit        read;
    longint    opening;
    longint    clearing;
    longint    closing;
    bit [31:0] base;
    bit [31:0] value;
    event_line line;
  endclass

  class observation;
    bit [8:0]   index;
    int         way;
    bit [127:0] entry;
    bit [1:0]   age;
  endclass

  typedef struct packed {
    logic         valid;
    logic [255:0] data;
    logic [31:0]  keep;
    logic         last;
    logic [21:0]  user;
  } ingress_beat;

  // Ready pattern of one egress port
  class ready_pattern;
    int percent;
    int longest_run;
    bit stalled;
    bit state;
    int run;
  endclass

  // ==========================================================================
  // Run state
  // ==========================================================================
  real           period_ns;
  string         test_name;
  int            errors;
  bit [31:0]     rng;
  longint        cycle;
  logic          strobe;
  bit            judging;
  bit            in_reset;
  bit            reset_window;
  bit            reset_fall_pending;
  longint        reset_fall_cycle;
  longint        reset_rise_cycle;
  bit            reset_ready_failed;
  bit            trace;
  longint        watchdog_ns;
  eoib_reference model;
  bit [7:0]      next_tag;
  bit [23:0]     request_psn;

  // drivers
  logic          rst_n_want;
  logic          ref_rst_n_want;
  logic          test_mode_want;
  event          reset_change;
  stream_item    eth_queue [$];
  stream_item    eth_item;
  int            eth_beat;
  bit            eth_presenting;
  int            eth_idle_percent;
  longint        eth_accepts;
  stream_item    ib_queue [$];
  stream_item    ib_item;
  int            ib_beat;
  bit            ib_presenting;
  int            ib_idle_percent;
  longint        ib_accepts;
  ready_pattern  ib_ready;
  ready_pattern  eth_ready;

  // expectations
  encap_frame      ib_data_expected [$];
  pending_response ib_responses [$];
  decap_outcome    eth_expected [$];

  // ib_tx monitor
  bit              ib_in_packet;
  bit              ib_unexpected;
  int              ib_beat_count;
  bytes_t          ib_want;
  byte unsigned    ib_care [$];
  bit              ib_want_bad;
  bytes_t          ib_seen;
  pending_response ib_current_response;
  bit              ib_close_pending;
  bit              ib_stalled;
  logic [255:0]    ib_held_data;
  logic [31:0]     ib_held_keep;
  logic            ib_held_last;
  logic            ib_held_user;
  longint          ib_packet_edges [$];
  int              ib_latencies [$];
  longint          ib_closings;

  // encapsulation latency with ib_tx_tready high
  longint          ib_disturbed_edge;
  int              latency_frames;
  int              latency_worst;
  int              latency_over;
  string           latency_first_over;

  // ports at each edge of an ib_tx stall
  bit              stall_valid [$];
  bit              stall_ready [$];
  bit              stall_link [$];
  bit              stall_tail [$];

  // eth_tx monitor
  bit              eth_in_frame;
  bit              eth_unexpected;
  int              eth_beat_count;
  decap_outcome    eth_current;
  bit              eth_close_pending;
  bit              eth_stalled;
  logic [255:0]    eth_held_data;
  logic [31:0]     eth_held_keep;
  logic            eth_held_last;
  logic            eth_held_user;
  longint          eth_frame_edges [$];
  longint          eth_closings;

  // lookups that meet learns on one key
  bit              volatile_on;
  bit [55:0]       volatile_key;
  lookup_result    volatile_versions [$];
  longint          volatile_applied [$];
  int              volatile_last;

  // ingress activity
  longint          eth_ready_low_cycles;
  longint          ib_ready_low_cycles;
  longint          eth_first_edge;
  longint          ib_first_edge;
  longint          ib_rx_start_edges [$];
  longint          eth_rx_start_edges [$];
  int              eth_cut_beats [3];
  int              ib_cut_beats [3];
  int              eth_reset_beats;
  int              ib_reset_beats;
  int              unsynced_learns;
  longint          eth_last_accept;
  longint          ib_last_accept;
  int              ib_stale_data;
  int              ib_stale_responses;
  int              eth_stale_frames;

  // set-up shared by the runs
  station          extra [$];
  bit              drivers_paused;
  station targets [$];
  bit background_on;
  bit requests_on;
  bit requests_running;
  int answer_times [$];

  // counter clears
  station          clear_targets [$];
  station          clear_remotes [$];
  int              clear_serial;

  // back-to-back streams that missed a limit
  string           streams_late [$];
  string           streams_early [$];
  string           streams_rate [$];

  // aging observations
  typedef bit [8:0] index_list [$];
  observation      observations [$];
  station          witnesses [$];

  // ==========================================================================
  // Bench procedures
  // ==========================================================================
  class bench extends eoib_format;

    // ==========================================================================
    // Reporting and random numbers
    // ==========================================================================
    static function void fail(string message);
      errors++;
      $display("BENCH FAIL %s at %0.1f ns (cycle %0d): %s", test_name, $realtime, cycle, message);
      if (errors >= 8) begin
        $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
        $finish;
      end
    endfunction

    static function void note(string message);
      $display("[%0d] %s", cycle, message);
    endfunction

    static function bit [31:0] random32();
      rng = rng ^ (rng << 13);
      rng = rng ^ (rng >> 17);
      rng = rng ^ (rng << 5);
      return rng;
    endfunction

    static function int random_range(int low, int high);
      return low + int'(random32() % (high - low + 1));
    endfunction

    static function bit chance(int percent);
      return random32() % 100 < percent;
    endfunction

    static function bit [255:0] random_beat();
      bit [255:0] value;
      for (int i = 0; i < 8; i++)
        value[32*i +: 32] = random32();
      return value;
    endfunction

    static function string hex(bytes_t q, int from, int count);
      string s = "";
      for (int i = from; i < from + count && i < q.size(); i++)
        s = {s, $sformatf("%02x", q[i])};
      return s;
    endfunction

    static function string beat_hex(logic [255:0] data, int count);
      string s = "";
      for (int i = 0; i < count; i++)
        s = {s, $sformatf("%02x", data[8*i +: 8])};
      return s;
    endfunction

    static function bit [31:0] keep_mask(int count);
      return (count >= 32) ? 32'hFFFFFFFF : ((32'd1 << count) - 32'd1);
    endfunction

    // ==========================================================================
    // Drivers and ready generators
    // ==========================================================================

    static function bit next_ready(ready_pattern p);
      if (!judging || p.stalled)
        return 1'b0;
      if (p.percent >= 100)
        return 1'b1;
      if (p.longest_run <= 1)
        return chance(p.percent);
      if (p.run == 0) begin
        p.state = chance(p.percent);
        p.run   = random_range(1, p.longest_run);
      end
      p.run--;
      return p.state;
    endfunction

    // A sender goes on presenting its frame up to edge 2 after rst_n falls,
    // then ends a frame that the reset has cut and offers its next one.
    static function ingress_beat drive_eth_rx();
      ingress_beat b;
      bit          early = reset_window && cycle + 1 - reset_fall_cycle <= 2;
      if (!early && eth_item != null && eth_item.cut) begin
        eth_item       = null;
        eth_presenting = 1'b0;
      end
      if (!eth_presenting && !drivers_paused) begin
        if (eth_item == null) begin
          if (eth_queue.size() > 0 && !early) begin
            eth_item = eth_queue.pop_front();
            eth_beat = 0;
          end
        end
        if (eth_item != null) begin
          if (eth_beat < eth_item.gaps.size() && eth_item.gaps[eth_beat] > 0)
            eth_item.gaps[eth_beat]--;
          else if (!chance(eth_idle_percent))
            eth_presenting = 1'b1;
        end
      end

      b.valid = eth_presenting;
      if (eth_presenting) begin
        int rest = eth_item.length - 32 * eth_beat;
        b.data = beat_of(eth_item.bytes, eth_beat);
        b.keep = (eth_beat == eth_item.beats - 1 && rest > 0) ? keep_mask(rest) : 32'hFFFFFFFF;
        b.last = eth_beat == eth_item.beats - 1;
        b.user = (eth_beat == 0) ? eth_item.user : 22'(random32());
      end
      else begin
        b.data = random_beat();
        b.keep = random32();
        b.last = random32() & 1;
        b.user = 22'(random32());
      end
      return b;
    endfunction

    static function ingress_beat drive_ib_rx();
      ingress_beat b;
      bit          early = reset_window && cycle + 1 - reset_fall_cycle <= 2;
      if (!early && ib_item != null && ib_item.cut) begin
        drop_request(ib_item.request);
        ib_item       = null;
        ib_presenting = 1'b0;
      end
      if (!ib_presenting && !drivers_paused) begin
        if (ib_item == null) begin
          if (ib_queue.size() > 0 && !early) begin
            ib_item = ib_queue.pop_front();
            ib_beat = 0;
          end
        end
        if (ib_item != null && !chance(ib_idle_percent))
          ib_presenting = 1'b1;
      end

      b.valid = ib_presenting;
      if (ib_presenting) begin
        int rest = ib_item.length - 32 * ib_beat;
        b.data = beat_of(ib_item.bytes, ib_beat);
        b.keep = (ib_beat == ib_item.beats - 1 && rest > 0) ? keep_mask(rest) : 32'hFFFFFFFF;
        b.last = ib_beat == ib_item.beats - 1;
      end
      else begin
        b.data = random_beat();
        b.keep = random32();
        b.last = random32() & 1;
      end
      b.user = '0;
      return b;
    endfunction

    // ==========================================================================
    // Sampling
    // ==========================================================================

    // --------------------------------------------------------------------------
    // Ingress rules
    // --------------------------------------------------------------------------
    // Edge numbers count from 1 at the first rising edge after the change of
    // rst_n. A transfer seen at a strobe takes place at the next edge.
    static function longint edge_after_fall();
      return cycle + 1 - reset_fall_cycle;
    endfunction

    static function longint edge_after_rise();
      return cycle + 1 - reset_rise_cycle;
    endfunction

    // With test_mode set, rst_n reaches the logic through the two timed
    // flops alone, two edges sooner than through the capture flops.
    static function longint opening_edge();
      return (test_mode === 1'b1) ? 260 : 262;
    endfunction

    static function bit ingress_closed();
      return reset_window && edge_after_fall() >= 3 && (!rst_n || edge_after_rise() < opening_edge());
    endfunction

    static function bit ingress_cut();
      return reset_window && edge_after_fall() >= 1 && (!rst_n || edge_after_rise() < opening_edge());
    endfunction

    static function void check_ingress();
      if (ingress_closed() && !reset_ready_failed && (eth_rx_tready !== 1'b0 || ib_rx_tready !== 1'b0)) begin
        reset_ready_failed = 1'b1;
        if (!rst_n)
          fail($sformatf("%s_rx_tready not low at edge %0d after rst_n fell", (eth_rx_tready !== 1'b0) ? "eth" : "ib",
                         edge_after_fall()));
        else
          fail($sformatf("%s_rx_tready not low at edge %0d after rst_n rose, before the tables are cleared",
                         (eth_rx_tready !== 1'b0) ? "eth" : "ib", edge_after_rise()));
      end
      if (reset_window && rst_n && edge_after_rise() == opening_edge() && (eth_rx_tready !== 1'b1 || ib_rx_tready !== 1'b1))
        fail($sformatf("%s_rx_tready not high at edge %0d after rst_n rose, the first edge that can transfer",
                       (eth_rx_tready !== 1'b1) ? "eth" : "ib", opening_edge()));
      if (rst_n && eth_rx_tready !== 1'b1)
        eth_ready_low_cycles++;
      if (rst_n && ib_rx_tready !== 1'b1)
        ib_ready_low_cycles++;
    endfunction

    // A beat taken after rst_n falls belongs to a frame that the reset cuts,
    // so it never reaches the model.
    static function void take_cut_beat(int port, stream_item item);
      longint number = edge_after_fall();
      item.cut = 1'b1;
      if (number <= 2) begin
        if (port == 0)
          eth_cut_beats[number]++;
        else
          ib_cut_beats[number]++;
      end
      else if (!rst_n)
        fail($sformatf("%s_rx transfer at edge %0d after rst_n fell", port ? "ib" : "eth", number));
      else
        fail($sformatf("%s_rx transfer at edge %0d after rst_n rose", port ? "ib" : "eth", edge_after_rise()));
    endfunction

    static function void first_after_reset(ref longint first_edge);
      if (first_edge == 0)
        first_edge = edge_after_rise();
    endfunction

    static function void accept_eth_rx();
      if (!(eth_presenting && eth_rx_tready === 1'b1))
        return;
      if (ingress_cut())
        take_cut_beat(0, eth_item);
      else if (eth_beat == 0) begin
        encap_frame f = model.encap_accept(eth_item.bytes, eth_item.beats, eth_item.user);
        eth_rx_start_edges.push_back(cycle + 1);
        if (reset_window)
          first_after_reset(eth_first_edge);
        if (f != null) begin
          f.accept_cycle = cycle + 1;
          if (volatile_on && {f.hub, 48'(get_bytes(f.payload, 0, 6))} == volatile_key) begin
            f.options.delete();
            foreach (volatile_versions[i])
              f.options.push_back(volatile_versions[i]);
            f.version_key = 1;
          end
          ib_data_expected.push_back(f);
        end
      end
      eth_accepts++;
      eth_last_accept = cycle;
      eth_presenting  = 1'b0;
      eth_beat++;
      if (eth_beat == eth_item.beats)
        eth_item = null;
    endfunction

    static function void accept_ib_rx();
      if (!(ib_presenting && ib_rx_tready === 1'b1))
        return;
      if (ingress_cut()) begin
        take_cut_beat(1, ib_item);
        if (ib_beat == ib_item.beats - 1)
          drop_request(ib_item.request);
      end
      else if (ib_beat == 0) begin
        decap_outcome o = model.decap_accept(ib_item.bytes, ib_item.beats);
        ib_rx_start_edges.push_back(cycle + 1);
        if (ib_item.request != null)
          ib_item.request.first_edge = cycle + 1;
        if (reset_window)
          first_after_reset(ib_first_edge);
        case (o.kind)
          DECAP_DATA: begin
            eth_expected.push_back(o);
            if (volatile_on && o.learn && o.learn_key == volatile_key)
              volatile_versions.push_back({1'b1, o.learn_lid, o.learn_qpn, o.learn_qkey});
          end
          DECAP_REQUEST: begin
            pending_response p = new();
            p.wanted  = o.response;
            p.request = ib_item.request;
            if (p.request != null)
              p.wanted.capture = p.request.capture;
            ib_responses.push_back(p);
          end
          default:
            drop_request(ib_item.request);
        endcase
      end
      if (!ingress_cut() && ib_item.request != null && ib_beat == ib_item.beats - 1)
        ib_item.request.sent_edge = cycle + 1;
      ib_accepts++;
      ib_last_accept = cycle;
      ib_presenting  = 1'b0;
      ib_beat++;
      if (ib_beat == ib_item.beats)
        ib_item = null;
    endfunction

    // --------------------------------------------------------------------------
    // Reset tracking
    // --------------------------------------------------------------------------
    static function void drop_request(mgmt_request r);
      if (r != null) begin
        r.dropped = 1'b1;
        r.done    = 1'b1;
      end
    endfunction

    // Runs first at each strobe, so that a transfer at edge 1 already counts
    // as cut.
    static function void track_reset();
      if (reset_fall_pending) begin
        bit [23:0] count = model.data_count;
        reset_fall_pending = 1'b0;
        in_reset           = 1'b1;
        reset_ready_failed = 1'b0;
        model.reset();

        // Beats already on their way out may still leave until the closing
        // beat, so the expectations before the reset stay at the front.
        model.data_count   = count;
        ib_stale_data      = ib_data_expected.size();
        ib_stale_responses = ib_responses.size();
        eth_stale_frames   = eth_expected.size();
        ib_close_pending   = 1'b1;
        eth_close_pending  = 1'b1;
        volatile_on        = 1'b0;
        if (eth_item != null && eth_beat > 0)
          eth_item.cut = 1'b1;
        if (ib_item != null && ib_beat > 0)
          ib_item.cut = 1'b1;
      end

      if (rst_n && in_reset) begin
        in_reset       = 1'b0;
        eth_first_edge = 0;
        ib_first_edge  = 0;
        judging        = 1'b1;
      end

      if (reset_window && rst_n && !in_reset && edge_after_rise() > opening_edge())
        reset_window = 1'b0;
    endfunction

    static function void close_ib_tx();
      if (ib_in_packet && ib_current_response != null)
        drop_request(ib_current_response.request);
      ib_current_response = null;
      ib_in_packet        = 1'b0;
      repeat (ib_stale_data)
        void'(ib_data_expected.pop_front());
      repeat (ib_stale_responses) begin
        pending_response p = ib_responses.pop_front();
        drop_request(p.request);
      end
      ib_stale_data      = 0;
      ib_stale_responses = 0;
      model.data_count   = '0;
      model.regs[REG_ENCAP_PACKETS] = '0;
      model.regs[REG_ENCAP_FLOODS]  = '0;
      ib_close_pending   = 1'b0;
      ib_closings++;
    endfunction

    static function void close_eth_tx();
      eth_in_frame = 1'b0;
      repeat (eth_stale_frames)
        void'(eth_expected.pop_front());
      eth_stale_frames  = 0;
      eth_close_pending = 1'b0;
      eth_closings++;
    endfunction

    static function bit closing_beat(logic [31:0] keep, logic last, logic user);
      return keep === 32'h00000001 && last === 1'b1 && user === 1'b1;
    endfunction

    static function void trace_ports();
      if (eth_rx_tvalid && eth_rx_tready === 1'b1)
        $display("[%0d] eth_rx %s user %06x last %b", cycle + 1, beat_hex(eth_rx_tdata, 32), eth_rx_tuser, eth_rx_tlast);
      if (ib_rx_tvalid && ib_rx_tready === 1'b1)
        $display("[%0d] ib_rx  %s last %b", cycle + 1, beat_hex(ib_rx_tdata, 32), ib_rx_tlast);
      if (ib_tx_tvalid === 1'b1 && ib_tx_tready)
        $display("[%0d] ib_tx  %s keep %08x last %b user %b", cycle + 1, beat_hex(ib_tx_tdata, 32), ib_tx_tkeep, ib_tx_tlast, ib_tx_tuser);
      if (eth_tx_tvalid === 1'b1 && eth_tx_tready)
        $display("[%0d] eth_tx %s keep %08x last %b user %b", cycle + 1, beat_hex(eth_tx_tdata, 32), eth_tx_tkeep, eth_tx_tlast, eth_tx_tuser);
    endfunction

    // --------------------------------------------------------------------------
    // ib_tx monitor
    // --------------------------------------------------------------------------
    static function void monitor_ib_tx();
      if (ib_stalled && !(ib_close_pending && edge_after_fall() > 3)) begin
        if (ib_tx_tvalid !== 1'b1)
          fail("ib_tx_tvalid fell before ib_tx_tready (AXI4-Stream hold rule)");
        else if (ib_tx_tdata !== ib_held_data || ib_tx_tkeep !== ib_held_keep ||
                 ib_tx_tlast !== ib_held_last || ib_tx_tuser !== ib_held_user)
          fail("ib_tx beat changed while stalled (AXI4-Stream hold rule)");
      end
      ib_stalled   = ib_tx_tvalid === 1'b1 && ib_tx_tready !== 1'b1;
      ib_held_data = ib_tx_tdata;
      ib_held_keep = ib_tx_tkeep;
      ib_held_last = ib_tx_tlast;
      ib_held_user = ib_tx_tuser;
      if (ib_tx_tvalid === 1'b1 && ib_tx_tready === 1'b1)
        ib_tx_transfer(ib_tx_tdata, ib_tx_tkeep, ib_tx_tlast, ib_tx_tuser);
    endfunction

    static function void ib_tx_transfer(logic [255:0] data, logic [31:0] keep, logic last, logic user);
      int count;
      bit want_last;

      // Checked first, since the closing beat and unexpected packets return early
      for (int i = 0; i < 32; i++)
        if (keep[i] !== 1'b1 && data[8*i +: 8] !== 8'h00) begin
          fail($sformatf("ib_tx byte %0d past tkeep %08x is %02x, expected 00 (last %b user %b)", i, keep,
                         data[8*i +: 8], last, user));
          break;
        end

      if (ib_close_pending) begin
        if (closing_beat(keep, last, user)) begin
          close_ib_tx();
          return;
        end
        if (edge_after_fall() > 3 || (!ib_in_packet && ib_stale_data + ib_stale_responses == 0)) begin
          fail($sformatf("ib_tx beat at edge %0d after rst_n fell, ahead of the closing beat: keep %08x last %b user %b",
                         edge_after_fall(), keep, last, user));
          return;
        end
        ib_reset_beats++;
      end

      if (!ib_in_packet)
        ib_start_packet(data);

      ib_in_packet = 1'b1;
      if (ib_unexpected) begin
        if (last === 1'b1)
          ib_in_packet = 1'b0;
        return;
      end

      count     = ib_want.size() - 32 * ib_beat_count;
      want_last = count <= 32;
      if (count <= 0) begin
        fail("ib_tx packet runs past its expected length");
        ib_unexpected = 1'b1;
        if (last === 1'b1)
          ib_in_packet = 1'b0;
        return;
      end
      if (count > 32)
        count = 32;

      if (keep !== keep_mask(count))
        fail($sformatf("ib_tx beat %0d tkeep %08x, expected %08x", ib_beat_count, keep, keep_mask(count)));
      if (last !== want_last)
        fail($sformatf("ib_tx beat %0d tlast %b, expected %b (packet of %0d bytes)", ib_beat_count, last, want_last, ib_want.size()));
      if (user !== (want_last && ib_want_bad))
        fail($sformatf("ib_tx beat %0d tuser %b, expected %b", ib_beat_count, user, want_last && ib_want_bad));
      for (int i = 0; i < count; i++) begin
        int position = 32 * ib_beat_count + i;
        if (((data[8*i +: 8] ^ ib_want[position]) & ib_care[position]) !== 8'h00) begin
          fail($sformatf("ib_tx %s byte %0d is %02x, expected %02x; beat %0d seen %s want %s", ib_packet_name(), position,
                         data[8*i +: 8], ib_want[position], ib_beat_count, beat_hex(data, count), hex(ib_want, 32 * ib_beat_count, count)));
          break;
        end
      end
      for (int i = 0; i < count; i++)
        ib_seen.push_back(data[8*i +: 8]);
      ib_beat_count++;

      if (want_last || last === 1'b1) begin
        ib_in_packet = 1'b0;
        if (ib_seen.size() == ib_want.size() && !icrc_good(ib_seen))
          fail($sformatf("ib_tx %s carries a wrong ICRC", ib_packet_name()));
        if (ib_current_response != null) begin
          mgmt_request r = ib_current_response.request;
          if (r != null) begin
            r.status = ib_seen[30];
            r.result.delete();
            for (int i = 0; i < 28; i++)
              r.result.push_back(ib_seen[32 + i]);
            r.done      = 1'b1;
            r.done_edge = cycle + 1;
          end
          ib_current_response = null;
        end
      end
    endfunction

    static function string ib_packet_name();
      if (ib_current_response == null)
        return "data packet";
      return $sformatf("response to opcode %02x tag %02x", ib_current_response.wanted.opcode, ib_current_response.wanted.tag);
    endfunction

    static function void ib_start_packet(logic [255:0] data);
      bytes_t first;
      bit     response;

      for (int i = 0; i < 32; i++)
        first.push_back(data[8*i +: 8]);
      response = first[1][1:0] == 2'd2 && get_bytes(first, 25, 3) == MGMT_QPN;

      ib_unexpected       = 1'b0;
      ib_beat_count       = 0;
      ib_seen.delete();
      ib_care.delete();
      ib_current_response = null;

      if (response) begin
        pending_response p;
        int              pick = -1;
        if (ib_responses.size() == 0) begin
          fail($sformatf("unexpected management response on ib_tx: %s", hex(first, 0, 32)));
          ib_unexpected = 1'b1;
          return;
        end
        p = ib_responses.pop_front();
        if (ib_stale_responses > 0)
          ib_stale_responses--;
        foreach (p.wanted.candidates[c])
          if (pick < 0 && same_start(first, p.wanted.candidates[c].bytes, p.wanted.care, p.wanted.capture))
            pick = c;
        if (pick < 0) begin
          fail($sformatf("management response header differs: seen %s want %s", hex(first, 0, 32),
                         hex(p.wanted.candidates[0].bytes, 0, 32)));
          pick = 0;
        end
        ib_want = p.wanted.candidates[pick].bytes;
        foreach (p.wanted.care[i])
          ib_care.push_back(p.wanted.care[i]);
        if (p.wanted.capture) begin
          ib_care[30] = 8'h00;
          for (int i = 32; i < ib_care.size(); i++)
            ib_care[i] = 8'h00;
        end
        ib_want_bad         = 1'b0;
        ib_current_response = p;
      end
      else begin
        encap_frame f;
        int         pick = -1;
        bytes_t     image;
        if (ib_data_expected.size() == 0) begin
          fail($sformatf("unexpected data packet on ib_tx: %s", hex(first, 0, 32)));
          ib_unexpected = 1'b1;
          return;
        end
        f = ib_data_expected.pop_front();
        if (ib_stale_data > 0)
          ib_stale_data--;
        foreach (f.options[c]) begin
          image = model.encap_packet(f, f.options[c]);
          if (pick < 0 && hex(image, 0, 32) == hex(first, 0, 32))
            pick = c;
        end
        if (pick < 0) begin
          image = model.encap_packet(f, f.options[0]);
          fail($sformatf("ib_tx data packet header differs: seen %s want %s", hex(first, 0, 32), hex(image, 0, 32)));
          pick = 0;
        end
        // A version is applied once a later table read has been answered
        if (f.version_key) begin
          int applied = -1;
          foreach (volatile_applied[i])
            if (volatile_applied[i] <= f.accept_cycle)
              applied = i;
          if (pick < volatile_last)
            fail($sformatf("lookup returned version %0d after version %0d had been returned", pick, volatile_last));
          if (pick < applied)
            fail($sformatf("lookup returned version %0d, but version %0d was applied before the frame arrived", pick, applied));
          volatile_last = pick;
        end
        ib_want = model.encap_packet(f, f.options[pick]);
        foreach (ib_want[i])
          ib_care.push_back(8'hFF);
        ib_want_bad = f.bad;
        model.encap_sent(f.options[pick]);
        ib_packet_edges.push_back(cycle + 1);
        ib_latencies.push_back(int'(cycle + 1 - f.accept_cycle));
        if (f.accept_cycle - 2 > ib_disturbed_edge)
          judge_latency(int'(cycle + 1 - f.accept_cycle), f.accept_cycle);
      end
    endfunction

    // --------------------------------------------------------------------------
    // Encapsulation latency
    // --------------------------------------------------------------------------
    // A frame is held to the bound of 10 cycles only when ib_tx_tready is high
    // and the core is out of reset at every edge from the second edge before
    // the transfer of its first beat on eth_rx to that of its packet's first
    // beat on ib_tx. The intake decides two edges ahead of the transfer, so a
    // stall in those two edges comes after its decision.
    static function void track_disturbance();
      if (ib_tx_tready !== 1'b1 || rst_n !== 1'b1 || reset_window)
        ib_disturbed_edge = cycle + 1;
    endfunction

    static function void judge_latency(int latency, longint accepted);
      latency_frames++;
      if (latency > latency_worst)
        latency_worst = latency;
      if (latency > 10) begin
        if (latency_over == 0)
          latency_first_over = $sformatf("%0d cycles for the frame taken at edge %0d", latency, accepted);
        latency_over++;
      end
    endfunction

    static function void latency_verdict();
      if (latency_frames == 0)
        return;
      $display("FIGURE encap_latency_cycles %0d", latency_worst);
      if (latency_over > 0)
        fail($sformatf("encapsulation latency above 10 cycles with ib_tx_tready high: %0d of %0d frames, worst %0d, first %s",
                       latency_over, latency_frames, latency_worst, latency_first_over));
    endfunction

    static function bit same_start(bytes_t first, bytes_t want, byte unsigned care[$], bit capture);
      for (int i = 0; i < 32; i++) begin
        if (capture && i == 30)
          continue;
        if (((first[i] ^ want[i]) & care[i]) != 0)
          return 0;
      end
      return 1;
    endfunction

    // --------------------------------------------------------------------------
    // eth_tx monitor
    // --------------------------------------------------------------------------
    static function void monitor_eth_tx();
      if (eth_stalled && !(eth_close_pending && edge_after_fall() > 3)) begin
        if (eth_tx_tvalid !== 1'b1)
          fail("eth_tx_tvalid fell before eth_tx_tready (AXI4-Stream hold rule)");
        else if (eth_tx_tdata !== eth_held_data || eth_tx_tkeep !== eth_held_keep ||
                 eth_tx_tlast !== eth_held_last || eth_tx_tuser !== eth_held_user)
          fail("eth_tx beat changed while stalled (AXI4-Stream hold rule)");
      end
      eth_stalled   = eth_tx_tvalid === 1'b1 && eth_tx_tready !== 1'b1;
      eth_held_data = eth_tx_tdata;
      eth_held_keep = eth_tx_tkeep;
      eth_held_last = eth_tx_tlast;
      eth_held_user = eth_tx_tuser;
      if (eth_tx_tvalid === 1'b1 && eth_tx_tready === 1'b1)
        eth_tx_transfer(eth_tx_tdata, eth_tx_tkeep, eth_tx_tlast, eth_tx_tuser);
    endfunction

    static function void eth_tx_transfer(logic [255:0] data, logic [31:0] keep, logic last, logic user);
      int count;
      bit want_last;

      if (eth_close_pending) begin
        if (closing_beat(keep, last, user)) begin
          close_eth_tx();
          return;
        end
        if (edge_after_fall() > 3 || (!eth_in_frame && eth_stale_frames == 0)) begin
          fail($sformatf("eth_tx beat at edge %0d after rst_n fell, ahead of the closing beat: keep %08x last %b user %b",
                         edge_after_fall(), keep, last, user));
          return;
        end
        eth_reset_beats++;
      end

      if (!eth_in_frame) begin
        eth_unexpected = 1'b0;
        eth_beat_count = 0;
        if (eth_expected.size() == 0) begin
          fail($sformatf("unexpected frame on eth_tx: %s", beat_hex(data, 32)));
          eth_unexpected = 1'b1;
        end
        else begin
          eth_current = eth_expected.pop_front();
          if (eth_stale_frames > 0)
            eth_stale_frames--;
          eth_frame_edges.push_back(cycle + 1);
        end
      end

      eth_in_frame = 1'b1;
      if (eth_unexpected) begin
        if (last === 1'b1)
          eth_in_frame = 1'b0;
        return;
      end

      count     = eth_current.frame.size() - 32 * eth_beat_count;
      want_last = count <= 32;
      if (count <= 0) begin
        fail("eth_tx frame runs past its expected length");
        eth_unexpected = 1'b1;
        if (last === 1'b1)
          eth_in_frame = 1'b0;
        return;
      end
      if (count > 32)
        count = 32;

      if (keep !== keep_mask(count))
        fail($sformatf("eth_tx beat %0d tkeep %08x, expected %08x (frame of %0d bytes)", eth_beat_count, keep, keep_mask(count),
                       eth_current.frame.size()));
      if (last !== want_last)
        fail($sformatf("eth_tx beat %0d tlast %b, expected %b (frame of %0d bytes)", eth_beat_count, last, want_last,
                       eth_current.frame.size()));
      if (user !== (want_last && eth_current.bad))
        fail($sformatf("eth_tx beat %0d tuser %b, expected %b", eth_beat_count, user, want_last && eth_current.bad));
      for (int i = 0; i < count; i++) begin
        int position = 32 * eth_beat_count + i;
        if (data[8*i +: 8] !== eth_current.frame[position]) begin
          fail($sformatf("eth_tx byte %0d is %02x, expected %02x; beat %0d seen %s want %s", position, data[8*i +: 8],
                         eth_current.frame[position], eth_beat_count, beat_hex(data, count),
                         hex(eth_current.frame, 32 * eth_beat_count, count)));
          break;
        end
      end
      eth_beat_count++;
      if (want_last || last === 1'b1)
        eth_in_frame = 1'b0;
    endfunction

    // ==========================================================================
    // Stimulus
    // ==========================================================================
    static function station new_station(bit [7:0] hub, int serial, int index = -1);
      station s = new();
      s.hub  = hub;
      s.mac  = {8'h02, 8'h5A, 16'(serial), 16'(serial * 40503 + 7)};
      if (index >= 0)
        s.mac = mac_for_index(hub, s.mac, 9'(index));
      s.lid  = 16'h1000 + 16'(serial);
      s.qpn  = 24'h010000 + 24'(serial);
      s.qkey = 32'h0BAD0000 + serial;
      return s;
    endfunction

    static function bytes_t make_frame(bit [47:0] destination, bit [47:0] source, int length);
      bytes_t f;
      push_bytes(f, destination, 6);
      push_bytes(f, source, 6);
      push_bytes(f, 16'h88B5, 2);
      while (f.size() < length)
        f.push_back(random32());
      while (f.size() > length)
        void'(f.pop_back());
      return f;
    endfunction

    // Queues a frame on eth_rx. Bytes past the frame are random.
    static function void send_frame(bit [7:0] hub, bytes_t frame, int length = -1, int beats = -1);
      stream_item item = new();
      if (length < 0)
        length = frame.size();
      item.length = length;
      item.beats  = (beats > 0) ? beats : ((length > 0) ? beats_of(length) : 1);
      item.user   = {hub, 14'(length)};
      item.bytes  = frame;
      while (item.bytes.size() < 32 * item.beats)
        item.bytes.push_back(random32());
      eth_queue.push_back(item);
    endfunction

    static function void send_to(station s, int length);
      send_frame(s.hub, make_frame(s.mac, {8'h02, 8'hEE, random32()}, length));
    endfunction

    static function bit [47:0] unknown_mac();
      return {8'h02, 8'h77, random32()};
    endfunction

    static function ib_header remote_header(station s);
      ib_header h = new_header();
      h.vl       = random32();
      h.sl       = random32();
      h.dlid     = model.local_lid();
      h.slid     = s.lid;
      h.pkey     = model.hubs[s.hub][47:32];
      h.reserved = random32();
      h.destqp   = model.data_qpn();
      h.psn      = random32();
      h.qkey     = s.qkey;
      h.srcqp    = s.qpn;
      h.word     = {EOIB_SIGNATURE, 16'h0000, s.hub};
      h.tclass   = random32();
      h.flow     = random32();
      h.hop_limit = random32();
      h.sgid     = {random32(), random32(), random32(), random32()};
      h.dgid     = {model.mgid_prefix(), 56'd0, s.hub};
      return h;
    endfunction

    // A data packet from a remote station, as another gateway would send it
    static function bytes_t packet_from(station s, bytes_t frame, bit grh = 0, int pkey = -1);
      ib_header h = remote_header(s);
      if (pkey >= 0)
        h.pkey = pkey;
      if (grh) begin
        h.lnh    = 2'd3;
        h.destqp = FLOOD_QPN;
      end
      return build_packet(h, frame);
    endfunction

    static function void send_packet(bytes_t packet, int beats = -1, mgmt_request request = null);
      stream_item item = new();
      item.length  = packet.size();
      item.beats   = (beats > 0) ? beats : beats_of(packet.size());
      item.bytes   = packet;
      item.request = request;
      while (item.bytes.size() < 32 * item.beats)
        item.bytes.push_back(random32());
      ib_queue.push_back(item);
    endfunction

    // Data packet from s carrying a frame to destination
    static function void send_from(station s, int length, bit [47:0] destination = 48'h02_33_44_55_66_77, bit grh = 0);
      send_packet(packet_from(s, make_frame(destination, s.mac, length), grh));
    endfunction

    // ==========================================================================
    // Waiting
    // ==========================================================================
    static task wait_cycles(int count);
      repeat (count) @(posedge strobe);
    endtask

    // The simulator (release 5.046) drops a '== null' term that is ANDed with
    // a negated bit, so handles are tested on their own.
    static function bit idle();
      if (eth_item != null || ib_item != null || ib_current_response != null)
        return 0;
      return eth_queue.size() == 0 && ib_queue.size() == 0 && ib_data_expected.size() == 0 &&
             eth_expected.size() == 0 && ib_responses.size() == 0 && !ib_in_packet && !eth_in_frame;
    endfunction

    static task quiesce(int timeout = 60000);
      longint start = cycle;
      while (!idle()) begin
        @(posedge strobe);
        if (cycle - start > timeout) begin
          fail($sformatf("traffic did not drain: %0d frames and %0d packets still expected, %0d responses",
                         eth_expected.size(), ib_data_expected.size(), ib_responses.size()));
          finish_run();
        end
      end
      wait_cycles(60);
    endtask

    static task wait_drivers(int timeout = 60000);
      longint start = cycle;
      while (eth_queue.size() > 0 || eth_item != null || ib_queue.size() > 0 || ib_item != null) begin
        @(posedge strobe);
        if (cycle - start > timeout) begin
          fail("ingress did not take the queued traffic");
          finish_run();
        end
      end
    endtask

    // ==========================================================================
    // Management
    // ==========================================================================
    static function mgmt_request new_request(bit [7:0] opcode);
      mgmt_request r = new();
      r.opcode = opcode;
      r.tag    = next_tag;
      next_tag = next_tag + 8'd1;
      repeat (28)
        r.operands.push_back(random32());
      return r;
    endfunction

    static function bytes_t request_packet(mgmt_request r, bit grh = 0, int extra = 0);
      ib_header h = new_header();
      bytes_t   body = r.operands;
      h.vl       = random32();
      h.sl       = random32();
      h.dlid     = model.local_lid();
      h.slid     = 16'h0777;
      h.pkey     = MGMT_PKEY;
      h.reserved = random32();
      h.destqp   = MGMT_QPN;
      h.psn      = request_psn;
      h.qkey     = MGMT_QKEY;
      h.srcqp    = 24'h000321 + 24'(r.tag);
      h.word     = {r.opcode, r.tag, 16'h0000};
      request_psn = request_psn + 24'd1;
      if (grh) begin
        h.lnh  = 2'd3;
        h.sgid = {32'hFE800000, 32'd0, random32(), random32()};
        h.dgid = {model.mgid_prefix(), 64'd1};
      end
      repeat (extra)
        body.push_back(random32());
      return build_packet(h, body);
    endfunction

    static function void post(mgmt_request r, bit grh = 0, int extra = 0);
      send_packet(request_packet(r, grh, extra), -1, r);
    endfunction

    static task wait_done(mgmt_request r, int timeout = 20000);
      longint start = cycle;
      while (!r.done) begin
        @(posedge strobe);
        if (cycle - start > timeout) begin
          fail($sformatf("no response to management opcode %02x tag %02x", r.opcode, r.tag));
          finish_run();
        end
      end
    endtask

    static task perform(mgmt_request r, bit grh = 0);
      post(r, grh);
      wait_done(r);
    endtask

    static task reg_read(bit [7:0] address, output bit [31:0] value);
      mgmt_request r = new_request(OP_REG_READ);
      r.operands[0] = address;
      perform(r);
      value = get_bytes(r.result, 4, 4);
    endtask

    // A read whose value the run judges itself, for counters that the model
    // cannot predict
    static task read_captured(bit [7:0] address, output bit [31:0] value);
      longint first;
      read_edge(address, value, first);
    endtask

    static task read_edge(bit [7:0] address, output bit [31:0] value, output longint first);
      mgmt_request r = new_request(OP_REG_READ);
      r.operands[0] = address;
      r.capture     = 1'b1;
      perform(r);
      if (r.dropped || r.status != STATUS_DONE)
        fail($sformatf("read of register %02x got status %0d", address, r.status));
      value = get_bytes(r.result, 4, 4);
      first = r.first_edge;
    endtask

    static task reg_write(bit [7:0] address, bit [31:0] value);
      mgmt_request r = new_request(OP_REG_WRITE);
      r.operands[0] = address;
      for (int i = 0; i < 4; i++)
        r.operands[4 + i] = value[8*(3-i) +: 8];
      perform(r);
    endtask

    static task hub_write(bit [7:0] hub, bit [15:0] lid, bit [15:0] pkey, bit [31:0] qkey);
      mgmt_request r = new_request(OP_HUB_WRITE);
      bit [63:0]   entry = {lid, pkey, qkey};
      r.operands[0] = hub;
      for (int i = 0; i < 8; i++)
        r.operands[8 + i] = entry[8*(7-i) +: 8];
      perform(r);
    endtask

    static function mgmt_request entry_request(bit [7:0] opcode, bit [55:0] key, bit [15:0] lid, bit [23:0] qpn, bit [31:0] qkey);
      mgmt_request r = new_request(opcode);
      bit [127:0]  entry = {key, lid, qpn, qkey};
      for (int i = 0; i < 16; i++)
        r.operands[i] = entry[8*(15-i) +: 8];
      return r;
    endfunction

    static task table_write(station s);
      perform(entry_request(OP_TABLE_WRITE, s.key(), s.lid, s.qpn, s.qkey));
    endtask

    static function mgmt_request read_request(bit [8:0] index, int way, bit capture = 0);
      mgmt_request r = new_request(OP_TABLE_READ);
      r.operands[16] = {7'd0, index[8]};
      r.operands[17] = index[7:0];
      r.operands[18] = way;
      r.capture      = capture;
      return r;
    endfunction

    static task table_read(bit [8:0] index, int way);
      perform(read_request(index, way));
    endtask

    static task check_counters();
      bit [31:0] value;
      quiesce();
      for (int a = REG_ENCAP_PACKETS; a <= REG_STATION_MOVES; a++)
        reg_read(a, value);
    endtask

    static task check_registers();
      bit [31:0] value;
      for (int a = 0; a <= REG_STATION_MOVES; a++)
        if (eoib_reference::listed(a))
          reg_read(a, value);
    endtask

    // ==========================================================================
    // Reset sequences
    // ==========================================================================
    // A write made from class code does not wake design logic in Verilator, so
    // the resets, like every design input, are applied by a module process.
    static task set_resets(bit core, bit reference);
      if (rst_n_want && !core) begin
        reset_fall_cycle   = cycle;
        reset_window       = 1'b1;
        reset_fall_pending = 1'b1;
      end
      if (!rst_n_want && core)
        reset_rise_cycle = cycle;
      rst_n_want     = core;
      ref_rst_n_want = reference;
      -> reset_change;
      wait (rst_n === core && ref_rst_n === reference);
    endtask

    static task power_on();
      set_resets(1'b1, 1'b1);
      #0.1;
      set_resets(1'b0, 1'b0);
      wait_cycles(12);
      @(negedge ref_clk);
      set_resets(1'b0, 1'b1);
      wait_cycles(4);
      @(negedge clk);
      set_resets(1'b1, 1'b1);
      wait_ready();
    endtask

    static task wait_ready();
      longint start = cycle;
      while (!(eth_rx_tready === 1'b1 && ib_rx_tready === 1'b1)) begin
        @(posedge strobe);
        if (cycle - start > 2000) begin
          fail("ingress tready did not rise after reset");
          finish_run();
        end
      end
    endtask

    // ==========================================================================
    // Common set-up
    // ==========================================================================

    static task configure();
      reg_write(REG_LOCAL_LID, 32'h00000042);
      reg_write(REG_SL_VL, 32'h00000035);
      hub_write(8'd1, 16'hC001, 16'h8001, 32'h00001111);
      hub_write(8'd2, 16'hC002, 16'hFFFF, 32'h00002222);
    endtask

    static function bit used_index(int index, int used [$]);
      foreach (used[i])
        if (used[i] == index)
          return 1;
      return 0;
    endfunction

    // ==========================================================================
    // Aging inference
    // ==========================================================================
    // Posts capture reads and collects their results into observations.
    static task observe(index_list indexes, int ways);
      mgmt_request requests [$];
      foreach (indexes[i])
        for (int w = 0; w < ways; w++) begin
          mgmt_request r = read_request(indexes[i], w, 1);
          requests.push_back(r);
          post(r);
          while (ib_queue.size() > 6)
            @(posedge strobe);
        end
      foreach (requests[i]) begin
        observation o = new();
        wait_done(requests[i]);
        if (requests[i].dropped || requests[i].status != STATUS_DONE) begin
          fail($sformatf("table read of index %03x way %0d failed, status %0d", get_bytes(requests[i].operands, 16, 2),
                         requests[i].operands[18], requests[i].status));
          continue;
        end
        o.index = get_bytes(requests[i].operands, 16, 2);
        o.way   = requests[i].operands[18];
        o.entry = get_bytes(requests[i].result, 0, 16);
        o.age   = requests[i].result[19];
        observations.push_back(o);
      end
    endtask

    static function bit slice_matches(int address, age_slice s);
      foreach (observations[i])
        if (observations[i].index[7:0] == address) begin
          int slot = 2 * observations[i].way + observations[i].index[8];
          if (observations[i].entry != s.entry[slot])
            return 0;
          if (s.known[slot] && observations[i].age != s.age[slot])
            return 0;
        end
      return 1;
    endfunction

    // True when some order of the deferred learns and 'steps' aging steps from
    // the model's pointer gives every observed slot. Commits that state.
    static function bit explain(int steps, bit commit, bit report);
      age_slice result [AGE_ADDRESSES];
      int       aged = 0;
      int       learns = 0;
      int       moves = 0;
      int       pointer = model.age_pointer;

      for (int a = 0; a < AGE_ADDRESSES; a++) begin
        int          visits = 0;
        learn_record ops [$];
        bit          found = 0;

        for (int k = 0; k < steps; k++)
          if ((pointer + k) % AGE_ADDRESSES == a)
            visits++;
        foreach (model.deferred[i])
          if (fold_index(model.deferred[i].key) % AGE_ADDRESSES == a)
            ops.push_back(model.deferred[i]);

        if (ops.size() > 0 && visits > 1) begin
          fail("aging window too long for the learns inside it");
          return 0;
        end

        for (int position = (visits > 0) ? 0 : -1; position <= ((visits > 0) ? ops.size() : -1) && !found; position++) begin
          age_slice s = model.slices[a];
          int       cleared = 0;
          int       written = 0;
          int       moved = 0;
          bit       uncertain;
          for (int i = 0; i <= ops.size(); i++) begin
            if (i == position)
              for (int v = 0; v < visits; v++)
                cleared += slice_step(s, uncertain);
            if (i < ops.size()) begin
              bit [8:0]   index = fold_index(ops[i].key);
              bit         wrote_entry;
              bit         wrote_age;
              bit [127:0] entry = make_entry(ops[i].key, ops[i].lid, ops[i].qpn, ops[i].qkey);
              if (station_move(s, index[8], entry))
                moved++;
              void'(slice_place(s, index[8], entry, wrote_entry, wrote_age));
              if (wrote_entry || wrote_age)
                written++;
            end
          end
          if (slice_matches(a, s)) begin
            found     = 1;
            result[a] = s;
            aged     += cleared;
            learns   += written;
            moves    += moved;
          end
        end

        if (!found) begin
          if (report)
            foreach (observations[i])
              if (observations[i].index[7:0] == a)
                note($sformatf("  address %02x way %0d bank %0d: entry %032x age %0d", a, observations[i].way,
                               observations[i].index[8], observations[i].entry, observations[i].age));
          return 0;
        end
      end

      if (commit) begin
        foreach (result[a])
          model.slices[a] = result[a];
        model.age_pointer = (pointer + steps) % AGE_ADDRESSES;
        model.count(REG_AGED_OUT, aged);
        model.count(REG_LEARNS, learns);
        model.count(REG_STATION_MOVES, moves);
        model.deferred.delete();
        model.defer_learns = 1'b0;
      end
      return 1;
    endfunction

    // Finds the step count within the bounds that explains the observations.
    static function int settle_steps(int low, int high);
      if (low < 0)
        low = 0;
      for (int s = low; s <= high; s++)
        if (explain(s, 1, 0))
          return s;
      fail($sformatf("no count of aging steps from %0d to %0d explains the table", low, high));
      for (int s = low; s <= high; s++)
        if (s == (low + high) / 2) begin
          note($sformatf("observations against %0d steps from pointer %0d:", s, model.age_pointer));
          void'(explain(s, 0, 1));
        end
      return -1;
    endfunction

    // Witnesses in way 0 of bank 0 at every age address show where the sweep
    // went: the addresses it visited hold one count less.
    static function int find_pointer();
      bit stepped [AGE_ADDRESSES];
      int start = -1;
      int total = 0;
      foreach (observations[i])
        if (observations[i].way == 0 && observations[i].index[8] == 1'b0) begin
          int a = observations[i].index[7:0];
          stepped[a] = observations[i].age < model.slices[a].age[0] && model.slices[a].known[0];
        end
      for (int a = 0; a < AGE_ADDRESSES; a++) begin
        if (stepped[a])
          total++;
        if (stepped[a] && !stepped[(a + AGE_ADDRESSES - 1) % AGE_ADDRESSES]) begin
          if (start >= 0) begin
            fail("aging visited addresses out of order");
            return -1;
          end
          start = a;
        end
      end
      if (start < 0) begin
        fail("no aging step took place");
        return -1;
      end
      model.age_pointer = start;
      note($sformatf("aging sweep started at address %02x and made %0d steps", start, total));
      return total;
    endfunction

    // The engine applies its operations in order, so the answer to a table
    // read shows that every operation queued before it is done. Set-up learns
    // go in groups of four between such reads, which keeps the queue from
    // filling at any engine rate.
    static task sync_engine();
      perform(read_request(9'd0, 0, 1));
      unsynced_learns = 0;
    endtask

    static task pace_learns(int operations = 1);
      unsynced_learns += operations;
      if (unsynced_learns >= 4)
        sync_engine();
    endtask

    // Learns one witness entry at every age address, in way 0 of bank 0.
    static task learn_witnesses();
      witnesses.delete();
      for (int a = 0; a < AGE_ADDRESSES; a++) begin
        station s = new_station(8'd1, 3000 + a, a);
        witnesses.push_back(s);
        send_from(s, 14);
        pace_learns();
      end
      quiesce();
    endtask

    static function index_list witness_indexes();
      index_list list;
      for (int a = 0; a < AGE_ADDRESSES; a++)
        list.push_back(9'(a));
      return list;
    endfunction

    // ==========================================================================
    // Self test of the model
    // ==========================================================================
    static task self_test();
      eoib_reference m = new();
      bytes_t        text;
      bytes_t        payload;
      bytes_t        p;
      ib_header      h;
      string         digits = "123456789";

      foreach (digits[i])
        text.push_back(digits[i]);
      if (crc32(text) != 32'hCBF43926)
        fail("model CRC-32 of 123456789");
      text.delete();
      repeat (32)
        text.push_back(8'h00);
      if (crc32(text) != 32'h190A55AD)
        fail("model CRC-32 of 32 zero bytes");
      text.delete();
      for (int i = 0; i < 256; i++)
        text.push_back(i);
      if (crc32(text) != 32'h29058C73)
        fail("model CRC-32 of bytes 0 to 255");

      // ICRC of two packets, values from zlib
      for (int i = 0; i < 61; i++)
        payload.push_back((i * 7 + 3) & 255);
      h        = new_header();
      h.vl     = 4'h5;
      h.sl     = 4'h3;
      h.dlid   = 16'h1234;
      h.slid   = 16'h0042;
      h.pkey   = 16'h8001;
      h.destqp = 24'h000ABC;
      h.psn    = 24'h000007;
      h.qkey   = 32'h11223344;
      h.srcqp  = 24'h000002;
      h.word   = 32'hC0000001;
      p = build_packet(h, payload);
      if (p.size() != 100 || get_bytes(p, 96, 4) != 32'hADC9A161)
        fail($sformatf("model ICRC of a unicast packet: %s", hex(p, 96, 4)));
      h.lnh    = 2'd3;
      h.destqp = FLOOD_QPN;
      for (int i = 0; i < 16; i++)
        h.sgid[8*(15-i) +: 8] = 8'hA0 + i;
      h.dgid = {64'hFF12401B00000000, 56'd0, 8'h01};
      p = build_packet(h, payload);
      if (p.size() != 140 || get_bytes(p, 136, 4) != 32'hD66BE315)
        fail($sformatf("model ICRC of a flooded packet: %s", hex(p, 136, 4)));

      // Encapsulate, then decapsulate
      begin
        encap_frame   f;
        decap_outcome o;
        bytes_t       frame = make_frame(48'h02_00_00_00_00_09, 48'h02_00_00_00_00_05, 77);
        m.hubs[1] = {16'hC001, 16'h8001, 32'h1111};
        void'(m.write_register(REG_LOCAL_LID, 32'h0042));
        void'(m.write_register(REG_CONTROL, 32'h0));
        m.apply_learn({8'd1, 48'h02_00_00_00_00_09}, 16'h0099, 24'h000002, 32'h7777);
        f = m.encap_accept(frame, 3, {8'd1, 14'd77});
        if (f == null || !f.options[0].hit)
          fail("model lookup of a learned station");
        else begin
          p = m.encap_packet(f, f.options[0]);
          o = m.decap_accept(p, beats_of(p.size()));
          if (o.kind != DECAP_DATA || o.bad || o.frame != frame)
            fail("model round trip of a unicast frame");
          p[40] = p[40] ^ 8'h01;
          o = m.decap_accept(p, beats_of(p.size()));
          if (o.kind != DECAP_DATA || !o.bad)
            fail("model missed a corrupted ICRC");
        end
        f.options[0] = '0;
        p = m.encap_packet(f, f.options[0]);
        o = m.decap_accept(p, beats_of(p.size()));
        if (o.kind != DECAP_DATA || o.bad || o.frame != frame)
          fail("model round trip of a flooded frame");
      end
    endtask

    // ==========================================================================
    // Runs
    // ==========================================================================
    // --------------------------------------------------------------------------
    // workload
    // --------------------------------------------------------------------------
    static task run_workload();
      int     used [$];
      int     probe_latency = 0;
      real    encap_rate;
      real    decap_rate;
      int     steady_low = 1000;
      int     steady_high = 0;
      int     serial = 1000;
      bit [31:0] value;

      power_on();
      configure();

      // Targets, half written and half learned
      for (int i = 0; i < 48; i++) begin
        station s = new_station(8'd1, 100 + i, (11 + 10 * i) % 512);
        targets.push_back(s);
        used.push_back(s.index());
      end
      for (int i = 0; i < 24; i++)
        table_write(targets[i]);
      for (int i = 24; i < 48; i++)
        send_from(targets[i], 60);
      check_counters();

      // Latency of isolated frames while the decapsulator learns at full rate
      for (int i = 0; i < 150; i++) begin
        station s = new_station(8'd1, serial++, workload_index(serial, used));
        send_from(s, 60);
      end
      for (int i = 0; i < 6; i++) begin
        int mark;
        wait_cycles(30);
        while (ib_data_expected.size() > 0 || ib_in_packet)
          @(posedge strobe);
        mark = ib_latencies.size();
        send_to(targets[i * 7], 60);
        while (ib_latencies.size() == mark)
          @(posedge strobe);
        if (ib_latencies[mark] > probe_latency)
          probe_latency = ib_latencies[mark];
      end
      quiesce();

      // Sustained unicast hits both ways, with a new station learned per packet
      ib_packet_edges.delete();
      eth_frame_edges.delete();
      ib_latencies.delete();
      for (int i = 0; i < 600; i++) begin
        station s = new_station(8'd1, serial++, workload_index(serial, used));
        send_to(targets[i % 48], 60);
        send_from(s, 60);
      end
      quiesce();

      if (ib_packet_edges.size() < 600 || eth_frame_edges.size() < 600) begin
        fail("sustained traffic incomplete");
        return;
      end
      // Window in which both directions are in steady state
      begin
        longint from = (ib_packet_edges[100] > eth_frame_edges[100]) ? ib_packet_edges[100] : eth_frame_edges[100];
        longint to = (ib_packet_edges[500] < eth_frame_edges[500]) ? ib_packet_edges[500] : eth_frame_edges[500];
        longint encap_edges [$];
        longint decap_edges [$];
        foreach (ib_packet_edges[i])
          if (ib_packet_edges[i] >= from && ib_packet_edges[i] <= to)
            encap_edges.push_back(ib_packet_edges[i]);
        foreach (eth_frame_edges[i])
          if (eth_frame_edges[i] >= from && eth_frame_edges[i] <= to)
            decap_edges.push_back(eth_frame_edges[i]);
        encap_rate = real'(encap_edges[$] - encap_edges[0]) / (encap_edges.size() - 1);
        decap_rate = real'(decap_edges[$] - decap_edges[0]) / (decap_edges.size() - 1);
        note($sformatf("steady-state window of %0d cycles: %0d packets on ib_tx, %0d frames on eth_tx", to - from,
                       encap_edges.size(), decap_edges.size()));
      end
      for (int i = 100; i < 500; i++) begin
        if (ib_latencies[i] < steady_low)
          steady_low = ib_latencies[i];
        if (ib_latencies[i] > steady_high)
          steady_high = ib_latencies[i];
      end
      note($sformatf("isolated frames: encapsulation latency up to %0d cycles", probe_latency));
      note($sformatf("steady-state encapsulation latency %0d to %0d cycles", steady_low, steady_high));
      $display("FIGURE encap_cycles_per_frame %0.3f", encap_rate);
      $display("FIGURE decap_cycles_per_frame %0.3f", decap_rate);
      if (encap_rate > 3.0)
        fail($sformatf("encapsulation takes %0.3f cycles per frame, limit 3", encap_rate));
      if (decap_rate > 3.0)
        fail($sformatf("decapsulation takes %0.3f cycles per frame, limit 3", decap_rate));

      reg_read(REG_LEARN_DROPS, value);
      if (value != 0)
        fail($sformatf("%0d learns dropped under sustained traffic", value));
      check_counters();
      for (int i = 0; i < 8; i++)
        table_read(targets[i].index(), 0);

      // Back-to-back bursts on eth_rx alone
      hub_write(8'd0, 16'hC000, 16'h8010, 32'h00000F0F);
      stream_frames(1, 8'd0, 60, 8);
      judge_stream(1, 60, 0);
      stream_frames(0, 8'd1, 64, 16);
      judge_stream(0, 64, 0);
      stream_frames(0, 8'd1, 14, 40);
      judge_stream(0, 14, 1);
      stream_verdict();
      check_counters();
    endtask

    // --------------------------------------------------------------------------
    // Back-to-back streams
    // --------------------------------------------------------------------------
    // Frames of one length, queued at once so that tvalid stays high and each
    // first beat is offered in the cycle after the last beat before it.
    // Unicast frames go to the targets, flooded ones to unknown MACs on hub.
    static task stream_frames(bit flood, bit [7:0] hub, int length, int count);
      quiesce();
      eth_rx_start_edges.delete();
      ib_packet_edges.delete();
      ib_latencies.delete();
      eth_idle_percent = 0;
      ib_ready.percent = 100;
      for (int i = 0; i < count; i++)
        if (flood)
          send_frame(hub, make_frame(unknown_mac(), unknown_mac(), length));
        else
          send_to(targets[i % targets.size()], length);
      quiesce();
    endtask

    // Latency of every frame against 10 cycles and first beats against the
    // three-cycle slot. With rate set, the mean cycles per packet on ib_tx
    // after the first four must equal max(3, n) for packets of n beats.
    static function void judge_stream(bit flood, int length, bit rate);
      string  name = $sformatf("%s length %0d", flood ? "flooded" : "unicast", length);
      int     beats = beats_of(32 + (flood ? 40 : 0) + 4 * ((length + 3) / 4) + 4);
      int     slot = (beats > 3) ? beats : 3;
      int     count = eth_rx_start_edges.size();
      int     latency_low = 1000;
      int     latency_high = 0;
      int     gap_low = 1000;
      int     gap_high = 0;
      longint span;
      string  cycles = "";

      if (count < 2 || ib_packet_edges.size() != count || ib_latencies.size() != count) begin
        fail($sformatf("back-to-back %s: %0d frames taken, %0d packets sent", name, count, ib_packet_edges.size()));
        return;
      end
      foreach (ib_latencies[i]) begin
        if (ib_latencies[i] < latency_low)
          latency_low = ib_latencies[i];
        if (ib_latencies[i] > latency_high)
          latency_high = ib_latencies[i];
      end
      for (int i = 1; i < count; i++) begin
        int gap = int'(eth_rx_start_edges[i] - eth_rx_start_edges[i - 1]);
        if (gap < gap_low)
          gap_low = gap;
        if (gap > gap_high)
          gap_high = gap;
      end
      if (rate && count > 6) begin
        span   = ib_packet_edges[count - 1] - ib_packet_edges[4];
        cycles = $sformatf(", %0.3f cycles per packet", real'(span) / (count - 5));
        if (span != longint'(slot) * (count - 5))
          streams_rate.push_back($sformatf("%s%s against %0d", name, cycles, slot));
      end
      else if (rate)
        fail($sformatf("back-to-back %s: %0d frames are too few for a rate", name, count));
      note($sformatf("back-to-back %s, %0d frames of %0d-beat packets: latency %0d to %0d cycles, first beats %0d to %0d cycles apart%s",
                     name, count, beats, latency_low, latency_high, gap_low, gap_high, cycles));
      if (latency_high > 10)
        streams_late.push_back($sformatf("%s up to %0d", name, latency_high));
      if (gap_low < 3)
        streams_early.push_back($sformatf("%s %0d apart", name, gap_low));
    endfunction

    static function string joined(string items [$]);
      string text = "";
      foreach (items[i])
        text = {text, (i > 0) ? "; " : "", items[i]};
      return text;
    endfunction

    static function void stream_verdict();
      if (streams_late.size() > 0)
        fail({"back-to-back frames above 10 cycles of latency: ", joined(streams_late)});
      if (streams_early.size() > 0)
        fail({"back-to-back first beats taken less than 3 cycles apart: ", joined(streams_early)});
      if (streams_rate.size() > 0)
        fail({"steady streams not at max(3, n) cycles per packet of n beats: ", joined(streams_rate)});
      streams_late.delete();
      streams_early.delete();
      streams_rate.delete();
    endfunction

    static function int workload_index(int serial, int used [$]);
      int index = (serial * 37 + 300) % 512;
      while (used_index(index, used))
        index = (index + 1) % 512;
      return index;
    endfunction

    // --------------------------------------------------------------------------
    // sizes
    // --------------------------------------------------------------------------
    static task sizes_pair(int length, station remotes [$], bit unicast_only = 0);
      bit [47:0] destination;
      if (!unicast_only && chance(25))
        send_frame(chance(50) ? 8'd1 : 8'd2, make_frame(unknown_mac(), unknown_mac(), length));
      else
        send_to(targets[random_range(0, targets.size() - 1)], length);
      send_from(remotes[random_range(0, remotes.size() - 1)], length, unknown_mac(), chance(30));
      while (eth_queue.size() > 3 || ib_queue.size() > 3)
        @(posedge strobe);
    endtask

    static task run_sizes();
      station remotes [$];
      int     steady_lengths [$] = '{14, 60, 64, 97, 98, 130, 162, 188, 700, 1514, 4092};

      power_on();
      configure();
      eth_idle_percent  = 10;
      ib_idle_percent   = 10;
      ib_ready.percent  = 85;
      eth_ready.percent = 85;

      for (int i = 0; i < 32; i++) begin
        station s = new_station((i < 24) ? 8'd1 : 8'd2, 200 + i);
        targets.push_back(s);
        table_write(s);
      end
      for (int i = 0; i < 12; i++)
        remotes.push_back(new_station((i < 8) ? 8'd1 : 8'd2, 400 + i));

      // Every length up to several beats, then a spread up to MAX_FRAME
      for (int length = 14; length <= 140; length++)
        sizes_pair(length, remotes);
      for (int i = 0; i < 30; i++)
        sizes_pair(random_range(141, 1514), remotes);
      sizes_pair(1514, remotes);
      send_to(targets[0], 1515);
      send_from(remotes[0], 1515);
      check_counters();

      // Longest frames
      reg_write(REG_MAX_FRAME, 32'd4092);
      foreach (targets[i])
        if (i < 6)
          sizes_pair(4092 - 3 * i * i, remotes);
      sizes_pair(2049, remotes);
      send_to(targets[1], 4093);
      send_from(remotes[1], 4092, unknown_mac(), 1);
      send_from(remotes[2], 4093);
      check_counters();

      // Steady streams of one length, unicast and flooded
      foreach (steady_lengths[i]) begin
        int count = (steady_lengths[i] > 200) ? 10 : 16;
        stream_frames(0, 8'd1, steady_lengths[i], count);
        judge_stream(0, steady_lengths[i], 1);
        stream_frames(1, 8'd1, steady_lengths[i], count);
        judge_stream(1, steady_lengths[i], 1);
      end
      stream_verdict();
      eth_idle_percent = 10;
      ib_ready.percent = 85;

      // MAX_FRAME boundary
      reg_write(REG_MAX_FRAME, 32'd4095);
      reg_write(REG_MAX_FRAME, 32'd100);
      send_to(targets[2], 100);
      send_to(targets[3], 101);
      send_to(targets[4], 14);
      send_to(targets[5], 13);
      check_counters();
      check_registers();
    endtask

    // --------------------------------------------------------------------------
    // flood
    // --------------------------------------------------------------------------
    static task run_flood();
      station    remotes [$];
      bit [47:0] group = 48'h01_00_5E_00_00_FB;
      station    grouped;
      station    moved;

      // Frames waiting at eth_rx before initialization ends
      send_to(new_station(8'd0, 1), 60);
      send_frame(8'd7, make_frame(48'hFFFF_FFFF_FFFF, unknown_mac(), 64));
      power_on();
      check_counters();

      reg_write(REG_SGID, 32'hFE800000);
      reg_write(REG_SGID + 1, 32'h00000001);
      reg_write(REG_SGID + 2, 32'h0A0B0C0D);
      reg_write(REG_SGID + 3, 32'h11223344);
      reg_write(REG_MGID_PREFIX, 32'hFF15A01B);
      reg_write(REG_MGID_PREFIX + 1, 32'h12345678);
      configure();
      hub_write(8'd3, 16'h0000, 16'h8003, 32'h00003333);
      hub_write(8'd200, 16'hC0C8, 16'h7FFF, 32'hC8C8C8C8);

      for (int i = 0; i < 8; i++) begin
        station s = new_station(8'd1, 500 + i);
        targets.push_back(s);
        table_write(s);
      end
      grouped = new_station(8'd2, 520);
      grouped.mac = group;
      table_write(grouped);
      moved = new_station(8'd2, 521);
      moved.mac = targets[0].mac;

      eth_idle_percent = 20;
      for (int length = 14; length <= 86; length++) begin
        case (length % 7)
          0: send_frame(8'd1, make_frame(unknown_mac(), unknown_mac(), length));
          1: send_frame(8'd2, make_frame(group ^ 48'h0000_0000_0100, unknown_mac(), length));
          2: send_frame(8'd200, make_frame(48'hFFFF_FFFF_FFFF, unknown_mac(), length));
          3: send_to(targets[length % 8], length);
          4: send_frame(8'd3, make_frame(unknown_mac(), unknown_mac(), length));
          5: send_to(grouped, length);
          default: send_to(moved, length);
        endcase
      end
      check_counters();

      // Flooded packets from other gateways, then unicast to the stations learned from them
      for (int i = 0; i < 12; i++)
        remotes.push_back(new_station((i < 4) ? 8'd1 : ((i < 8) ? 8'd2 : 8'd200), 600 + i));
      foreach (remotes[i])
        send_packet(packet_from(remotes[i], make_frame(48'hFFFF_FFFF_FFFF, remotes[i].mac, 30 + 9 * i), 1,
                                (remotes[i].hub == 8'd200) ? 16'hFFFF : -1));
      check_counters();
      foreach (remotes[i])
        send_to(remotes[i], 40 + i);
      check_counters();

      // Back-to-back flooded packets with a GRH, five beats each at length 60
      eth_idle_percent = 0;
      ib_rx_start_edges.delete();
      eth_frame_edges.delete();
      for (int i = 0; i < 160; i++)
        send_packet(packet_from(remotes[i % 4], make_frame(48'hFFFF_FFFF_FFFF, remotes[i % 4].mac, 60), 1));
      quiesce();
      grh_rate();
      check_counters();
    endtask

    // Cycles per packet over the middle of a run of equal packets, at the
    // ib_rx input and on eth_tx, against max(3, 5) cycles
    static function void grh_rate();
      real ib_rate;
      real eth_rate;
      if (ib_rx_start_edges.size() < 160 || eth_frame_edges.size() < 160) begin
        fail("back-to-back GRH packets incomplete");
        return;
      end
      ib_rate  = real'(ib_rx_start_edges[140] - ib_rx_start_edges[20]) / 120;
      eth_rate = real'(eth_frame_edges[140] - eth_frame_edges[20]) / 120;
      $display("FIGURE decap_grh_cycles_per_packet %0.3f", ib_rate);
      $display("FIGURE decap_grh_cycles_per_frame %0.3f", eth_rate);
      if (ib_rate > 5.0)
        fail($sformatf("back-to-back GRH packets of five beats take %0.3f cycles each at ib_rx, limit 5", ib_rate));
      if (eth_rate > 5.0)
        fail($sformatf("back-to-back GRH packets of five beats take %0.3f cycles each on eth_tx, limit 5", eth_rate));
    endfunction

    // --------------------------------------------------------------------------
    // learn_age
    // --------------------------------------------------------------------------
    // A cluster whose bank 1 way 0 holds the given count, all six ways full
    static function int visited_cluster(int count);
      for (int c = 0; c < 8; c++) begin
        int  x = 32 * c + 16;
        bit  full = 1;
        for (int w = 0; w < WAYS; w++)
          if (model.slices[x].entry[2 * w + 1][71:56] == 16'd0 || model.slices[x].entry[2 * w][71:56] == 16'd0)
            full = 0;
        if (full && model.slices[x].age[1] == count && model.slices[x].age[2] == count)
          return c;
      end
      fail($sformatf("no full address holds count %0d for the eviction test", count));
      return 0;
    endfunction

    static task run_learn_age();
      station    probe;
      longint    enable_low;
      longint    enable_high;
      longint    disable_low;
      longint    disable_high;
      int        steps;
      int        low;
      int        high;
      index_list clusters;
      index_list indexes;
      real       tick_cycles = 102.4 / period_ns;

      power_on();
      configure();
      reg_write(REG_CONTROL, 32'd1);
      reg_write(REG_AGE_PERIOD, 32'd1);
      learn_witnesses();

      // Full age words at eight addresses, so that every entry there ages out together
      for (int c = 0; c < 8; c++) begin
        clusters.push_back(9'(32 * c + 16));
        clusters.push_back(9'(32 * c + 16 + 256));
        for (int w = 0; w < 2 * WAYS - 1; w++) begin
          station s = new_station(8'd1, 4000 + 16 * c + w, 32 * c + 16 + ((w < WAYS - 1) ? 0 : 256));
          extra.push_back(s);
          send_from(s, 14);
          pace_learns();
        end
      end
      quiesce();

      // Learns that must not be placed or counted
      probe = new_station(8'd1, 4500, 5);
      probe.mac[40] = 1'b1;
      send_from(probe, 20);
      probe = new_station(8'd1, 4501, 6);
      begin
        bytes_t p = packet_from(probe, make_frame(unknown_mac(), probe.mac, 60));
        p[50] = p[50] ^ 8'h10;
        send_packet(p);
      end
      reg_write(REG_CONTROL, 32'd0);
      send_from(new_station(8'd1, 4502, 7), 30);
      quiesce();
      reg_write(REG_CONTROL, 32'd1);
      send_from(witnesses[9], 14);
      witnesses[10].qpn = witnesses[10].qpn + 1;
      send_from(witnesses[10], 14);
      check_counters();
      for (int i = 5; i < 8; i++)
        for (int w = 0; w < 2; w++)
          table_read(9'(i), w);

      // First window finds the sweep. Deletes of absent keys wait in the
      // queue behind aging steps, and each must get its own answer.
      enable_low = cycle;
      reg_write(REG_CONTROL, 32'd3);
      enable_high = cycle;
      for (int i = 0; cycle - enable_high < longint'(40 * tick_cycles); i++) begin
        station absent = new_station(8'd3, 5000 + i);
        perform(entry_request(OP_TABLE_DELETE, absent.key(), 16'h0, 24'h0, 32'h0));
      end
      disable_low = cycle;
      reg_write(REG_CONTROL, 32'd1);
      disable_high = cycle;
      quiesce();
      observations.delete();
      observe(witness_indexes(), 1);
      observe(clusters, WAYS);
      steps = find_pointer();
      low   = int'((disable_low - enable_high) / tick_cycles) - 2;
      high  = int'((disable_high - enable_low) / tick_cycles) + 2;
      if (steps < low || steps > high)
        fail($sformatf("%0d aging steps in a window that allows %0d to %0d", steps, low, high));
      if (steps > 0 && !explain(steps, 1, 1))
        fail("table after the first aging window does not match the sweep");
      check_counters();

      // Refresh a few witnesses, one with a changed entry
      send_from(witnesses[model.age_pointer], 14);
      send_from(witnesses[(model.age_pointer + 255) % 256], 14);
      witnesses[(model.age_pointer + 254) % 256].lid = 16'h7E57;
      send_from(witnesses[(model.age_pointer + 254) % 256], 14);
      check_counters();

      // Eviction among counts 2 and 3: ways 0 and 1 refreshed, way 2 goes
      begin
        int c = visited_cluster(2);
        int x = 32 * c + 16;
        send_from(witnesses[x], 14);
        send_from(extra[c * (2 * WAYS - 1)], 14);
        send_from(new_station(8'd1, 4600, x), 14);
        quiesce();
        for (int w = 0; w < WAYS; w++)
          table_read(9'(x), w);
      end

      // Second window, AGE_PERIOD 0 acting as 1, runs past the third visit
      reg_write(REG_AGE_PERIOD, 32'd0);
      enable_low = cycle;
      reg_write(REG_CONTROL, 32'd3);
      enable_high = cycle;
      wait_cycles(int'((552 - steps) * tick_cycles));
      disable_low = cycle;
      reg_write(REG_CONTROL, 32'd1);
      disable_high = cycle;
      quiesce();
      observations.delete();
      observe(witness_indexes(), 1);
      observe(clusters, WAYS);
      low  = int'((disable_low - enable_high) / tick_cycles) - 2;
      high = int'((disable_high - enable_low) / tick_cycles) + 2;
      steps = settle_steps(low, high);
      note($sformatf("second window made %0d aging steps, %0d entries aged out", steps, model.regs[REG_AGED_OUT]));
      if (model.regs[REG_AGED_OUT] < 2 * WAYS)
        fail("aging window did not clear a full address");
      check_counters();

      // Eviction among counts 1 and 3 in bank 1
      begin
        int c = visited_cluster(1);
        int x = 32 * c + 16 + 256;
        send_from(extra[c * (2 * WAYS - 1) + WAYS - 1], 14);
        send_from(extra[c * (2 * WAYS - 1) + WAYS], 14);
        send_from(new_station(8'd1, 4601, x), 14);
        quiesce();
        for (int w = 0; w < WAYS; w++)
          table_read(9'(x), w);
      end

      // Lookups of aged and live stations
      for (int i = 0; i < 16; i++)
        send_to(witnesses[(model.age_pointer + 16 * i) % 256], 60);
      check_counters();
      // The period counts ticks, not clock cycles. With the bench's clocks
      // five ticks span 512 cycles, 507 of them without a tick, and 13
      // divides 507: a period counted in the cycles between ticks would meet
      // its end at the same ticks in every group of five, and so step 0 or
      // at least 13 times in a window of 65 to 77 ticks, never 5.
      exact_steps(8, 8);
      exact_steps(13, 5);
      relearn_after_aging();
    endtask

    // A witness that aged out is a new key when it is learned again, with
    // any data, and a live one moves. A live witness whose counter fell
    // below 3, learned again with equal data, has only its age word written,
    // which counts in LEARNS and not as a move.
    static task relearn_after_aging();
      station    gone = null;
      station    live = null;
      station    refreshed = null;
      int        way = -1;
      bit [31:0] start;
      bit [31:0] relearned;
      bit [31:0] moved;
      bit [31:0] learns_before;
      bit [31:0] learns_after;
      bit [31:0] after_refresh;

      foreach (witnesses[i]) begin
        if (gone == null && !model.lookup(witnesses[i].key()).hit)
          gone = witnesses[i];
        if (live == null && model.lookup(witnesses[i].key()).hit)
          live = witnesses[i];
      end
      if (gone == null || live == null) begin
        fail("no pair of an aged-out and a live witness for the relearn after aging");
        return;
      end
      read_captured(REG_STATION_MOVES, start);
      gone.lid = gone.lid ^ 16'h0100;
      send_from(gone, 14);
      quiesce();
      read_captured(REG_STATION_MOVES, relearned);
      if (relearned != start)
        fail($sformatf("learn of a key that aging cleared took STATION_MOVES from %0d to %0d", start, relearned));
      live.lid = live.lid ^ 16'h0100;
      send_from(live, 14);
      quiesce();
      read_captured(REG_STATION_MOVES, moved);
      note($sformatf("relearn after aging: STATION_MOVES %0d, %0d after the aged-out witness, %0d after the live one",
                     start, relearned, moved));
      if (moved != relearned + 1)
        fail($sformatf("move of a live witness took STATION_MOVES from %0d to %0d", relearned, moved));
      check_counters();

      // Refresh with equal data
      foreach (witnesses[i]) begin
        bit [8:0] index = witnesses[i].index();
        int       found = find_way(model.slices[index[7:0]], index[8], witnesses[i].key());
        int       slot = 2 * found + index[8];
        if (refreshed == null && found >= 0 && model.slices[index[7:0]].known[slot]
            && model.slices[index[7:0]].age[slot] != 2'd3
            && model.slices[index[7:0]].entry[slot] == make_entry(witnesses[i].key(), witnesses[i].lid,
                                                                  witnesses[i].qpn, witnesses[i].qkey)) begin
          refreshed = witnesses[i];
          way       = found;
        end
      end
      if (refreshed == null) begin
        fail("no live witness with a counter below 3 for the refresh after aging");
        return;
      end
      table_read(refreshed.index(), way);
      read_captured(REG_LEARNS, learns_before);
      send_from(refreshed, 14);
      quiesce();
      read_captured(REG_LEARNS, learns_after);
      read_captured(REG_STATION_MOVES, after_refresh);
      table_read(refreshed.index(), way);
      note($sformatf("refresh after aging at index %03x way %0d: LEARNS %0d to %0d, STATION_MOVES %0d to %0d",
                     refreshed.index(), way, learns_before, learns_after, moved, after_refresh));
      if (learns_after != learns_before + 1 || after_refresh != moved)
        fail($sformatf("refresh with equal data after aging counted %0d in LEARNS and %0d in STATION_MOVES, expected 1 and 0",
                       learns_after - learns_before, after_refresh - moved));
      check_counters();
    endtask

    // Aging steps counted exactly. At AGE_PERIOD p a window of p*m+2 ticks
    // plus the two management round trips stays inside [p*m, p*m+p-1] ticks,
    // so it holds exactly m steps, which must continue the sweep where it
    // stopped. Witnesses reach 2p+2 addresses past the start, so that a
    // count up to there is seen in full.
    static task exact_steps(int period, int wanted);
      int        pointer;
      int        steps;
      int        low;
      int        high;
      longint    enable_low;
      longint    enable_high;
      longint    disable_low;
      longint    disable_high;
      index_list indexes;
      real       tick_cycles = 102.4 / period_ns;

      reg_write(REG_CONTROL, 32'd1);
      reg_write(REG_AGE_PERIOD, period);
      pointer = model.age_pointer;
      for (int d = -2; d <= 2 * period + 2; d++) begin
        int a = (pointer + d + AGE_ADDRESSES) % AGE_ADDRESSES;
        indexes.push_back(9'(a));
        if (model.slices[a].entry[0][71:56] == 16'd0 || !model.slices[a].known[0]) begin
          send_from(new_station(8'd1, 4800 + a, a), 14);
          pace_learns();
        end
      end
      quiesce();

      enable_low = cycle;
      reg_write(REG_CONTROL, 32'd3);
      enable_high = cycle;
      while (cycle - enable_high < longint'((period * wanted + 2) * tick_cycles))
        @(posedge strobe);
      disable_low = cycle;
      reg_write(REG_CONTROL, 32'd1);
      disable_high = cycle;
      quiesce();

      low  = int'($floor((disable_low - enable_high) / tick_cycles));
      high = int'($ceil((disable_high - enable_low) / tick_cycles));
      if (low / period != wanted || high / period != wanted)
        fail($sformatf("window of %0d to %0d ticks does not decide the step count at AGE_PERIOD %0d", low, high, period));
      observations.delete();
      observe(indexes, 1);
      steps = find_pointer();
      note($sformatf("%0d aging steps from address %02x in %0d to %0d ticks at AGE_PERIOD %0d, %0d expected", steps,
                     model.age_pointer, low, high, period, wanted));
      if (steps != wanted || model.age_pointer != pointer)
        fail($sformatf("%0d aging steps from address %02x, expected exactly %0d from %02x", steps, model.age_pointer,
                       wanted, pointer));
      if (steps > 0 && !explain(steps, 1, 1))
        fail("table after the exact aging window does not match the sweep");
      check_counters();
    endtask

    // --------------------------------------------------------------------------
    // mgmt
    // --------------------------------------------------------------------------
    static task run_mgmt();
      bit [7:0]    unlisted [$] = '{8'h07, 8'h0A, 8'h0B, 8'h1E, 8'h1F, 8'h20, 8'h40, 8'h7F, 8'h80, 8'hFF};
      bit [7:0]    opcodes [$] = '{8'h00, 8'h08, 8'h09, 8'h41, 8'h80, 8'hFF};
      bit [31:0]   value;
      mgmt_request r;
      station      x;
      station      y;
      station      k;
      station      z;
      station      full [$];
      station      row [$];

      power_on();
      check_registers();
      foreach (unlisted[i]) begin
        reg_read(unlisted[i], value);
        reg_write(unlisted[i], random32());
      end
      reg_write(REG_ID, 32'h12345678);

      // Two patterns through every writable register
      for (int p = 0; p < 2; p++) begin
        bit [31:0] pattern = p ? 32'h5A5A5A5A : 32'hA5A5A5A5;
        for (int a = 1; a <= 8'h0F; a++)
          if (eoib_reference::listed(a) && a != REG_MAX_FRAME)
            reg_write(a, pattern ^ (32'h01010101 * a));
        reg_write(REG_MAX_FRAME, p ? 32'h00000ABC : 32'h00000543);
        check_registers();
      end
      reg_write(REG_MAX_FRAME, 32'h00000FFF);
      reg_read(REG_MAX_FRAME, value);
      reg_write(REG_MAX_FRAME, 32'd4093);
      reg_read(REG_MAX_FRAME, value);
      reg_write(REG_AGE_PERIOD, 32'h00010000);
      reg_write(REG_DATA_QPN, 32'd2);
      reg_write(REG_MAX_FRAME, 32'd1514);
      reg_write(REG_CONTROL, 32'd3);
      for (int i = 0; i < 4; i++)
        reg_write(REG_SGID + i, 32'h0);
      reg_write(REG_MGID_PREFIX, 32'hFF12401B);
      reg_write(REG_MGID_PREFIX + 1, 32'h0);
      configure();

      // Hub table
      hub_write(8'd0, 16'h0101, 16'h8000, 32'h01020304);
      hub_write(8'd255, 16'hFFFE, 16'h7FFF, 32'hFFFFFFFF);
      foreach (opcodes[i]) begin
        r = new_request(opcodes[i]);
        perform(r);
      end
      for (int h = 0; h < 4; h++) begin
        r = new_request(OP_HUB_READ);
        r.operands[0] = (h == 3) ? 8'd255 : h;
        perform(r);
      end
      r = new_request(OP_HUB_READ);
      r.operands[0] = 8'd77;
      perform(r);

      // Table: a write by key finds the way a learn chose
      x = new_station(8'd1, 700, 300);
      y = new_station(8'd1, 701, 300);
      k = new_station(8'd1, 702, 300);
      z = new_station(8'd1, 703, 300);
      send_from(x, 20);
      send_from(y, 20);
      send_from(k, 20);
      quiesce();
      perform(entry_request(OP_TABLE_DELETE, x.key(), 16'h0, 24'h0, 32'h0));
      k.lid  = 16'h5151;
      k.qpn  = 24'h515151;
      k.qkey = 32'h51515151;
      table_write(k);
      for (int w = 0; w < WAYS; w++)
        table_read(9'd300, w);
      table_write(z);
      perform(entry_request(OP_TABLE_WRITE, y.key(), 16'h0, 24'h123456, 32'h0));
      perform(entry_request(OP_TABLE_DELETE, y.key(), 16'h0, 24'h0, 32'h0));
      perform(entry_request(OP_TABLE_WRITE, y.key(), 16'h0, 24'h0, 32'h0));
      for (int w = 0; w < WAYS; w++)
        table_read(9'd300, w);
      r = read_request(9'd300, 8);
      perform(r);
      r = read_request(9'd44, 255);
      perform(r);
      r = read_request(9'd44, 15);
      perform(r);

      // A full index evicts the lowest way of equal age
      for (int i = 0; i < WAYS + 2; i++) begin
        station s = new_station(8'd2, 720 + i, 511);
        full.push_back(s);
        table_write(s);
      end
      for (int w = 0; w < WAYS; w++)
        table_read(9'd511, w);

      // Lookups hit every way of two neighbouring addresses in each bank
      for (int i = 0; i < 4 * WAYS; i++) begin
        station s = new_station(8'd2, 740 + i, ((i / WAYS) % 2) * 256 + 130 + i / (2 * WAYS));
        row.push_back(s);
        table_write(s);
      end
      foreach (full[i])
        send_to(full[i], 60);
      foreach (row[i])
        send_to(row[i], 60);
      for (int w = 0; w < WAYS; w++)
        table_read(9'd387, w);

      // Request forms: GRH, trailing bytes, wrong keys, short operands, bad ICRC
      r = new_request(OP_REG_READ);
      r.operands[0] = REG_LOCAL_LID;
      perform(r, 1);
      r = new_request(OP_HUB_READ);
      r.operands[0] = 8'd2;
      send_packet(request_packet(r, 0, 37), -1, r);
      wait_done(r);
      begin
        bytes_t p;
        r = new_request(OP_REG_READ);
        r.operands[0] = REG_ID;
        p = request_packet(r);
        p[10] = 8'h7F;
        send_packet(reseal(p), -1, r);
        r = new_request(OP_REG_READ);
        p = request_packet(r);
        p[20] = 8'h00;
        send_packet(reseal(p), -1, r);
        r = new_request(OP_REG_READ);
        for (int i = 0; i < 8; i++)
          void'(r.operands.pop_back());
        send_packet(request_packet(r), -1, r);
        r = new_request(OP_REG_READ);
        p = request_packet(r);
        p[33] = p[33] ^ 8'h04;
        send_packet(p, -1, r);
        r = new_request(OP_REG_READ);
        r.operands[0] = REG_DECAP_DROP_HEADER;
        quiesce();
        perform(r);
      end

      // Register effects on traffic
      reg_write(REG_LOCAL_LID, 32'h00000ABC);
      reg_write(REG_SL_VL, 32'h0000009C);
      send_to(k, 60);
      send_frame(8'd1, make_frame(unknown_mac(), unknown_mac(), 70));
      reg_write(REG_DATA_QPN, 32'h00ABCDEF);
      send_from(new_station(8'd1, 730), 40);
      begin
        station s = new_station(8'd1, 731);
        ib_header h = remote_header(s);
        h.destqp = 24'h000002;
        send_packet(build_packet(h, make_frame(unknown_mac(), s.mac, 40)));
      end
      quiesce();
      reg_write(REG_CONTROL, 32'd2);
      send_from(new_station(8'd1, 732, 90), 40);
      quiesce();
      table_read(9'd90, 0);
      reg_write(REG_CONTROL, 32'd3);
      send_from(new_station(8'd1, 733, 91), 40);
      check_counters();

      // Writing any value clears that counter alone
      for (int a = REG_ENCAP_PACKETS; a <= REG_STATION_MOVES; a++) begin
        reg_write(a, 32'hFFFFFFFF);
        check_counters();
      end

      // Clears that meet traffic
      counter_clear_window();
    endtask

    // --------------------------------------------------------------------------
    // counter_clear
    // --------------------------------------------------------------------------
    static function string counter_name(bit [7:0] address);
      case (address)
        REG_ENCAP_PACKETS:     return "ENCAP_PACKETS";
        REG_ENCAP_FLOODS:      return "ENCAP_FLOODS";
        REG_ENCAP_DROP_LENGTH: return "ENCAP_DROP_LENGTH";
        REG_ENCAP_DROP_HUB:    return "ENCAP_DROP_HUB";
        REG_ENCAP_BAD:         return "ENCAP_BAD";
        REG_DECAP_FRAMES:      return "DECAP_FRAMES";
        REG_DECAP_DROP_PKEY:   return "DECAP_DROP_PKEY";
        REG_DECAP_DROP_HEADER: return "DECAP_DROP_HEADER";
        REG_DECAP_ICRC_ERRORS: return "DECAP_ICRC_ERRORS";
        REG_DECAP_BAD:         return "DECAP_BAD";
        REG_LEARNS:            return "LEARNS";
        REG_LEARN_DROPS:       return "LEARN_DROPS";
        REG_AGED_OUT:          return "AGED_OUT";
        REG_STATION_MOVES:     return "STATION_MOVES";
        default:               return $sformatf("register %02x", address);
      endcase
    endfunction

    static function mgmt_request clear_request(bit [7:0] address);
      mgmt_request r = new_request(OP_REG_WRITE);
      r.operands[0] = address;
      return r;
    endfunction

    // Events on the line from 'boundary' on. A clear keeps the events of its
    // own cycle, so those at the boundary count.
    static function int events_from(event_line line, bit [7:0] address, longint boundary);
      int total = 0;
      foreach (line[i])
        if (line[i].address == address && line[i].stamp >= boundary)
          total += line[i].amount;
      return total;
    endfunction

    // One frame or packet of each kind in turn, driving every counter but
    // LEARN_DROPS and AGED_OUT
    static function void mixed_pair(int n);
      station    t = clear_targets[n % clear_targets.size()];
      station    s = new_station(8'd1, clear_serial++, (7 * clear_serial) % 380);
      bytes_t    p;
      ib_header  h;

      case (n % 8)
        3:       send_frame(8'd1, make_frame(unknown_mac(), unknown_mac(), random_range(14, 120)));
        4:       send_frame(8'd1, make_frame(t.mac, unknown_mac(), 13));
        5:       send_frame(8'd9, make_frame(t.mac, unknown_mac(), 60));
        6:       send_frame(8'd1, make_frame(t.mac, unknown_mac(), 100), 100, 2);
        7:       send_frame(8'd1, make_frame(t.mac, unknown_mac(), 64), 1600, 2);
        default: send_to(t, 60);
      endcase

      case (n % 6)
        1: begin
          station m = clear_remotes[random_range(0, clear_remotes.size() - 1)];
          m.lid = m.lid ^ 16'h0100;
          send_from(m, random_range(14, 80));
        end
        2: send_packet(packet_from(s, make_frame(unknown_mac(), s.mac, 40), 0, 16'h8002));
        3: begin
          h = remote_header(s);
          h.opcode = 8'h65;
          send_packet(build_packet(h, make_frame(unknown_mac(), s.mac, 40)));
        end
        4: begin
          p = packet_from(s, make_frame(unknown_mac(), s.mac, 50));
          p[40] = p[40] ^ 8'h01;
          send_packet(p);
        end
        5: send_packet(packet_from(s, make_frame(unknown_mac(), s.mac, 100)), 3);
        default: begin
          clear_remotes.push_back(s);
          send_from(s, random_range(14, 80));
        end
      endcase
    endfunction

    // Every counter cleared once among mixed traffic in both directions. An
    // event stamped more than 100 cycles before the last beat of the write
    // must be gone, and one stamped more than 16 cycles after its response
    // must be counted. Those in between may fall on either side.
    static task clear_in_traffic();
      mgmt_request clears [$];
      bit [7:0]    address = REG_ENCAP_PACKETS;
      bit [31:0]   value;

      // The first clear comes well over 100 cycles into the traffic, so that
      // a clear that is lost shows in every counter.
      model.events.delete();
      model.logging = 1'b1;
      for (int n = 0; n < 60 + 6 * (REG_STATION_MOVES - REG_ENCAP_PACKETS + 2); n++) begin
        mixed_pair(n);
        if (n >= 60 && n % 6 == 5 && address <= REG_STATION_MOVES) begin
          mgmt_request r = clear_request(address);
          clears.push_back(r);
          post(r);
          address++;
        end
        while (eth_queue.size() > 2 || ib_queue.size() > 2)
          @(posedge strobe);
      end
      wait_drivers();
      quiesce();
      model.logging = 1'b0;

      foreach (clears[i]) begin
        bit [7:0] a = clears[i].operands[0];
        int       low;
        int       high;
        wait_done(clears[i]);
        if (clears[i].dropped || clears[i].status != STATUS_DONE) begin
          fail($sformatf("clear of %s got status %0d", counter_name(a), clears[i].status));
          continue;
        end
        low  = events_from(model.events, a, clears[i].done_edge + 17);
        high = events_from(model.events, a, clears[i].sent_edge - 100);
        read_captured(a, value);
        note($sformatf("%s cleared in traffic: reads %0d, allowed %0d to %0d", counter_name(a), value, low, high));
        if (value < low || value > high)
          fail($sformatf("%s reads %0d after a clear in traffic, outside %0d to %0d", counter_name(a), value, low, high));
        model.regs[a] = value;
      end
      check_counters();
    endtask

    static function void sweep_event(bit [7:0] address, int n);
      station t = clear_targets[n % clear_targets.size()];
      case (address)
        REG_ENCAP_FLOODS:      send_frame(8'd1, make_frame(unknown_mac(), unknown_mac(), 60));
        REG_ENCAP_DROP_LENGTH: send_frame(8'd1, make_frame(t.mac, unknown_mac(), 13));
        REG_ENCAP_DROP_HUB:    send_frame(8'd9, make_frame(t.mac, unknown_mac(), 60));
        REG_ENCAP_BAD:         send_frame(8'd1, make_frame(t.mac, unknown_mac(), 96), 60, 3);
        default:               send_to(t, 60);
      endcase
    endfunction

    // A read trial takes the counter's value first and leaves it, a clear
    // trial writes it.
    static task open_trial(bit [7:0] address, clear_trial t);
      quiesce();
      if (t.read)
        read_edge(address, t.base, t.opening);
      model.events.delete();
      model.logging = 1'b1;
    endtask

    static function mgmt_request trial_request(bit [7:0] address, clear_trial t);
      mgmt_request r;
      if (!t.read)
        return clear_request(address);
      r = new_request(OP_REG_READ);
      r.operands[0] = address;
      r.capture     = 1'b1;
      return r;
    endfunction

    static task close_trial(bit [7:0] address, clear_trial t, mgmt_request r, ref clear_trial list [$]);
      wait_done(r);
      wait_drivers();
      quiesce();
      model.logging = 1'b0;
      if (r.dropped || r.status != STATUS_DONE)
        fail($sformatf("%s of %s in a sweep got status %0d", t.read ? "read" : "clear", counter_name(address), r.status));
      if (t.read)
        t.value = get_bytes(r.result, 4, 4);
      else
        read_edge(address, t.value, t.closing);
      t.clearing = r.first_edge;
      foreach (model.events[i])
        if (model.events[i].address == address)
          t.line.push_back(model.events[i]);
      list.push_back(t);
    endtask

    // The request reaches ib_rx one cycle later in each trial, against a
    // steady stream of the counter's events on eth_rx, so that over a
    // period of the stream it meets an event in some trial. The reads come
    // first and the clears after them.
    static task clear_sweep(bit [7:0] address, int trials);
      clear_trial list [$];

      for (int j = 0; j < 2 * trials; j++) begin
        clear_trial  t = new();
        mgmt_request r;
        longint      first = 0;
        longint      start;

        t.read = j < trials;
        r      = trial_request(address, t);
        open_trial(address, t);
        start = cycle;
        for (int n = 0; n < 36; n++)
          sweep_event(address, n);
        while (first == 0) begin
          foreach (model.events[i])
            if (first == 0 && model.events[i].address == address)
              first = model.events[i].stamp;
          if (first == 0)
            @(posedge strobe);
          if (cycle - start > 2000) begin
            fail($sformatf("no %s event in the sweep stream", counter_name(address)));
            return;
          end
        end
        while (cycle + 2 < first + 24 + j % trials)
          @(posedge strobe);
        post(r);
        close_trial(address, t, r, list);
      end
      settle_sweep(address, list);
    endtask

    static function void move_again(station s);
      s.lid = s.lid ^ 16'h0100;
      send_from(s, 14);
    endfunction

    // Four stations at their own age addresses, learned before the trials
    static task learn_movers(ref station movers [$], input int serial, input int index);
      movers.delete();
      for (int i = 0; i < 4; i++) begin
        station s = new_station(8'd1, serial + i, index + 3 * i);
        movers.push_back(s);
        send_from(s, 14);
      end
    endtask

    // Learns arrive on ib_rx, the path of the request itself. Trial j holds
    // the request back j cycles behind the earliest start after the last
    // packet ahead of it, and the packets behind it by as many cycles.
    static task move_trial(bit [7:0] address, clear_trial t, int j, station movers [$], ref clear_trial list [$]);
      mgmt_request r = trial_request(address, t);
      longint      target;

      open_trial(address, t);
      for (int n = 0; n < 12; n++)
        move_again(movers[n % 4]);
      while (ib_queue.size() > 0 || ib_item != null)
        @(posedge strobe);
      target = ib_rx_start_edges[$] + 3 + j;
      while (cycle + 2 < target)
        @(posedge strobe);
      post(r);
      while (r.first_edge == 0)
        @(posedge strobe);
      wait_cycles(j);
      for (int n = 0; n < 12; n++)
        move_again(movers[n % 4]);
      close_trial(address, t, r, list);
    endtask

    // Every learn in the stream moves its station, so that it writes the
    // entry.
    static task move_sweep(bit [7:0] address, int trials);
      clear_trial list [$];
      station     movers [$];

      learn_movers(movers, 8200, 440);
      for (int j = 0; j < 2 * trials; j++) begin
        clear_trial t = new();
        t.read = j < trials;
        move_trial(address, t, j % trials, movers, list);
      end
      settle_sweep(address, list);
    endtask

    // Events stamped from 'low' up to 'high'
    static function int events_between(event_line line, bit [7:0] address, longint low, longint high);
      return events_from(line, address, low) - events_from(line, address, high);
    endfunction

    // Offsets from the request to the boundary on the event line that fit
    // every trial of one kind. A read counts the events from the boundary
    // of the read before it up to its own, and a clear keeps those from its
    // boundary up to that of the read after it.
    static function void fit_trials(bit [7:0] address, clear_trial list [$], bit read, int read_offset, int low, int high,
                                    ref int fits [$]);
      fits.delete();
      for (int k = low; k <= high; k++) begin
        bit consistent = 1;
        foreach (list[j])
          if (list[j].read == read) begin
            if (read && events_between(list[j].line, address, list[j].opening + k, list[j].clearing + k)
                        != list[j].value - list[j].base)
              consistent = 0;
            if (!read && events_between(list[j].line, address, list[j].clearing + k, list[j].closing + read_offset)
                         != list[j].value)
              consistent = 0;
          end
        if (consistent)
          fits.push_back(k);
      end
    endfunction

    static function void show_trials(bit [7:0] address, clear_trial list [$]);
      foreach (list[j]) begin
        string offsets = "";
        foreach (list[j].line[i])
          if (list[j].line[i].stamp - list[j].clearing > -40 && list[j].line[i].stamp - list[j].clearing < 40)
            offsets = {offsets, $sformatf(" %0d", list[j].line[i].stamp - list[j].clearing)};
        note($sformatf("  trial %0d (%s): %s reads %0d from %0d, %0d events, near the request at%s", j,
                       list[j].read ? "read" : "clear", counter_name(address), list[j].value, list[j].base,
                       list[j].line.size(), offsets));
      end
    endfunction

    // The boundary of each kind is fitted over its trials, which holds while
    // the latencies stay fixed. A boundary is pinned only if an event lies on
    // it in some trial and one just before it in another. At the ports a
    // clear that lost the events of its cycle reads like one a cycle later
    // that keeps them, so the clears alone cannot tell the two apart. The
    // bench takes a register read and write as applied in the same cycle of
    // a request, as mgmt does in its execute state. The read's boundary then
    // marks the clear's own cycle, so a clear that keeps the events of its
    // cycle has the same boundary, and one that drops them lies one cycle
    // later.
    static function void settle_sweep(bit [7:0] address, clear_trial list [$], int low = -100, int high = 100);
      int reads [$];
      int clears [$];
      int met = 0;
      int cleared = 0;
      int offset;

      fit_trials(address, list, 1'b1, 0, low, high, reads);
      if (reads.size() == 1)
        fit_trials(address, list, 1'b0, reads[0], low, high, clears);
      if (reads.size() != 1 || clears.size() != 1) begin
        show_trials(address, list);
        if (reads.size() == 0 || (reads.size() == 1 && clears.size() == 0))
          fail($sformatf("no single %s cycle explains the %s values after the sweep", reads.size() == 0 ? "read" : "clearing",
                         counter_name(address)));
        else if (reads.size() != 1)
          fail($sformatf("the %s sweep left %0d read cycles open (%0d to %0d), so the clearing cycle is not anchored",
                         counter_name(address), reads.size(), reads[0], reads[$]));
        else
          fail($sformatf("the %s sweep left %0d clearing cycles open (%0d to %0d), so no clear is shown to meet an event",
                         counter_name(address), clears.size(), clears[0], clears[$]));
        model.regs[address] = list[$].value;
        return;
      end

      offset = clears[0];
      foreach (list[j])
        if (!list[j].read) begin
          event_line seen;
          bit [31:0] expected;
          foreach (list[j].line[i])
            if (list[j].line[i].stamp < list[j].closing + reads[0])
              seen.push_back(list[j].line[i]);
          expected = model.clear_on_line(address, seen, list[j].clearing + offset);
          cleared++;
          foreach (seen[i])
            if (seen[i].stamp == list[j].clearing + offset) begin
              met++;
              break;
            end
          if (expected != list[j].value)
            fail($sformatf("%s reads %0d after sweep trial %0d, model %0d", counter_name(address), list[j].value, j, expected));
        end
      note($sformatf("%s: read cycle %0d and clearing cycle %0d after the request on the event line, %0d of %0d clears met an event",
                     counter_name(address), reads[0], offset, met, cleared));
      if (met == 0)
        fail($sformatf("no %s clear met an event in its cycle", counter_name(address)));
      if (offset == reads[0] + 1)
        fail($sformatf("the %s clear drops the events of its own cycle and keeps only those after the cycle that a read counts up to",
                       counter_name(address)));
      else if (offset != reads[0])
        fail($sformatf("the %s clear falls %0d cycles from the cycle that a read of it counts up to", counter_name(address),
                       offset - reads[0]));
      model.regs[address] = list[$].value;
    endfunction

    // Deletes by key every entry that the model holds.
    static task empty_table();
      mgmt_request deletes [$];
      for (int a = 0; a < AGE_ADDRESSES; a++)
        for (int i = 0; i < SLOTS; i++)
          if (model.slices[a].entry[i][71:56] != 16'd0) begin
            mgmt_request r = entry_request(OP_TABLE_DELETE, model.slices[a].entry[i][127:72], 16'h0, 24'h0, 32'h0);
            deletes.push_back(r);
            post(r);
            while (ib_queue.size() > 6)
              @(posedge strobe);
          end
      foreach (deletes[i])
        wait_done(deletes[i]);
      quiesce();
    endtask

    // A trial of the AGED_OUT sweep, with its request at 'offset' from the
    // next point of the grid and a step stamped at every tick
    static task aged_trial(ref clear_trial list [$], input bit read, input int offset, input longint origin,
                           input longint grid);
      clear_trial  t = new();
      mgmt_request r;
      longint      target;
      longint      low;
      longint      high;
      real         tick_cycles = 102.4 / period_ns;

      t.read = read;
      r      = trial_request(REG_AGED_OUT, t);
      open_trial(REG_AGED_OUT, t);
      target = origin + grid * ((cycle + 40 - offset - origin) / grid + 1) + offset;
      while (cycle + 2 < target)
        @(posedge strobe);
      post(r);
      close_trial(REG_AGED_OUT, t, r, list);
      low  = (read ? t.opening : t.clearing) - 2 * grid;
      high = (read ? t.clearing : t.closing) + 2 * grid;
      for (longint g = origin + grid * ((low - origin) / grid); g < high; g += grid)
        for (int i = 0; i < 5; i++)
          list[$].line.push_back('{address: REG_AGED_OUT, amount: 1, stamp: g + longint'(i * tick_cycles)});
    endtask

    // AGED_OUT is swept on the third pass of the aging sweep over a table
    // with one entry at every age address, written together, where every
    // step clears exactly one. At AGE_PERIOD 1 a step follows every tick,
    // and the ticks repeat exactly every five (512 cycles), so every trial
    // places its request at one offset from a grid of that period, and the
    // steps are stamped on the same grid. Their delay from the grid is taken
    // into the fitted cycles. Reads across one tick find the step, and reads
    // and clears one cycle apart around it then pin both boundaries.
    static task aged_sweep();
      clear_trial list [$];
      int         fits [$];
      int         run [$];
      station     entries [$];
      real        tick_cycles = 102.4 / period_ns;
      longint     grid = longint'(5 * tick_cycles);
      longint     origin;
      bit [31:0]  value;

      if (real'(grid) != 5 * tick_cycles) begin
        fail($sformatf("five ticks take %0.2f cycles, so the AGED_OUT sweep has no grid", 5 * tick_cycles));
        return;
      end
      empty_table();
      reg_write(REG_AGE_PERIOD, 32'd1);
      for (int a = 0; a < AGE_ADDRESSES; a++) begin
        station s = new_station(8'd1, 8800 + a, a);
        entries.push_back(s);
        post(entry_request(OP_TABLE_WRITE, s.key(), s.lid, s.qpn, s.qkey));
        while (ib_queue.size() > 6)
          @(posedge strobe);
      end
      quiesce();
      reg_write(REG_CONTROL, 32'd3);
      origin = cycle;
      wait_cycles(int'(516 * tick_cycles));

      // Coarse reads over one tick, then the run of fitted cycles nearest 0
      for (int o = -52; o <= 52; o += 8)
        aged_trial(list, 1'b1, o, origin, grid);
      fit_trials(REG_AGED_OUT, list, 1'b1, 0, -60, 60, fits);
      foreach (fits[i])
        if (run.size() == 0 || fits[i] != run[$] + 1) begin
          if (run.size() == 0 || (fits[i] < 0 ? -fits[i] : fits[i]) < (run[0] < 0 ? -run[0] : run[0])) begin
            run.delete();
            run.push_back(fits[i]);
          end
        end
        else
          run.push_back(fits[i]);
      note($sformatf("AGED_OUT coarse reads: %0d read cycles fit, run %0d to %0d", fits.size(),
                     run.size() > 0 ? run[0] : 0, run.size() > 0 ? run[$] : 0));
      if (run.size() == 0 || run[$] - run[0] > 12) begin
        show_trials(REG_AGED_OUT, list);
        fail("the coarse reads of AGED_OUT do not place the aging step");
        return;
      end

      // Reads and clears at every offset of that run
      for (int o = -run[$]; o <= -run[0] + 1; o++)
        aged_trial(list, 1'b1, o, origin, grid);
      for (int o = -run[$]; o <= -run[0] + 1; o++)
        aged_trial(list, 1'b0, o, origin, grid);
      if (cycle - origin > longint'(760 * tick_cycles))
        fail("the AGED_OUT sweep ran past the third pass of the table");
      settle_sweep(REG_AGED_OUT, list, run[0] - 8, run[$] + 8);

      // The rest of the pass clears every entry
      while (cycle - origin < longint'(780 * tick_cycles))
        @(posedge strobe);
      reg_write(REG_CONTROL, 32'd1);
      quiesce();
      read_captured(REG_AGED_OUT, value);
      model.regs[REG_AGED_OUT] = value;
      foreach (entries[i])
        void'(model.remove(entries[i].key()));
      for (int a = 0; a < AGE_ADDRESSES; a += 51)
        table_read(9'(a), 0);
    endtask

    static task counter_clear_window();
      eth_idle_percent  = 0;
      ib_idle_percent   = 0;
      ib_ready.percent  = 100;
      eth_ready.percent = 100;
      clear_serial      = 8100;
      reg_write(REG_CONTROL, 32'd1);
      reg_write(REG_MAX_FRAME, 32'd1514);
      hub_write(8'd9, 16'h0000, 16'h8009, 32'h00009999);
      clear_targets.delete();
      clear_remotes.delete();
      for (int i = 0; i < 16; i++) begin
        station s = new_station(8'd1, 8000 + i, 400 + i);
        clear_targets.push_back(s);
        table_write(s);
      end

      clear_in_traffic();
      clear_sweep(REG_ENCAP_PACKETS, 6);
      clear_sweep(REG_ENCAP_FLOODS, 6);
      clear_sweep(REG_ENCAP_DROP_LENGTH, 6);
      clear_sweep(REG_ENCAP_DROP_HUB, 6);
      clear_sweep(REG_ENCAP_BAD, 6);
      aged_sweep();
      move_sweep(REG_LEARNS, 6);
      move_sweep(REG_STATION_MOVES, 6);
      check_counters();
    endtask

    static task run_counter_clear();
      power_on();
      configure();
      counter_clear_window();
    endtask

    // --------------------------------------------------------------------------
    // station_moves
    // --------------------------------------------------------------------------
    // STATION_MOVES read against the count that the case gives. The model
    // is held to the same value by check_counters.
    static task expect_moves(ref bit [31:0] moves, input int wanted, input string what);
      bit [31:0] value;
      quiesce();
      read_captured(REG_STATION_MOVES, value);
      note($sformatf("%s: STATION_MOVES %0d to %0d", what, moves, value));
      if (value != moves + wanted)
        fail($sformatf("%s: STATION_MOVES went from %0d to %0d, expected %0d more", what, moves, value, wanted));
      if (model.regs[REG_STATION_MOVES] != value)
        fail($sformatf("%s: model has STATION_MOVES %0d, counter %0d", what, model.regs[REG_STATION_MOVES], value));
      moves = value;
    endtask

    static function station moved_copy(station s, bit [15:0] lid, bit [23:0] qpn, bit [31:0] qkey);
      station m = new();
      m.hub  = s.hub;
      m.mac  = s.mac;
      m.lid  = lid;
      m.qpn  = qpn;
      m.qkey = qkey;
      return m;
    endfunction

    // Learners written by management, then a burst of their learns with new
    // LIDs in the bank half of the lookups. Each entry read back shows
    // whether its learn was applied or dropped.
    //
    // Lookups and moves alone take every cycle of that half, and the engine
    // keeps pace with them, so the queue is filled by work that no ib_rx slot
    // brings. Entries at the 40 addresses ahead of the aging sweep are first
    // aged over two visits to a count of 1. With AGE_PERIOD 1 each aging step
    // of the burst then clears one of them, a write in the same half for
    // which the burst leaves no spare cycle.
    static task dropped_moves(ref bit [31:0] moves);
      int          count = 480;
      int          span = 40;
      int          first;
      int          free [$];
      int          ways [$];
      int          steps;
      int          cleared;
      station      lookups [$];
      station      learners [$];
      station      moved [$];
      mgmt_request reads [$];
      index_list   window;
      bit [31:0]   drops_before;
      bit [31:0]   drops_after;
      longint      enable_low;
      longint      enable_high;
      longint      disable_low;
      longint      disable_high;
      int          applied = 0;
      int          dropped = 0;
      real         tick_cycles = 102.4 / period_ns;

      empty_table();

      // Entries aged to a count of 1 ahead of the sweep
      first = (model.age_pointer + 4) % AGE_ADDRESSES;
      for (int a = 0; a < span; a++) begin
        station s = new_station(8'd1, 9200 + a, (first + a) % AGE_ADDRESSES);
        window.push_back(s.index());
        post(entry_request(OP_TABLE_WRITE, s.key(), s.lid, s.qpn, s.qkey));
        while (ib_queue.size() > 6)
          @(posedge strobe);
      end
      quiesce();
      reg_write(REG_AGE_PERIOD, 32'd1);
      enable_low = cycle;
      reg_write(REG_CONTROL, 32'd3);
      enable_high = cycle;
      wait_cycles(int'((2 * AGE_ADDRESSES + 10) * tick_cycles));
      disable_low = cycle;
      reg_write(REG_CONTROL, 32'd1);
      disable_high = cycle;
      quiesce();
      cleared = model.regs[REG_AGED_OUT];
      observations.delete();
      observe(window, 1);
      steps   = settle_steps(int'((disable_low - enable_high) / tick_cycles) - 2,
                             int'((disable_high - enable_low) / tick_cycles) + 2);
      cleared = model.regs[REG_AGED_OUT] - cleared;
      note($sformatf("%0d aging steps before the burst: %0d of %0d entries aged out, sweep at address %02x", steps,
                     cleared, span, model.age_pointer));
      if (cleared == 0 || cleared >= span - 20)
        fail($sformatf("aging before the burst stopped at address %02x, outside the first %0d aged entries from %02x",
                       model.age_pointer, span - 20, first));

      // Lookup targets, then learners three to an address outside the window
      for (int i = 0; i < 16; i++) begin
        station s = new_station(8'd1, 8500 + i, 3 + 16 * i);
        lookups.push_back(s);
        table_write(s);
      end
      for (int a = 0; a < AGE_ADDRESSES; a++)
        if ((a - first + AGE_ADDRESSES) % AGE_ADDRESSES >= span && a % 16 != 3)
          free.push_back(a);
      for (int i = 0; i < count; i++) begin
        station s = new_station(8'd1, 8600 + i, free[i % free.size()]);
        learners.push_back(s);
        moved.push_back(moved_copy(s, s.lid ^ 16'h0800, s.qpn, s.qkey));
        post(entry_request(OP_TABLE_WRITE, s.key(), s.lid, s.qpn, s.qkey));
        while (ib_queue.size() > 6)
          @(posedge strobe);
      end
      expect_moves(moves, 0, $sformatf("table writes of %0d new keys", count));
      foreach (learners[i]) begin
        bit [8:0] index = learners[i].index();
        ways.push_back(find_way(model.slices[index[7:0]], index[8], learners[i].key()));
      end
      read_captured(REG_LEARN_DROPS, drops_before);

      // Burst with aging at every tick
      model.defer_learns = 1'b1;
      enable_low = cycle;
      reg_write(REG_CONTROL, 32'd3);
      enable_high = cycle;
      for (int i = 0; i < count + 100; i++)
        send_to(lookups[i % 16], 14);
      foreach (moved[i])
        send_from(moved[i], 14);
      wait_drivers();
      disable_low = cycle;
      reg_write(REG_CONTROL, 32'd1);
      disable_high = cycle;
      quiesce();

      foreach (learners[i]) begin
        mgmt_request r = read_request(learners[i].index(), ways[i], 1);
        reads.push_back(r);
        post(r);
        while (ib_queue.size() > 6)
          @(posedge strobe);
      end
      foreach (reads[i])
        wait_done(reads[i]);
      model.defer_learns = 1'b0;
      model.deferred.delete();
      foreach (learners[i]) begin
        bit [127:0] seen = get_bytes(reads[i].result, 0, 16);
        if (seen == {moved[i].key(), moved[i].lid, moved[i].qpn, moved[i].qkey}) begin
          applied++;
          model.apply_learn(moved[i].key(), moved[i].lid, moved[i].qpn, moved[i].qkey);
        end
        else if (seen == {learners[i].key(), learners[i].lid, learners[i].qpn, learners[i].qkey}) begin
          dropped++;
          model.count(REG_LEARN_DROPS);
        end
        else
          fail($sformatf("learner %0d at index %03x way %0d holds %032x, neither its old nor its new entry", i,
                         learners[i].index(), ways[i], seen));
      end

      // Aging steps of the burst, found from the window
      cleared = model.regs[REG_AGED_OUT];
      observations.delete();
      observe(window, 2);
      steps   = settle_steps(int'((disable_low - enable_high) / tick_cycles) - 2,
                             int'((disable_high - enable_low) / tick_cycles) + 2);
      cleared = model.regs[REG_AGED_OUT] - cleared;
      note($sformatf("%0d aging steps during the burst cleared %0d aged entries, sweep at address %02x", steps, cleared,
                     model.age_pointer));
      if ((model.age_pointer - first + AGE_ADDRESSES) % AGE_ADDRESSES >= span)
        fail($sformatf("aging during the burst went past the aged entries to address %02x", model.age_pointer));

      read_captured(REG_LEARN_DROPS, drops_after);
      note($sformatf("burst of %0d moves: %0d applied, %0d dropped, LEARN_DROPS %0d to %0d", moved.size(), applied,
                     dropped, drops_before, drops_after));
      if (dropped == 0)
        fail("no move was dropped on a full queue, so the case was not reached");
      if (drops_after != drops_before + dropped)
        fail($sformatf("LEARN_DROPS rose by %0d, but %0d entries kept their old data", drops_after - drops_before, dropped));
      expect_moves(moves, applied, "burst of moves with drops");
    endtask

    static task station_moves_window();
      station      a;
      station      b;
      station      c;
      station      d;
      station      e;
      station      full [$];
      bit [31:0]   moves;
      bit [31:0]   value;
      bit [31:0]   again;

      eth_idle_percent  = 0;
      ib_idle_percent   = 0;
      ib_ready.percent  = 100;
      eth_ready.percent = 100;
      reg_write(REG_CONTROL, 32'd1);
      empty_table();
      read_captured(REG_STATION_MOVES, moves);

      // Revision 1 in the ID
      reg_read(REG_ID, value);
      if (value != 32'hE01B0601)
        fail($sformatf("ID reads %08x, expected E01B0601", value));

      // New key into an empty way, then equal data again
      a = new_station(8'd1, 8300, 20);
      send_from(a, 14);
      expect_moves(moves, 0, "learn of a new key into an empty way");
      send_from(a, 14);
      expect_moves(moves, 0, "learn with equal data");

      // One field at a time
      a.lid = a.lid ^ 16'h0100;
      send_from(a, 14);
      expect_moves(moves, 1, "move in LID");
      a.qpn = a.qpn ^ 24'h000100;
      send_from(a, 14);
      expect_moves(moves, 1, "move in QPN");
      a.qkey = a.qkey ^ 32'h00010000;
      send_from(a, 14);
      expect_moves(moves, 1, "move in Q_Key");
      table_read(a.index(), 0);
      send_to(a, 60);

      // A move and its repeat right behind it, which is discarded or finds
      // equal data
      a.lid = a.lid ^ 16'h0200;
      send_from(a, 14);
      send_from(a, 14);
      expect_moves(moves, 1, "move and its repeat");

      // Every way of one index, then a new key that evicts
      for (int i = 0; i < WAYS; i++) begin
        full.push_back(new_station(8'd1, 8310 + i, 300));
        send_from(full[i], 14);
      end
      expect_moves(moves, 0, "learns of new keys filling every way");
      send_from(new_station(8'd1, 8310 + WAYS, 300), 14);
      expect_moves(moves, 0, "learn of a new key by eviction");
      for (int w = 0; w < WAYS; w++)
        table_read(9'd300, w);

      // Management operations
      b = new_station(8'd1, 8320, 40);
      table_write(b);
      expect_moves(moves, 0, "table write of a new key");
      b.lid = b.lid ^ 16'h0100;
      table_write(b);
      expect_moves(moves, 0, "table write with another LID");
      table_read(b.index(), 0);
      expect_moves(moves, 0, "table read");
      perform(entry_request(OP_TABLE_DELETE, b.key(), 16'h0, 24'h0, 32'h0));
      expect_moves(moves, 0, "table delete");
      b.qkey = b.qkey ^ 32'h00000100;
      send_from(b, 14);
      expect_moves(moves, 0, "learn of a key that a table delete cleared");

      // A learn that restores what a table write changed counts, one that
      // repeats the written data does not
      c = new_station(8'd1, 8330, 60);
      send_from(c, 14);
      expect_moves(moves, 0, "learn of a new key");
      perform(entry_request(OP_TABLE_WRITE, c.key(), c.lid ^ 16'h0400, c.qpn, c.qkey));
      expect_moves(moves, 0, "table write over a learned entry");
      send_from(c, 14);
      expect_moves(moves, 1, "learn restoring the entry after a table write");
      perform(entry_request(OP_TABLE_WRITE, c.key(), c.lid, c.qpn ^ 24'h000400, c.qkey));
      send_from(moved_copy(c, c.lid, c.qpn ^ 24'h000400, c.qkey), 14);
      expect_moves(moves, 0, "learn equal to a table write");

      // A packet with SLID 0 learns LID 0, which empties a held entry
      d = new_station(8'd1, 8340, 80);
      send_from(d, 14);
      send_from(moved_copy(d, 16'h0000, d.qpn, d.qkey), 14);
      expect_moves(moves, 1, "learn with SLID 0 of a held key");
      table_read(d.index(), 0);
      send_to(d, 60);
      e = new_station(8'd1, 8341, 81);
      send_from(moved_copy(e, 16'h0000, e.qpn, e.qkey), 14);
      expect_moves(moves, 0, "learn with SLID 0 of an absent key");
      table_read(e.index(), 0);
      send_from(moved_copy(new_station(8'd1, 8342, 300), 16'h0000, 24'h000342, 32'h00000342), 14);
      expect_moves(moves, 0, "learn with SLID 0 of an absent key at a full index");
      for (int w = 0; w < WAYS; w++)
        table_read(9'd300, w);
      foreach (full[i])
        send_to(full[i], 60);
      check_counters();

      // A read leaves the counter, a write clears it alone
      read_captured(REG_STATION_MOVES, value);
      read_captured(REG_STATION_MOVES, again);
      if (value == 0 || again != value)
        fail($sformatf("STATION_MOVES read %0d, then %0d", value, again));
      reg_write(REG_STATION_MOVES, random32());
      check_counters();
      moves = model.regs[REG_STATION_MOVES];

      dropped_moves(moves);
      check_counters();
      moves_past_carry();
    endtask

    // A move alone on an idle port, and a read that starts 'offset' cycles
    // after it
    static task read_behind_move(station mover, int offset, output bit [31:0] previous, output bit [31:0] seen);
      mgmt_request r = new_request(OP_REG_READ);
      longint      first;
      longint      target;

      quiesce();
      read_edge(REG_STATION_MOVES, previous, first);
      move_again(mover);
      while (ib_queue.size() > 0 || ib_item != null)
        @(posedge strobe);
      r.operands[0] = REG_STATION_MOVES;
      r.capture     = 1'b1;
      target = ib_rx_start_edges[$] + offset;
      while (cycle + 2 < target)
        @(posedge strobe);
      post(r);
      wait_done(r);
      seen = get_bytes(r.result, 4, 4);
      note($sformatf("read %0d cycles after a move: STATION_MOVES %0d from %0d", offset, seen, previous));
      if (r.first_edge != target)
        fail($sformatf("the read behind a move started at edge %0d, not %0d", r.first_edge, target));
    endtask

    // STATION_MOVES taken across 2^16 by moves at the full rate of ib_rx.
    // One read is placed in the first cycle that counts the 65,536th move,
    // where the carry into the upper half is still on its way. That cycle
    // comes from reads behind single moves at growing distances.
    static task moves_past_carry();
      station      movers [$];
      bit [31:0]   previous;
      bit [31:0]   value;
      int          offset = 2;
      int          sent = 0;

      learn_movers(movers, 8700, 470);
      do begin
        offset++;
        read_behind_move(movers[offset % 4], offset, previous, value);
        if (value != previous && value != previous + 1)
          fail($sformatf("STATION_MOVES read %0d behind one move from %0d", value, previous));
      end while (value == previous && offset < 30);
      if (value == previous) begin
        fail("no read within 30 cycles of a move counted it");
        return;
      end
      if (offset == 3)
        fail("the read right behind a move already counts it, so the first cycle that counts it is not known");

      reg_write(REG_STATION_MOVES, 32'd0);
      while (sent < 65535) begin
        move_again(movers[sent % 4]);
        sent++;
        while (ib_queue.size() > 8)
          @(posedge strobe);
      end
      quiesce();
      read_captured(REG_STATION_MOVES, value);
      note($sformatf("STATION_MOVES %0d after %0d moves", value, sent));
      if (value != 32'd65535)
        fail($sformatf("STATION_MOVES reads %0d after 65535 moves", value));

      // The 65,536th move and the first read that counts it
      read_behind_move(movers[sent % 4], offset, previous, value);
      sent++;
      if (value != 32'd65536)
        fail($sformatf("STATION_MOVES reads %0d in the first cycle that counts the 65536th move", value));

      // Past the carry
      repeat (64) begin
        move_again(movers[sent % 4]);
        sent++;
      end
      quiesce();
      read_captured(REG_STATION_MOVES, value);
      note($sformatf("STATION_MOVES %0d after %0d moves", value, sent));
      if (value != 32'(sent))
        fail($sformatf("STATION_MOVES reads %0d after %0d moves", value, sent));
      check_counters();
    endtask

    static task run_station_moves();
      power_on();
      configure();
      station_moves_window();
    endtask

    // --------------------------------------------------------------------------
    // errors
    // --------------------------------------------------------------------------
    static task error_packets(station s, station spare);
      bytes_t      p;
      ib_header    h;
      mgmt_request r;

      // A bad minimal frame with good ones behind it, whose verdicts queue
      // up behind its own when eth_tx stalls
      p = packet_from(spare, make_frame(unknown_mac(), spare.mac, 14));
      p[40] = p[40] ^ 8'h01;
      send_packet(p);
      repeat (4)
        send_from(s, 14);

      // ICRC over the payload, then over the ICRC itself
      p = packet_from(spare, make_frame(unknown_mac(), spare.mac, 80));
      p[60] = p[60] ^ 8'h20;
      send_packet(p);
      p = packet_from(spare, make_frame(unknown_mac(), spare.mac, 45));
      p[p.size() - 1] = p[p.size() - 1] ^ 8'h80;
      send_packet(p);
      send_from(s, 50);

      // P_Key and hub
      send_packet(packet_from(s, make_frame(unknown_mac(), s.mac, 40), 0, 16'h8002));
      send_packet(packet_from(s, make_frame(unknown_mac(), s.mac, 40), 0, 16'h0001));
      h = remote_header(s);
      h.word[7:0] = 8'd4;
      h.pkey = 16'h0005;
      send_packet(build_packet(h, make_frame(unknown_mac(), s.mac, 40)));
      h.pkey = 16'h8005;
      send_packet(build_packet(h, make_frame(unknown_mac(), s.mac, 40)));
      h.word[7:0] = 8'd5;
      h.pkey = 16'h8000;
      send_packet(build_packet(h, make_frame(unknown_mac(), s.mac, 40)));
      h.word[7:0] = 8'd9;
      h.pkey = 16'hFFFF;
      send_packet(build_packet(h, make_frame(unknown_mac(), s.mac, 40)));

      // Header fields
      for (int f = 0; f < 12; f++) begin
        h = remote_header(s);
        case (f)
          0: h.opcode = 8'h04;
          1: h.tver = 4'd1;
          2: h.lver = 4'd1;
          3: h.lnh = 2'd0;
          4: h.lnh = 2'd1;
          5: begin h.lnh = 2'd3; h.ipver = 4'd4; end
          6: begin h.lnh = 2'd3; h.next_header = 8'h11; end
          7: h.destqp = 24'h000005;
          8: h.destqp = 24'h000000;
          9: h.word[31:24] = 8'h80;
          10: h.word[31:24] = 8'hC1;
          default: h.opcode = 8'h65;
        endcase
        send_packet(build_packet(h, make_frame(unknown_mac(), s.mac, 33 + f)));
      end
      send_from(s, 64);

      // Frame length from PktLen
      send_packet(build_packet(remote_header(s), make_frame(unknown_mac(), s.mac, 13)));
      send_packet(build_packet(remote_header(s), make_frame(unknown_mac(), s.mac, 4093)));
      p = build_packet(remote_header(s), make_frame(unknown_mac(), s.mac, 14));
      p[4] = 8'h00;
      p[5] = 8'h00;
      send_packet(reseal(p), 1);
      send_from(s, 14);

      // tlast early and late against PktLen
      p = packet_from(spare, make_frame(unknown_mac(), spare.mac, 100));
      send_packet(p, 3);
      p = packet_from(spare, make_frame(unknown_mac(), spare.mac, 100));
      send_packet(p, 6);
      p = packet_from(spare, make_frame(unknown_mac(), spare.mac, 150), 1);
      send_packet(p, 2);
      send_from(s, 90);

      // Requests that fail the ICRC or the length
      r = new_request(OP_REG_READ);
      p = request_packet(r);
      p[40] = p[40] ^ 8'h01;
      send_packet(p, -1, r);
      r = new_request(OP_REG_READ);
      send_packet(request_packet(r), 3, r);
      r = new_request(OP_REG_READ);
      r.operands[0] = REG_CONTROL;
      post(r);
    endtask

    static task error_frames(station t);
      send_frame(8'd1, make_frame(t.mac, unknown_mac(), 13), 13);
      send_frame(8'd1, make_frame(t.mac, unknown_mac(), 96), 5, 3);
      send_frame(8'd1, make_frame(t.mac, unknown_mac(), 64), 0, 2);
      send_to(t, 60);
      send_frame(8'd1, make_frame(t.mac, unknown_mac(), 1600), 1515);
      send_frame(8'd1, make_frame(t.mac, unknown_mac(), 64), 9000, 2);
      send_to(t, 33);

      // tlast early and late against tuser
      send_frame(8'd1, make_frame(t.mac, unknown_mac(), 100), 100, 2);
      send_frame(8'd1, make_frame(t.mac, unknown_mac(), 33), 33, 1);
      send_frame(8'd1, make_frame(unknown_mac(), unknown_mac(), 128), 40, 4);
      send_frame(8'd1, make_frame(t.mac, unknown_mac(), 96), 64, 3);
      send_frame(8'd1, make_frame(t.mac, unknown_mac(), 64), 20, 2);
      send_to(t, 61);
    endtask

    // PktLen 8 with tlast on the second beat: the buffer cuts the packet to
    // one beat and marks it bad, and what is left also fails the length check
    static task forced_short(station s);
      bytes_t    p = build_packet(remote_header(s), make_frame(unknown_mac(), s.mac, 14));
      bit [31:0] bad_before;
      bit [31:0] header_before;
      bit [31:0] bad_after;
      bit [31:0] header_after;

      read_captured(REG_DECAP_BAD, bad_before);
      read_captured(REG_DECAP_DROP_HEADER, header_before);
      p[4] = 8'h00;
      p[5] = 8'h08;
      send_packet(reseal(p), 2);
      quiesce();
      read_captured(REG_DECAP_BAD, bad_after);
      read_captured(REG_DECAP_DROP_HEADER, header_after);
      note($sformatf("forced packet of PktLen 8: DECAP_BAD %0d to %0d, DECAP_DROP_HEADER %0d to %0d", bad_before,
                     bad_after, header_before, header_after));
      if (bad_after != bad_before + 1 || header_after != header_before)
        fail($sformatf("forced packet counted %0d in DECAP_BAD and %0d in DECAP_DROP_HEADER, expected 1 and 0",
                       bad_after - bad_before, header_after - header_before));
      model.regs[REG_DECAP_BAD]         = bad_after;
      model.regs[REG_DECAP_DROP_HEADER] = header_after;
    endtask

    static task run_errors();
      station s;
      station spare;

      power_on();
      configure();
      hub_write(8'd4, 16'hC004, 16'h0005, 32'h00004444);
      hub_write(8'd5, 16'hC005, 16'h8000, 32'h00005555);
      for (int i = 0; i < 4; i++) begin
        station t = new_station(8'd1, 800 + i);
        targets.push_back(t);
        table_write(t);
      end
      s     = new_station(8'd1, 810);
      spare = new_station(8'd1, 811);
      forced_short(s);

      // Plain, then through both buffers' banks
      for (int round = 0; round < 3; round++) begin
        ib_ready.stalled  = round == 1;
        eth_ready.stalled = round == 2;
        error_packets(s, spare);
        error_frames(targets[round]);
        wait_drivers();
        wait_cycles(400);
        ib_ready.stalled  = 1'b0;
        eth_ready.stalled = 1'b0;
        check_counters();
        perform(entry_request(OP_TABLE_DELETE, spare.key(), 16'h0, 24'h0, 32'h0));
      end
    endtask

    // --------------------------------------------------------------------------
    // backpressure
    // --------------------------------------------------------------------------
    static task run_backpressure();
      station remotes [$];
      longint low_before;

      power_on();
      configure();
      for (int i = 0; i < 32; i++) begin
        station s = new_station((i % 4 == 3) ? 8'd2 : 8'd1, 900 + i);
        targets.push_back(s);
        table_write(s);
      end
      for (int i = 0; i < 16; i++)
        remotes.push_back(new_station((i % 4 == 3) ? 8'd2 : 8'd1, 950 + i));

      // Ready starting and stopping at random
      ib_ready.percent      = 60;
      ib_ready.longest_run  = 24;
      eth_ready.percent     = 50;
      eth_ready.longest_run = 40;
      eth_idle_percent      = 5;
      ib_idle_percent       = 5;
      for (int i = 0; i < 300; i++) begin
        sizes_pair(random_range(14, 300), remotes);
        if (i % 10 == 7) begin
          mgmt_request r = new_request(OP_HUB_READ);
          r.operands[0] = 8'd1;
          post(r);
        end
      end
      check_counters();

      // Long stall of ib_tx fills its buffer
      ib_ready.percent  = 100;
      eth_ready.percent = 100;
      eth_idle_percent  = 0;
      ib_idle_percent   = 0;
      low_before        = eth_ready_low_cycles;
      ib_ready.stalled  = 1'b1;
      for (int i = 0; i < 200; i++)
        send_to(targets[i % 32], 60);
      wait_cycles(2500);
      if (eth_ready_low_cycles - low_before < 1000)
        fail("eth_rx_tready stayed high through a long ib_tx stall");
      ib_ready.stalled = 1'b0;
      quiesce();

      // Long stall of eth_tx
      low_before        = ib_ready_low_cycles;
      eth_ready.stalled = 1'b1;
      for (int i = 0; i < 100; i++)
        send_from(remotes[i % 16], 200);
      wait_cycles(2500);
      if (ib_ready_low_cycles - low_before < 1000)
        fail("ib_rx_tready stayed high through a long eth_tx stall");
      eth_ready.stalled = 1'b0;
      check_counters();

      // Ready toggling every cycle
      ib_ready.percent      = 50;
      ib_ready.longest_run  = 1;
      eth_ready.percent     = 50;
      eth_ready.longest_run = 1;
      for (int i = 0; i < 150; i++)
        sizes_pair(random_range(14, 120), remotes);
      check_counters();

      // ib_tx stalls among idle input cycles
      ib_ready.percent  = 100;
      eth_ready.percent = 100;
      eth_idle_percent  = 0;
      ib_idle_percent   = 0;
      hub_write(8'd0, 16'hC000, 16'h8010, 32'h00000F0F);
      stall_case();
      stall_stretches(40);
      check_counters();
    endtask

    // Holds ib_tx_tready low at edges first to last, counted from edge 0 at
    // the next transfer on eth_rx, and records the ports at edges 0 to span.
    static task stall_from_transfer(int first, int last, int span, output longint origin);
      longint start = cycle;
      int     number = -1;

      origin = -1;
      stall_valid.delete();
      stall_ready.delete();
      stall_link.delete();
      stall_tail.delete();
      while (number < span) begin
        @(posedge strobe);
        if (origin < 0 && eth_rx_tvalid === 1'b1 && eth_rx_tready === 1'b1)
          origin = cycle + 1;
        if (origin < 0) begin
          if (cycle - start > 2000) begin
            fail("no eth_rx transfer to time an ib_tx stall from");
            return;
          end
          continue;
        end

        // A level set at this strobe is driven at the edge after next
        number = int'(cycle + 1 - origin);
        stall_valid.push_back(eth_rx_tvalid === 1'b1);
        stall_ready.push_back(eth_rx_tready === 1'b1);
        stall_link.push_back(ib_tx_tready === 1'b1);
        stall_tail.push_back(ib_tx_tvalid === 1'b1 && ib_tx_tready === 1'b1 && ib_tx_tlast === 1'b1);
        ib_ready.stalled = number + 1 >= first && number + 1 <= last;
      end
      ib_ready.stalled = 1'b0;
    endtask

    // Edges at which q holds level, as ranges
    static function string edge_ranges(bit q [$], bit level, int from, int to);
      string text = "";
      int    e = from;
      while (e <= to && e < q.size()) begin
        if (q[e] == level) begin
          int start = e;
          while (e + 1 <= to && e + 1 < q.size() && q[e + 1] == level)
            e++;
          text = {text, (text == "") ? "" : ", ", (start == e) ? $sformatf("%0d", e) : $sformatf("%0d-%0d", start, e)};
        end
        e++;
      end
      return (text == "") ? "none" : text;
    endfunction

    // A long unicast hit with idle cycles among its beats meets an ib_tx
    // stall, and six frames follow it back to back. Edges count from the
    // transfer of its first beat (edge 0).
    static task stall_case();
      string  names = "ABCDEFG";
      int     lengths [7] = '{1053, 69, 71, 114, 111, 89, 225};
      bit     floods [7] = '{0, 0, 0, 1, 1, 1, 1};
      int     idle_beats [5] = '{6, 9, 12, 15, 18};
      int     stall_first = 2;
      int     stall_last = 23;
      int     span = 160;
      int     planned [$];
      int     taken [$];
      int     idle_edges [$];
      int     edge_in [7];
      int     edge_out [7];
      int     tail = -1;
      int     in_mark;
      int     out_mark;
      int     next;
      longint origin;
      string  text;
      string  edges;

      // Frames A to G
      quiesce();
      in_mark  = eth_rx_start_edges.size();
      out_mark = ib_packet_edges.size();
      foreach (lengths[i]) begin
        if (floods[i])
          send_frame(8'd0, make_frame(unknown_mac(), unknown_mac(), lengths[i]));
        else
          send_to(targets[i], lengths[i]);
      end
      begin
        stream_item a = eth_queue[0];
        repeat (a.beats)
          a.gaps.push_back(0);
        foreach (idle_beats[i])
          a.gaps[idle_beats[i]] = 1;
        next = 0;
        foreach (a.gaps[k]) begin
          next += a.gaps[k];
          planned.push_back(next);
          next++;
        end
        foreach (idle_beats[i])
          idle_edges.push_back(planned[idle_beats[i]] - 1);
      end
      stall_from_transfer(stall_first, stall_last, span, origin);
      quiesce();

      if (eth_rx_start_edges.size() - in_mark != 7 || ib_packet_edges.size() - out_mark != 7) begin
        fail($sformatf("ib_tx stall case: %0d frames taken and %0d packets sent, expected 7", eth_rx_start_edges.size() - in_mark,
                       ib_packet_edges.size() - out_mark));
        return;
      end
      foreach (edge_in[i]) begin
        edge_in[i]  = int'(eth_rx_start_edges[in_mark + i] - origin);
        edge_out[i] = int'(ib_packet_edges[out_mark + i] - origin);
      end
      foreach (stall_valid[e])
        if (stall_valid[e] && stall_ready[e] && taken.size() < planned.size())
          taken.push_back(e);
      foreach (stall_tail[e])
        if (tail < 0 && stall_tail[e])
          tail = e;

      // Edges in and out
      edges = "";
      foreach (idle_edges[i])
        edges = {edges, (i > 0) ? ", " : "", $sformatf("%0d", idle_edges[i])};
      note($sformatf("ib_tx stall case: eth_rx_tvalid low at edges %s, ib_tx_tready low at edges %s, eth_rx_tready low at edges %s",
                     edge_ranges(stall_valid, 1'b0, 0, taken[$]), edge_ranges(stall_link, 1'b0, 0, edge_out[6]),
                     edge_ranges(stall_ready, 1'b0, 0, edge_in[6])));
      note($sformatf("ib_tx stall case: A's last beat in at edge %0d, its packet's last beat out at edge %0d", taken[$], tail));
      foreach (edge_in[i]) begin
        string kind = "unicast hit";
        if (floods[i])
          kind = "flooded frame";
        note($sformatf("ib_tx stall case: %s, %s of length %0d, first beat in at edge %0d, out at edge %0d, %0d cycles",
                       names.substr(i, i), kind, lengths[i], edge_in[i], edge_out[i], edge_out[i] - edge_in[i]));
      end

      // Stimulus as planned
      if (edge_in[0] != 0 || taken.size() != planned.size()) begin
        fail("ib_tx stall case: frame A did not start at edge 0 or ran past the recorded edges");
        return;
      end
      for (int k = 0; k <= idle_beats[4]; k++)
        if (taken[k] != planned[k]) begin
          fail($sformatf("ib_tx stall case not produced: beat %0d of A in at edge %0d, planned %0d (idle cycles at edges %s)",
                         k, taken[k], planned[k], edges));
          break;
        end
      foreach (idle_edges[i])
        if (stall_valid[idle_edges[i]])
          fail($sformatf("ib_tx stall case not produced: eth_rx_tvalid high at edge %0d", idle_edges[i]));
      for (int e = planned[idle_beats[4]]; e <= edge_in[6] && e < stall_valid.size(); e++)
        if (!stall_valid[e]) begin
          fail($sformatf("ib_tx stall case not produced: eth_rx_tvalid low at edge %0d, ahead of G's first beat", e));
          break;
        end
      if (edge_out[6] > span)
        fail($sformatf("ib_tx stall case: G leaves at edge %0d, past the %0d edges recorded", edge_out[6], span));
      for (int e = 0; e <= edge_out[6] && e < stall_link.size(); e++)
        if (stall_link[e] != (e < stall_first || e > stall_last)) begin
          fail($sformatf("ib_tx stall case not produced: ib_tx_tready %b at edge %0d", stall_link[e], e));
          break;
        end

      // Bound on B to G
      text = "";
      for (int i = 1; i < 7; i++)
        if (edge_out[i] - edge_in[i] > 10)
          text = {text, (text == "") ? "" : "; ", $sformatf("%s in at edge %0d, out at %0d, %0d cycles", names.substr(i, i),
                                                           edge_in[i], edge_out[i], edge_out[i] - edge_in[i])};
      if (text != "")
        fail({"ib_tx stall case: encapsulation latency above 10 cycles after the drain: ", text});
    endtask

    // Long frames, unicast hits and flooded, meet an ib_tx stall that starts
    // in their first beats and ends before their last, with idle cycles among
    // the beats taken while stalled. Short and mid-size frames follow each
    // back to back, and the latency judge holds every frame that the stall
    // leaves alone to the bound.
    static task stall_stretches(int count);
      int     frames_before = latency_frames;
      int     worst_before = latency_worst;
      int     worst;
      int     idles = 0;
      longint origin;

      latency_worst = 0;
      for (int i = 0; i < count; i++) begin
        int         length = random_range(300, 1514);
        int         beats = beats_of(length);
        int         first = random_range(1, 4);
        int         last = random_range((first + 2 > beats / 3) ? first + 2 : beats / 3, beats - 2);
        stream_item item;

        wait_drivers();
        if (chance(50))
          send_frame(chance(50) ? 8'd0 : 8'd1, make_frame(unknown_mac(), unknown_mac(), length));
        else
          send_to(targets[random_range(0, targets.size() - 1)], length);
        item = eth_queue[$];
        for (int k = 0; k < beats; k++) begin
          item.gaps.push_back((k > 0 && k < last && chance(50)) ? random_range(1, 2) : 0);
          idles += item.gaps[k];
        end

        repeat (random_range(5, 8)) begin
          if (chance(60))
            send_frame(chance(50) ? 8'd0 : 8'd1, make_frame(unknown_mac(), unknown_mac(), random_range(60, 250)));
          else
            send_to(targets[random_range(0, targets.size() - 1)], random_range(61, 92));
        end
        stall_from_transfer(first, last, last, origin);
      end
      quiesce();

      worst = latency_worst;
      if (worst_before > latency_worst)
        latency_worst = worst_before;
      note($sformatf("ib_tx stalls in %0d long frames with %0d idle cycles: %0d frames judged, latency up to %0d cycles", count,
                     idles, latency_frames - frames_before, worst));
      if (latency_frames - frames_before < 2 * count)
        fail($sformatf("ib_tx stalls in long frames: only %0d frames judged against the latency bound",
                       latency_frames - frames_before));
    endtask

    // --------------------------------------------------------------------------
    // learn_queue
    // --------------------------------------------------------------------------
    // Deletes every station by key. A station that the table held was learned
    // and one that it lacked was dropped, so the deferred learns of the model
    // are settled from the answers.
    static task settle_learners(station learners [$], output int present, output int absent);
      mgmt_request deletes [$];
      present = 0;
      absent  = 0;
      foreach (learners[i]) begin
        mgmt_request r = entry_request(OP_TABLE_DELETE, learners[i].key(), 16'h0, 24'h0, 32'h0);
        r.capture = 1'b1;
        deletes.push_back(r);
        post(r);
        while (ib_queue.size() > 6)
          @(posedge strobe);
      end
      foreach (deletes[i])
        wait_done(deletes[i]);

      model.defer_learns = 1'b0;
      model.deferred.delete();
      foreach (learners[i]) begin
        mgmt_request r = deletes[i];
        bit [8:0]    index = learners[i].index();
        if (r.status == STATUS_DONE) begin
          present++;
          if (get_bytes(r.result, 16, 2) != index || r.result[18] != 8'd0)
            fail($sformatf("learned station %0d deleted from index %03x way %0d, expected %03x way 0", i,
                           get_bytes(r.result, 16, 2), r.result[18], index));
          model.apply_learn(learners[i].key(), learners[i].lid, learners[i].qpn, learners[i].qkey);
          void'(model.remove(learners[i].key()));
        end
        else if (r.status == STATUS_NOT_FOUND) begin
          absent++;
          if (get_bytes(r.result, 16, 2) != index)
            fail($sformatf("delete of station %0d reports index %03x, expected %03x", i, get_bytes(r.result, 16, 2), index));
          model.count(REG_LEARN_DROPS);
        end
        else
          fail($sformatf("delete of station %0d returned status %0d", i, r.status));
      end
    endtask

    // Index i, bank 0 holds K in way 0 and five other entries, all of age 3.
    // Learn K (equal to the entry), learn K2 (new, same index) and learn K
    // again follow each other behind a varying number of other learns while
    // lookups take bank cycles. Applied one at a time in the accepted order,
    // K2 evicts K and the repeat puts K back into way 0.
    static task repeat_after_eviction(int round, output bit lost);
      int          index = 232 + round;
      station      k = new_station(8'd1, 7000 + 8 * round, index);
      station      k2 = new_station(8'd1, 7000 + 8 * round + WAYS, index);
      station      held [$];
      mgmt_request r;
      bit [55:0]   found;

      held.push_back(k);
      for (int w = 1; w < WAYS; w++)
        held.push_back(new_station(8'd1, 7000 + 8 * round + w, index));
      foreach (held[i])
        table_write(held[i]);
      held.push_back(k2);

      for (int i = 0; i < 60; i++)
        send_to(targets[i % 16], 14);
      for (int i = 0; i < round; i++)
        send_from(new_station(8'd1, 7100 + 8 * round + i, 256 + 8 * round + i), 14);
      send_from(k, 14);
      send_from(k2, 14);
      send_from(k, 14);
      quiesce();

      r = read_request(9'(index), 0, 1);
      perform(r);
      found = get_bytes(r.result, 0, 7);
      note($sformatf("repeat learn behind %0d others: index %03x way 0 holds %s", round, index,
                     (found == k.key()) ? "K" : ((found == k2.key()) ? "K2" : $sformatf("key %014x", found))));
      lost = found != k.key();

      // The index is emptied again, in the table and in the model
      foreach (held[i]) begin
        r = entry_request(OP_TABLE_DELETE, held[i].key(), 16'h0, 24'h0, 32'h0);
        r.capture = 1'b1;
        perform(r);
        void'(model.remove(held[i].key()));
      end
    endtask

    static task run_learn_queue();
      int          used [$];
      station      learners [$];
      int          present = 0;
      int          absent = 0;
      station      k;
      station      first;
      mgmt_request waiting [$];
      bit [31:0]   value;

      power_on();
      configure();
      for (int i = 0; i < 16; i++) begin
        station s = new_station(8'd1, 1100 + i, 3 + 16 * i);
        targets.push_back(s);
        used.push_back(s.index());
        table_write(s);
      end
      for (int i = 0, index = 0; i < 200; i++) begin
        while (used_index(index, used))
          index++;
        learners.push_back(new_station(8'd1, 1200 + i, index));
        index++;
      end

      // Burst: lookups in bank 0 every third cycle, learns as fast as the
      // ib_rx buffer starts packets, and deletes that must wait for room.
      // The queue fills only when the engine falls behind the ib_rx pacing,
      // so every learn must be placed or counted as dropped, and a run
      // without drops passes.
      model.defer_learns = 1'b1;
      for (int i = 0; i < 400; i++)
        send_to(targets[i % 16], 14);
      foreach (learners[i]) begin
        send_from(learners[i], 14);
        if (i % 20 == 19) begin
          station      absent = new_station(8'd3, 1400 + i);
          mgmt_request r = entry_request(OP_TABLE_DELETE, absent.key(), 16'h0, 24'h0, 32'h0);
          waiting.push_back(r);
          post(r);
        end
      end
      wait_drivers();
      quiesce();
      foreach (waiting[i])
        if (!waiting[i].done || waiting[i].dropped)
          fail("a delete behind a full learn queue got no answer");

      settle_learners(learners, present, absent);
      note($sformatf("burst of %0d learns: %0d placed, %0d dropped", learners.size(), present, absent));
      check_counters();

      // A station that moves A, B, A while its learns wait in the queue. B
      // holds a subset of the bits of A, so that the two older learns merged
      // would also read as A. Each round queues nine operations, which moves
      // A on by one slot, so over eight rounds it waits in every slot.
      for (int round = 0; round < 8; round++) begin
        k     = new_station(8'd1, 1500 + round, 200 + round);
        first = new_station(8'd1, 1500 + round, 200 + round);
        for (int i = 0; i < 60; i++)
          send_to(targets[i % 16], 14);
        for (int i = 0; i < 5; i++)
          send_from(new_station(8'd1, 1520 + 8 * round + i, 120 + 8 * round + i), 14);
        send_from(k, 14);
        k.lid  = first.lid & 16'hFF00;
        k.qpn  = first.qpn & 24'hFFFF00;
        k.qkey = first.qkey & 32'hFFFFFF00;
        send_from(k, 14);
        k.lid  = first.lid;
        k.qpn  = first.qpn;
        k.qkey = first.qkey;
        send_from(k, 14);
        quiesce();
        table_read(k.index(), 0);
      end
      send_to(k, 60);
      check_counters();

      // Repeat learns after an eviction at one index
      begin
        string rounds = "";
        for (int round = 0; round < 8; round++) begin
          bit lost;
          repeat_after_eviction(round, lost);
          if (lost)
            rounds = {rounds, $sformatf(" %0d", round)};
        end
        if (rounds != "")
          fail($sformatf("K evicted by K2 and not restored by the repeat learn of K, behind others:%s", rounds));
      end
      read_captured(REG_LEARNS, value);
      note($sformatf("LEARNS %0d after the repeat learns, model %0d", value, model.regs[REG_LEARNS]));
      if (value != model.regs[REG_LEARNS])
        fail($sformatf("LEARNS reads %0d after the repeat learns, expected %0d", value, model.regs[REG_LEARNS]));
      model.regs[REG_LEARNS] = value;
      check_counters();

      // Drain after eth_tx backpressure: two-beat packets from distinct
      // sources fill the ib_rx buffer, then leave at once
      begin
        station    drainers [$];
        bit [31:0] drops_before;
        bit [31:0] drops_after;
        longint    released;
        int        closest = 1000;
        read_captured(REG_LEARN_DROPS, drops_before);
        for (int i = 0; i < 160; i++)
          drainers.push_back(new_station(8'd1, 7500 + i, 340 + i));
        model.defer_learns = 1'b1;
        eth_ready.stalled  = 1'b1;
        foreach (drainers[i])
          send_from(drainers[i], 28);
        wait_cycles(384);
        eth_frame_edges.delete();
        released          = cycle;
        eth_ready.stalled = 1'b0;
        wait_drivers();
        quiesce();
        for (int i = 1; i < eth_frame_edges.size(); i++)
          if (eth_frame_edges[i] - eth_frame_edges[i - 1] < closest)
            closest = eth_frame_edges[i] - eth_frame_edges[i - 1];
        note($sformatf("after release at cycle %0d: %0d frames on eth_tx in %0d cycles, closest starts %0d cycles apart",
                       released, eth_frame_edges.size(), eth_frame_edges[$] - eth_frame_edges[0], closest));
        settle_learners(drainers, present, absent);
        read_captured(REG_LEARN_DROPS, drops_after);
        note($sformatf("drain of %0d learns: %0d took effect, %0d missing, LEARN_DROPS %0d to %0d", drainers.size(),
                       present, absent, drops_before, drops_after));
        if (drops_after != drops_before)
          fail($sformatf("%0d learns dropped while the ib_rx buffer drained", drops_after - drops_before));
        if (absent != 0)
          fail($sformatf("%0d of %0d learns missing from the table after the drain", absent, drainers.size()));
      end
      check_counters();

      // Station moves
      station_moves_window();
    endtask

    // --------------------------------------------------------------------------
    // reset_core
    // --------------------------------------------------------------------------
    static task background_traffic(int count, station remotes [$]);
      for (int i = 0; i < count; i++) begin
        if (chance(20))
          send_frame(8'd1, make_frame(unknown_mac(), unknown_mac(), random_range(14, 300)));
        else
          send_to(targets[random_range(0, targets.size() - 1)], random_range(14, 300));
        send_from(remotes[random_range(0, remotes.size() - 1)], random_range(14, 300), unknown_mac(), chance(20));
      end
    endtask

    static function void abandon_traffic();
      foreach (ib_queue[i])
        drop_request(ib_queue[i].request);
      if (ib_item != null)
        drop_request(ib_item.request);
      eth_queue.delete();
      ib_queue.delete();
      eth_item       = null;
      ib_item        = null;
      eth_presenting = 1'b0;
      ib_presenting  = 1'b0;
    endfunction

    // Asserts rst_n a fraction of a cycle after the falling clock edge. From
    // edge 3 the senders present the first accesses, which must be taken at
    // the first edge that can transfer after the release.
    static task core_reset(real phase, int length, stream_item eth_first, stream_item ib_first);
      @(negedge clk);
      #(period_ns * phase);
      set_resets(1'b0, ref_rst_n);
      wait (cycle >= reset_fall_cycle + 2);
      #(period_ns * 0.1);
      abandon_traffic();
      drivers_paused = 1'b0;
      eth_queue.push_back(eth_first);
      ib_queue.push_back(ib_first);
      wait_cycles(length);
      @(negedge clk);
      set_resets(1'b1, ref_rst_n);
      wait (cycle >= reset_rise_cycle + opening_edge());
      if (eth_first_edge != opening_edge() || ib_first_edge != opening_edge())
        fail($sformatf("first beats after rst_n rose taken at edges %0d (eth_rx) and %0d (ib_rx), expected %0d",
                       eth_first_edge, ib_first_edge, opening_edge()));
    endtask

    static task wait_closing();
      longint start = cycle;
      while (ib_close_pending || eth_close_pending) begin
        @(posedge strobe);
        if (cycle - start > 2000) begin
          fail($sformatf("no closing beat after rst_n on %s", ib_close_pending ? "ib_tx" : "eth_tx"));
          return;
        end
      end
    endtask

    static function stream_item frame_item(bit [47:0] destination, int length, int beats);
      stream_item item = new();
      item.length = length;
      item.beats  = beats;
      item.user   = {8'd1, 14'(length)};
      item.bytes  = make_frame(destination, unknown_mac(), 32 * beats);
      return item;
    endfunction

    static function stream_item packet_item(bytes_t packet, mgmt_request request = null);
      stream_item item = new();
      item.bytes   = packet;
      item.length  = packet.size();
      item.beats   = beats_of(packet.size());
      item.request = request;
      return item;
    endfunction

    static function bit mid_stream(stream_item item, int beat);
      return item != null && beat >= 16 && beat + 4 < item.beats;
    endfunction

    static task run_reset_core();
      station      remotes [$];
      mgmt_request r;

      power_on();
      wait_closing();
      configure();
      for (int i = 0; i < 16; i++) begin
        station s = new_station(8'd1, 1600 + i);
        targets.push_back(s);
        table_write(s);
      end
      for (int i = 0; i < 8; i++)
        remotes.push_back(new_station(8'd1, 1650 + i));
      reg_write(REG_MAX_FRAME, 32'd2000);
      reg_write(REG_AGE_PERIOD, 32'h00000123);
      reg_write(REG_SGID + 2, 32'h77777777);
      reg_write(REG_DATA_QPN, 32'h00000002);

      // Mid-traffic, rst_n falling before the strobe, first accesses a frame and a register read
      ib_ready.percent  = 80;
      eth_ready.percent = 80;
      background_traffic(150, remotes);
      wait_cycles(700);
      r = new_request(OP_REG_READ);
      r.operands[0] = REG_CONTROL;
      core_reset(0.1, 6, frame_item(targets[0].mac, 50, 2), packet_item(request_packet(r), r));
      wait_done(r);
      wait_closing();
      check_registers();
      table_read(targets[0].index(), 0);
      r = new_request(OP_HUB_READ);
      r.operands[0] = 8'd1;
      perform(r);
      check_counters();

      // Long reset after the strobe, both egress ports stalled
      configure();
      foreach (targets[i])
        table_write(targets[i]);
      background_traffic(60, remotes);
      wait_cycles(300);
      ib_ready.stalled  = 1'b1;
      eth_ready.stalled = 1'b1;
      wait_cycles(150);
      fork
        begin
          wait_cycles(330);
          ib_ready.stalled  = 1'b0;
          eth_ready.stalled = 1'b0;
        end
      join_none
      core_reset(0.4, 40, frame_item(targets[0].mac, 5, 3),
                 packet_item(packet_from(remotes[0], make_frame(unknown_mac(), remotes[0].mac, 40))));
      wait_closing();
      check_counters();

      // Two-cycle reset inside long frames on all four ports
      configure();
      foreach (targets[i])
        table_write(targets[i]);
      ib_ready.percent  = 100;
      eth_ready.percent = 100;
      for (int i = 0; i < 4; i++) begin
        send_to(targets[i], 1400);
        send_from(remotes[i], 1400);
      end
      while (!(mid_stream(eth_item, eth_beat) && mid_stream(ib_item, ib_beat) && ib_in_packet && eth_in_frame))
        @(posedge strobe);
      r = new_request(OP_HUB_READ);
      r.operands[0] = 8'd1;
      core_reset(0.1, 0, frame_item(targets[1].mac, 64, 2), packet_item(request_packet(r), r));
      wait_done(r);
      wait_closing();
      check_counters();

      // Reset while both senders pause inside a frame, so that the ICRC
      // units hold a partial value and no beat is on its way in
      configure();
      foreach (targets[i])
        table_write(targets[i]);
      send_to(targets[2], 1400);
      send_from(remotes[2], 1400);
      while (!(mid_stream(eth_item, eth_beat) && mid_stream(ib_item, ib_beat)))
        @(posedge strobe);
      drivers_paused = 1'b1;
      wait_cycles(30);
      r = new_request(OP_REG_READ);
      r.operands[0] = REG_ID;
      core_reset(0.1, 10, frame_item(targets[3].mac, 60, 2), packet_item(request_packet(r), r));
      wait_done(r);
      wait_closing();
      check_counters();

      // Reset from the pin in mid-traffic with test_mode set
      configure();
      foreach (targets[i])
        table_write(targets[i]);
      test_mode_want = 1'b1;
      background_traffic(40, remotes);
      wait_cycles(200);
      r = new_request(OP_REG_READ);
      r.operands[0] = REG_CONTROL;
      core_reset(0.4, 20, frame_item(targets[4].mac, 61, 2), packet_item(request_packet(r), r));
      wait_done(r);
      wait_closing();
      check_counters();
      test_mode_want = 1'b0;

      // Ports may close earlier than the latest edges allowed, so these are only reported
      note($sformatf("beats cut at edges 1 and 2 after rst_n fell: eth_rx %0d and %0d, ib_rx %0d and %0d",
                     eth_cut_beats[1], eth_cut_beats[2], ib_cut_beats[1], ib_cut_beats[2]));
      note($sformatf("beats ahead of the closing beat: ib_tx %0d, eth_tx %0d", ib_reset_beats, eth_reset_beats));

      configure();
      foreach (targets[i])
        table_write(targets[i]);
      background_traffic(40, remotes);
      check_counters();
    endtask

    // --------------------------------------------------------------------------
    // reset_ref
    // --------------------------------------------------------------------------

    static task keep_traffic(station remotes [$]);
      while (background_on) begin
        if (eth_queue.size() < 2)
          send_to(targets[random_range(0, targets.size() - 1)], random_range(14, 100));
        if (ib_queue.size() < 2)
          send_from(remotes[random_range(0, remotes.size() - 1)], random_range(14, 100));
        @(posedge strobe);
      end
    endtask

    static task run_reset_ref();
      station remotes [$];
      longint enable_low;
      longint enable_high;
      longint disable_low;
      longint disable_high;
      longint fall;
      longint rise;
      longint accepted_eth;
      longint accepted_ib;
      int     steps;
      int     low;
      int     high;
      real    tick_cycles = 102.4 / period_ns;

      power_on();
      configure();
      reg_write(REG_CONTROL, 32'd1);
      reg_write(REG_AGE_PERIOD, 32'd1);
      learn_witnesses();
      for (int i = 0; i < 8; i++) begin
        station s = new_station(8'd2, 1700 + i);
        targets.push_back(s);
        table_write(s);
      end
      for (int i = 0; i < 4; i++)
        remotes.push_back(new_station(8'd2, 1750 + i));
      reg_write(REG_CONTROL, 32'd0);

      background_on = 1'b1;
      fork
        keep_traffic(remotes);
      join_none

      enable_low = cycle;
      reg_write(REG_CONTROL, 32'd2);
      enable_high = cycle;
      wait_cycles(int'(25 * tick_cycles));

      // ref_rst_n alone, released between ref_clk edges
      @(negedge ref_clk);
      #1.3;
      set_resets(rst_n, 1'b0);
      fall = cycle;
      wait_cycles(int'(50 * tick_cycles));

      // Both ingress ports hold a beat when the reset ends
      background_on = 1'b0;
      quiesce();
      drivers_paused = 1'b1;
      send_to(targets[0], 60);
      send_from(remotes[0], 60);
      @(posedge ref_clk);
      #2.1;
      @(posedge strobe);
      drivers_paused = 1'b0;
      accepted_eth   = eth_accepts;
      accepted_ib    = ib_accepts;
      @(negedge clk);
      #(period_ns * 0.1);
      set_resets(rst_n, 1'b1);
      rise = cycle;
      @(posedge strobe);
      @(negedge clk);
      if (eth_last_accept != rise || ib_last_accept != rise)
        fail("ingress did not take a beat in the first cycle after ref_rst_n rose");
      background_on = 1'b1;
      fork
        keep_traffic(remotes);
      join_none
      wait_cycles(int'(25 * tick_cycles));

      disable_low = cycle;
      reg_write(REG_CONTROL, 32'd0);
      disable_high = cycle;
      background_on = 1'b0;
      quiesce();

      observations.delete();
      observe(witness_indexes(), 1);
      steps = find_pointer();
      low  = int'((fall - enable_high - 5) / tick_cycles) - 1 + int'((disable_low - rise - 5) / tick_cycles) - 2;
      high = int'((fall - enable_low + 5) / tick_cycles) + 1 + int'((disable_high - rise + 5) / tick_cycles) + 1 + 1;
      note($sformatf("%0d aging steps around a reset of the time base, %0d to %0d allowed", steps, low, high));
      if (steps < low || steps > high)
        fail($sformatf("%0d aging steps, outside %0d to %0d for the time the time base ran", steps, low, high));
      if (steps > 0 && !explain(steps, 1, 1))
        fail("table after the aging window does not match the sweep");
      check_counters();
    endtask

    // --------------------------------------------------------------------------
    // table_order
    // --------------------------------------------------------------------------
    static task confirm_versions();
      mgmt_request r = read_request(9'd0, 0, 1);
      perform(r);
      while (volatile_applied.size() < volatile_versions.size())
        volatile_applied.push_back(r.done_edge);
    endtask

    static task run_table_order();
      station    first [$];
      station    second [$];
      station    k;
      station    hammer_a [AGE_ADDRESSES];
      station    hammer_b [AGE_ADDRESSES];
      index_list region;
      longint    enable_low;
      longint    enable_high;
      longint    disable_low;
      longint    disable_high;
      int        steps;
      int        low;
      int        high;
      int        pointer;
      int        serial = 0;
      real       step_cycles = 204.8 / period_ns;

      power_on();
      configure();

      // Back-to-back learns to i and i+256, twice, then a write beside a learn
      for (int i = 0; i < 16; i++) begin
        first.push_back(new_station(8'd1, 2000 + i, 7 + 10 * i));
        second.push_back(new_station(8'd1, 2100 + i, 7 + 10 * i + 256));
      end
      for (int round = 0; round < 2; round++) begin
        for (int i = 0; i < 16; i++) begin
          first[i].lid  = first[i].lid + 16'(round);
          second[i].qpn = second[i].qpn + 24'(round);
          send_from(first[i], 14);
          send_from(second[i], 14);
          pace_learns(2);
        end
        wait_drivers();
      end
      for (int i = 0; i < 16; i++) begin
        mgmt_request r = entry_request(OP_TABLE_WRITE, new_station(8'd1, 2200 + i, 7 + 10 * i + 256).key(),
                                       16'h2200 + 16'(i), 24'h2200, 32'h2200);
        post(r);
        send_from(new_station(8'd1, 2300 + i, 7 + 10 * i), 14);
        pace_learns(2);
      end
      quiesce();
      for (int i = 0; i < 16; i++)
        for (int w = 0; w < ((i < 3) ? WAYS : 3); w++) begin
          table_read(9'(7 + 10 * i), w);
          table_read(9'(7 + 10 * i + 256), w);
        end
      check_counters();

      // Lookups meeting learns of one key, the frames behind the last read
      // finding the last version
      k = new_station(8'd1, 2400, 77);
      send_from(k, 14);
      sync_engine();
      quiesce();
      volatile_versions.delete();
      volatile_applied.delete();
      volatile_versions.push_back(k.result());
      volatile_applied.push_back(cycle);
      volatile_last = 0;
      volatile_key  = k.key();
      volatile_on   = 1'b1;
      for (int i = 0; i < 400; i++)
        send_to(k, 60);
      for (int v = 1; v <= 40; v++) begin
        k.lid  = 16'h2400 + 16'(v);
        k.qpn  = 24'h240000 + 24'(v);
        k.qkey = 32'h24000000 + v;
        send_from(k, 14);
        send_from(new_station(8'd2, 2500 + v), 60);
        if (v % 2 == 0)
          confirm_versions();
      end
      for (int i = 0; i < 16; i++)
        send_to(k, 60);
      quiesce();
      volatile_on = 1'b0;
      note($sformatf("lookups of a changing key returned versions up to %0d of 40, the last applied at cycle %0d",
                     volatile_last, volatile_applied[40]));
      table_read(k.index(), 0);
      check_counters();

      // Aging steps among back-to-back learns, with the sweep located first
      reg_write(REG_CONTROL, 32'd1);
      reg_write(REG_AGE_PERIOD, 32'd2);
      learn_witnesses();
      enable_low = cycle;
      reg_write(REG_CONTROL, 32'd3);
      enable_high = cycle;
      wait_cycles(int'(12 * step_cycles));
      disable_low = cycle;
      reg_write(REG_CONTROL, 32'd1);
      disable_high = cycle;
      quiesce();
      observations.delete();
      observe(witness_indexes(), 1);
      steps = find_pointer();
      low   = int'((disable_low - enable_high) / step_cycles) - 2;
      high  = int'((disable_high - enable_low) / step_cycles) + 2;
      if (steps < low || steps > high)
        fail($sformatf("%0d aging steps at AGE_PERIOD 2 in a window that allows %0d to %0d", steps, low, high));
      if (steps > 0 && !explain(steps, 1, 1))
        fail("table after locating the sweep does not match");
      pointer = model.age_pointer;

      for (int d = -2; d < 30; d++) begin
        int a = (pointer + d + AGE_ADDRESSES) % AGE_ADDRESSES;
        region.push_back(9'(a));
        region.push_back(9'(a + 256));
        send_from(new_station(8'd1, 2600 + a, a + 256), 14);
        pace_learns();
        hammer_a[a] = new_station(8'd1, 2900 + a, a);
        hammer_b[a] = new_station(8'd1, 3300 + a, a + 256);
      end
      quiesce();

      model.defer_learns = 1'b1;
      enable_low = cycle;
      reg_write(REG_CONTROL, 32'd3);
      enable_high = cycle;
      while (cycle - enable_high < longint'(26 * step_cycles)) begin
        int estimate = pointer + int'((cycle - enable_high) / step_cycles);
        for (int d = -1; d <= 1; d++) begin
          int a = (estimate + d + AGE_ADDRESSES) % AGE_ADDRESSES;
          if (hammer_a[a] == null)
            continue;
          serial++;
          hammer_a[a].lid  = 16'h4000 + 16'(serial);
          hammer_a[a].qpn  = 24'(serial);
          hammer_a[a].qkey = serial;
          hammer_b[a].lid  = 16'h6000 + 16'(serial);
          hammer_b[a].qpn  = 24'(serial);
          hammer_b[a].qkey = serial;
          send_from(hammer_a[a], 14);
          send_from(hammer_b[a], 14);
          pace_learns(2);
        end
      end
      disable_low = cycle;
      reg_write(REG_CONTROL, 32'd1);
      disable_high = cycle;
      quiesce();

      observations.delete();
      observe(witness_indexes(), 1);
      observe(region, 4);
      low   = int'((disable_low - enable_high) / step_cycles) - 2;
      high  = int'((disable_high - enable_low) / step_cycles) + 2;
      steps = settle_steps(low, high);
      note($sformatf("%0d learns among %0d aging steps", serial * 2, steps));
      check_counters();
    endtask

    // --------------------------------------------------------------------------
    // table_load
    // --------------------------------------------------------------------------
    // Management requests of three kinds in turn, one at a time. The answer
    // time runs from the edge that takes the last request beat on ib_rx to the
    // edge that passes the last response beat on ib_tx.
    static task answer_one(int number);
      mgmt_request r;
      case (number % 3)
        0: r = read_request(9'(random_range(0, 511)), random_range(0, WAYS - 1), 1);
        1: begin
          station absent = new_station(8'd3, 6000 + number);
          r = entry_request(OP_TABLE_DELETE, absent.key(), 16'h0, 24'h0, 32'h0);
        end
        default: begin
          r = new_request(OP_REG_READ);
          r.operands[0] = REG_LEARN_DROPS;
          r.capture     = 1'b1;
        end
      endcase
      post(r);
      wait_done(r);
      if (!r.dropped)
        answer_times.push_back(int'(r.done_edge - r.sent_edge));
    endtask

    // Requests spaced well apart, since each one holds the decapsulator for a
    // few cycles and so gives the engine room
    static task request_stream();
      requests_running = 1'b1;
      for (int n = 0; requests_on; n++) begin
        answer_one(n);
        wait_cycles(random_range(150, 250));
      end
      requests_running = 1'b0;
    endtask

    static function int longest(int values [$]);
      int result = 0;
      foreach (values[i])
        if (values[i] > result)
          result = values[i];
      return result;
    endfunction

    static task run_table_load();
      int        used [$];
      int        free [$];
      int        serial = 1000;
      int        sent = 0;
      int        idle_answer;
      int        loaded_answer;
      int        bound;
      int        steps;
      int        low;
      int        high;
      longint    enable_low;
      longint    enable_high;
      longint    disable_low;
      longint    disable_high;
      longint    first_edge;
      longint    last_edge;
      real       tick_cycles = 102.4 / period_ns;
      bit [31:0] drops;
      bit [31:0] learns;

      power_on();
      configure();
      learn_witnesses();
      for (int i = 0; i < 48; i++) begin
        station s = new_station(8'd1, 100 + i, (11 + 10 * i) % 512);
        targets.push_back(s);
        used.push_back(s.index());
        table_write(s);
      end

      // At most three learns per free index, so that none evicts a witness
      for (int i = 0; i < 512; i++)
        if (!used_index(i, used))
          free.push_back(i);

      // Answer time on an idle slice
      answer_times.delete();
      for (int n = 0; n < 6; n++)
        answer_one(n);
      idle_answer = longest(answer_times);
      quiesce();

      // Aging at every tick, both directions at full rate, a new source on
      // every ib_rx packet and management requests throughout
      answer_times.delete();
      ib_packet_edges.delete();
      eth_frame_edges.delete();
      ib_rx_start_edges.delete();
      model.defer_learns = 1'b1;
      enable_low = cycle;
      reg_write(REG_AGE_PERIOD, 32'd1);
      enable_high = cycle;
      requests_on = 1'b1;
      fork
        request_stream();
      join_none
      for (int i = 0; i < 1200; i++) begin
        station s = new_station(8'd1, serial++, free[(37 * i) % free.size()]);
        while (eth_queue.size() > 3 || ib_queue.size() > 3)
          @(posedge strobe);
        send_to(targets[i % 48], 60);
        send_from(s, 60);
        sent++;
      end
      wait_drivers();
      requests_on = 1'b0;
      while (requests_running)
        @(posedge strobe);
      disable_low = cycle;
      reg_write(REG_CONTROL, 32'd1);
      disable_high = cycle;
      quiesce();

      first_edge = (ib_packet_edges[0] > eth_frame_edges[0]) ? ib_packet_edges[0] : eth_frame_edges[0];
      last_edge  = (ib_packet_edges[$] < eth_frame_edges[$]) ? ib_packet_edges[$] : eth_frame_edges[$];
      note($sformatf("loaded window of %0d cycles: %0d packets on ib_tx, %0d frames on eth_tx, %0d management answers",
                     last_edge - first_edge, ib_packet_edges.size(), eth_frame_edges.size(), answer_times.size()));
      note($sformatf("ib_rx took %0d packets in %0d cycles", ib_rx_start_edges.size(),
                     ib_rx_start_edges[$] - ib_rx_start_edges[0]));

      // The specification gives no bound on a management answer. The one
      // used here is the idle answer time, plus a full queue of eight
      // operations at one slot of three cycles each, plus one unicast packet
      // of three beats ahead of the response on ib_tx.
      loaded_answer = longest(answer_times);
      bound         = idle_answer + 8 * 3 + 3;
      note($sformatf("management answer time: idle %0d cycles, under load up to %0d cycles, bound %0d",
                     idle_answer, loaded_answer, bound));
      if (loaded_answer > bound)
        fail($sformatf("management answer took %0d cycles under load, bound %0d (idle %0d)", loaded_answer, bound,
                       idle_answer));

      // Aging steps made in the window
      observations.delete();
      observe(witness_indexes(), 1);
      steps = find_pointer();
      low   = int'((disable_low - enable_high) / tick_cycles) - 2;
      high  = int'((disable_high - enable_low) / tick_cycles) + 2;
      note($sformatf("%0d aging steps under load, %0d to %0d allowed by the ticks in the window", steps, low, high));
      if (steps < low || steps > high)
        fail($sformatf("%0d aging steps under load in a window that allows %0d to %0d", steps, low, high));
      if (steps > 0 && !explain(steps, 1, 1))
        fail("table after the loaded window does not match the sweep");

      // Every learn of the window placed
      read_captured(REG_LEARN_DROPS, drops);
      read_captured(REG_LEARNS, learns);
      note($sformatf("%0d learns sent in the window: LEARN_DROPS %0d, LEARNS %0d (model %0d)", sent, drops, learns,
                     model.regs[REG_LEARNS]));
      if (drops != 0)
        fail($sformatf("%0d learns dropped at full rate with aging and management", drops));
      if (learns != model.regs[REG_LEARNS])
        fail($sformatf("LEARNS reads %0d, expected %0d", learns, model.regs[REG_LEARNS]));
      model.regs[REG_LEARN_DROPS] = drops;
      model.regs[REG_LEARNS]      = learns;
      check_counters();
    endtask

    // ==========================================================================
    // Verdict
    // ==========================================================================
    static task finish_run();
      latency_verdict();
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $finish;
    endtask

  endclass

  // ==========================================================================
  // Processes
  // ==========================================================================
  initial begin : core_clock
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk    = 1'b0;
    strobe = 1'b0;
    cycle  = 0;
    #(period_ns);
    forever begin
      clk   = 1'b1;
      cycle = cycle + 1;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 4.0);
      strobe = 1'b1;
      #(period_ns / 4.0);
      strobe = 1'b0;
    end
  end

  initial begin : reference_clock
    ref_clk = 1'b0;
    forever begin
      #3.2;
      ref_clk = ~ref_clk;
    end
  end

  // Inputs change at the falling edge, outputs are sampled a quarter period
  // before the rising edge, so zero-delay netlists see no race.
  always @(negedge clk) begin
    ingress_beat eth_beat_next;
    ingress_beat ib_beat_next;
    eth_beat_next = bench::drive_eth_rx();
    ib_beat_next  = bench::drive_ib_rx();
    eth_rx_tvalid = eth_beat_next.valid;
    eth_rx_tdata  = eth_beat_next.data;
    eth_rx_tkeep  = eth_beat_next.keep;
    eth_rx_tlast  = eth_beat_next.last;
    eth_rx_tuser  = eth_beat_next.user;
    ib_rx_tvalid  = ib_beat_next.valid;
    ib_rx_tdata   = ib_beat_next.data;
    ib_rx_tkeep   = ib_beat_next.keep;
    ib_rx_tlast   = ib_beat_next.last;
    ib_tx_tready  = bench::next_ready(ib_ready);
    eth_tx_tready = bench::next_ready(eth_ready);
    test_mode     = test_mode_want;
  end

  always @(reset_change) begin
    rst_n     = rst_n_want;
    ref_rst_n = ref_rst_n_want;
  end

  always @(posedge strobe) begin
    model.now = cycle + 1;
    bench::track_reset();
    bench::check_ingress();
    bench::track_disturbance();
    if (trace)
      bench::trace_ports();
    if (judging) begin
      bench::monitor_ib_tx();
      bench::monitor_eth_tx();
    end
    bench::accept_eth_rx();
    bench::accept_ib_rx();
  end

  initial begin : main
    errors            = 0;
    rng               = 32'h2545F491;
    judging           = 1'b0;
    in_reset          = 1'b0;
    reset_window      = 1'b0;
    reset_fall_pending = 1'b0;
    reset_fall_cycle  = 0;
    reset_rise_cycle  = 0;
    reset_ready_failed = 1'b0;
    unsynced_learns   = 0;
    eth_reset_beats   = 0;
    ib_reset_beats    = 0;
    eth_cut_beats     = '{default: 0};
    ib_cut_beats      = '{default: 0};
    trace             = $test$plusargs("trace");
    next_tag          = 8'h10;
    request_psn       = 24'h000100;
    eth_item          = null;
    ib_item           = null;
    eth_beat          = 0;
    ib_beat           = 0;
    eth_presenting    = 1'b0;
    ib_presenting     = 1'b0;
    eth_idle_percent  = 0;
    ib_idle_percent   = 0;
    eth_accepts       = 0;
    ib_accepts        = 0;
    ib_in_packet      = 1'b0;
    ib_unexpected     = 1'b0;
    ib_beat_count     = 0;
    ib_want_bad       = 1'b0;
    ib_close_pending  = 1'b0;
    ib_stalled        = 1'b0;
    ib_closings       = 0;
    ib_disturbed_edge = 0;
    latency_frames    = 0;
    latency_worst     = 0;
    latency_over      = 0;
    eth_in_frame      = 1'b0;
    eth_unexpected    = 1'b0;
    eth_beat_count    = 0;
    eth_close_pending = 1'b0;
    eth_stalled       = 1'b0;
    eth_closings      = 0;
    volatile_on       = 1'b0;
    volatile_key      = '0;
    volatile_last     = 0;
    eth_ready_low_cycles = 0;
    ib_ready_low_cycles  = 0;
    eth_first_edge    = -1;
    ib_first_edge     = -1;
    eth_last_accept   = -1;
    ib_last_accept    = -1;
    ib_stale_data     = 0;
    drivers_paused    = 1'b0;
    background_on     = 1'b0;
    requests_on       = 1'b0;
    requests_running  = 1'b0;
    ib_stale_responses = 0;
    eth_stale_frames  = 0;
    ib_current_response = null;
    eth_current       = null;
    ib_held_data      = '0;
    ib_held_keep      = '0;
    ib_held_last      = 1'b0;
    ib_held_user      = 1'b0;
    eth_held_data     = '0;
    eth_held_keep     = '0;
    eth_held_last     = 1'b0;
    eth_held_user     = 1'b0;
    model             = new();
    ib_ready          = new();
    eth_ready         = new();
    ib_ready.percent  = 100;
    eth_ready.percent = 100;
    ib_ready.stalled  = 1'b0;
    eth_ready.stalled = 1'b0;
    ib_ready.run      = 0;
    eth_ready.run     = 0;
    ib_ready.state    = 1'b1;
    eth_ready.state   = 1'b1;
    ib_ready.longest_run  = 1;
    eth_ready.longest_run = 1;

    rst_n          = 1'b1;
    ref_rst_n      = 1'b1;
    rst_n_want     = 1'b1;
    ref_rst_n_want = 1'b1;
    test_mode      = 1'b0;
    test_mode_want = 1'b0;
    scan_en       = 1'b0;
    scan_in       = 16'd0;
    eth_rx_tvalid = 1'b0;
    eth_rx_tdata  = '0;
    eth_rx_tkeep  = '0;
    eth_rx_tuser  = '0;
    eth_rx_tlast  = 1'b0;
    ib_rx_tvalid  = 1'b0;
    ib_rx_tdata   = '0;
    ib_rx_tkeep   = '0;
    ib_rx_tlast   = 1'b0;
    ib_tx_tready  = 1'b0;
    eth_tx_tready = 1'b0;

    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", rng));
    if (rng == 0)
      rng = 32'h2545F491;

    // Watchdog at about twice the length of each run
    case (test_name)
      "backpressure": watchdog_ns = 40000;
      "learn_age":    watchdog_ns = 150000;
      "learn_queue":  watchdog_ns = 500000;
      "mgmt":         watchdog_ns = 250000;
      "reset_ref",
      "table_load",
      "table_order":  watchdog_ns = 60000;
      default:        watchdog_ns = 30000;
    endcase
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    fork
      begin
        #(watchdog_ns * 1.0);
        bench::fail("watchdog expired");
        bench::finish_run();
      end
    join_none

    bench::self_test();
    case (test_name)
      "workload":      bench::run_workload();
      "sizes":         bench::run_sizes();
      "flood":         bench::run_flood();
      "learn_age":     bench::run_learn_age();
      "mgmt":          bench::run_mgmt();
      "errors":        bench::run_errors();
      "backpressure":  bench::run_backpressure();
      "learn_queue":   bench::run_learn_queue();
      "reset_core":    bench::run_reset_core();
      "reset_ref":     bench::run_reset_ref();
      "table_order":   bench::run_table_order();
      "table_load":    bench::run_table_load();
      "counter_clear": bench::run_counter_clear();
      "station_moves": bench::run_station_moves();
      default:         bench::fail({"unknown test ", test_name});
    endcase
    bench::finish_run();
  end

endmodule
