// ----------------------------------------------------------------------------
// eoib_model.sv  Transaction-level reference model of the slice
// ----------------------------------------------------------------------------
package eoib_model;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int        WAYS            = 6;
  localparam int        AGE_ADDRESSES   = 256;
  localparam int        SLOTS           = 2 * WAYS;
  localparam int        LONGEST_FRAME   = 4092;
  localparam int        SHORTEST_FRAME  = 14;
  localparam bit [23:0] MGMT_QPN        = 24'h000001;
  localparam bit [23:0] FLOOD_QPN       = 24'hFFFFFF;
  localparam bit [31:0] MGMT_QKEY       = 32'h80010000;
  localparam bit [15:0] MGMT_PKEY       = 16'hFFFF;
  localparam bit [7:0]  UD_SEND_ONLY    = 8'h64;
  localparam bit [7:0]  EOIB_SIGNATURE  = 8'hC0;
  localparam bit [7:0]  GRH_NEXT_HEADER = 8'h1B;

  // register map
  localparam bit [7:0] REG_ID                = 8'h00;
  localparam bit [7:0] REG_CONTROL           = 8'h01;
  localparam bit [7:0] REG_LOCAL_LID         = 8'h02;
  localparam bit [7:0] REG_DATA_QPN          = 8'h03;
  localparam bit [7:0] REG_MAX_FRAME         = 8'h04;
  localparam bit [7:0] REG_AGE_PERIOD        = 8'h05;
  localparam bit [7:0] REG_SL_VL             = 8'h06;
  localparam bit [7:0] REG_MGID_PREFIX       = 8'h08;
  localparam bit [7:0] REG_SGID              = 8'h0C;
  localparam bit [7:0] REG_ENCAP_PACKETS     = 8'h10;
  localparam bit [7:0] REG_ENCAP_FLOODS      = 8'h11;
  localparam bit [7:0] REG_ENCAP_DROP_LENGTH = 8'h12;
  localparam bit [7:0] REG_ENCAP_DROP_HUB    = 8'h13;
  localparam bit [7:0] REG_ENCAP_BAD         = 8'h14;
  localparam bit [7:0] REG_DECAP_FRAMES      = 8'h15;
  localparam bit [7:0] REG_DECAP_DROP_PKEY   = 8'h16;
  localparam bit [7:0] REG_DECAP_DROP_HEADER = 8'h17;
  localparam bit [7:0] REG_DECAP_ICRC_ERRORS = 8'h18;
  localparam bit [7:0] REG_DECAP_BAD         = 8'h19;
  localparam bit [7:0] REG_LEARNS            = 8'h1A;
  localparam bit [7:0] REG_LEARN_DROPS       = 8'h1B;
  localparam bit [7:0] REG_AGED_OUT          = 8'h1C;
  localparam bit [7:0] REG_STATION_MOVES     = 8'h1D;

  // management opcodes and status
  localparam bit [7:0] OP_REG_READ     = 8'h01;
  localparam bit [7:0] OP_REG_WRITE    = 8'h02;
  localparam bit [7:0] OP_TABLE_WRITE  = 8'h03;
  localparam bit [7:0] OP_TABLE_DELETE = 8'h04;
  localparam bit [7:0] OP_TABLE_READ   = 8'h05;
  localparam bit [7:0] OP_HUB_WRITE    = 8'h06;
  localparam bit [7:0] OP_HUB_READ     = 8'h07;

  localparam bit [7:0] STATUS_DONE      = 8'd0;
  localparam bit [7:0] STATUS_NOT_FOUND = 8'd1;
  localparam bit [7:0] STATUS_BAD       = 8'd2;

  // outcomes of a packet on ib_rx
  localparam int DECAP_DATA        = 0;
  localparam int DECAP_REQUEST     = 1;
  localparam int DECAP_REQUEST_BAD = 2;
  localparam int DECAP_HEADER_DROP = 3;
  localparam int DECAP_PKEY_DROP   = 4;

  typedef byte unsigned bytes_t[$];

  typedef struct packed {
    bit [3:0]   vl;
    bit [3:0]   lver;
    bit [3:0]   sl;
    bit [1:0]   lnh;
    bit [15:0]  dlid;
    bit [15:0]  slid;
    bit [3:0]   ipver;
    bit [7:0]   tclass;
    bit [19:0]  flow;
    bit [7:0]   next_header;
    bit [7:0]   hop_limit;
    bit [127:0] sgid;
    bit [127:0] dgid;
    bit [7:0]   opcode;
    bit         solicited;
    bit         migration;
    bit [3:0]   tver;
    bit [15:0]  pkey;
    bit [7:0]   reserved;
    bit [23:0]  destqp;
    bit         ack;
    bit [23:0]  psn;
    bit [31:0]  qkey;
    bit [23:0]  srcqp;
    bit [31:0]  word;
  } ib_header;

  typedef struct packed {
    bit        hit;
    bit [15:0] lid;
    bit [23:0] qpn;
    bit [31:0] qkey;
  } lookup_result;

  // A counter event as the model counts it, stamped with the edge of the
  // port transfer that the model takes it from
  typedef struct {
    bit [7:0] address;
    int       amount;
    longint   stamp;
  } counter_event;

  typedef counter_event event_line[$];

  // One age address: slot 2w+b holds way w of bank b, as in the age word.
  typedef struct {
    bit [127:0] entry [SLOTS];
    bit [1:0]   age   [SLOTS];
    bit         known [SLOTS];
  } age_slice;

  // ==========================================================================
  // Packet formats and table placement
  // ==========================================================================
  virtual class eoib_format;

    // ==========================================================================
    // Byte helpers
    // ==========================================================================
    static function void push_bytes(ref bytes_t q, input bit [127:0] value, input int count);
      for (int i = count - 1; i >= 0; i--)
        q.push_back(value[8*i +: 8]);
    endfunction

    static function bit [127:0] get_bytes(bytes_t q, int offset, int count);
      bit [127:0] value = '0;
      for (int i = 0; i < count; i++)
        value = {value[119:0], (offset + i < q.size()) ? q[offset + i] : 8'h00};
      return value;
    endfunction

    static function bit [255:0] beat_of(bytes_t q, int beat);
      bit [255:0] data = '0;
      for (int i = 0; i < 32; i++)
        if (32 * beat + i < q.size())
          data[8*i +: 8] = q[32 * beat + i];
      return data;
    endfunction

    static function int beats_of(int length);
      return (length + 31) / 32;
    endfunction

    static function bit [8:0] fold_index(bit [55:0] k);
      return k[8:0] ^ k[17:9] ^ k[26:18] ^ k[35:27] ^ k[44:36] ^ k[53:45] ^ {7'b0, k[55:54]};
    endfunction

    // Low nine MAC bits chosen so that {hub, mac} folds to the wanted index.
    static function bit [47:0] mac_for_index(bit [7:0] hub, bit [47:0] mac, bit [8:0] index);
      bit [55:0] key = {hub, mac[47:9], 9'd0};
      mac[8:0] = index ^ fold_index(key);
      return mac;
    endfunction

    // ==========================================================================
    // CRC and ICRC
    // ==========================================================================
    static function bit [31:0] crc32(bytes_t data);
      bit [31:0] crc = 32'hFFFFFFFF;
      foreach (data[i]) begin
        crc = crc ^ {24'd0, data[i]};
        for (int b = 0; b < 8; b++)
          crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
      end
      return ~crc;
    endfunction

    static function bit [31:0] icrc_of(bytes_t packet, int length);
      bytes_t masked;
      int     bth;
      for (int i = 0; i < length; i++)
        masked.push_back((i < packet.size()) ? packet[i] : 8'h00);
      bth = (masked.size() > 1 && masked[1][1:0] == 2'd3) ? 48 : 8;
      if (masked.size() > 0)
        masked[0] = masked[0] | 8'hF0;
      if (bth == 48 && masked.size() > 15) begin
        masked[8]  = masked[8] | 8'h0F;
        masked[9]  = 8'hFF;
        masked[10] = 8'hFF;
        masked[11] = 8'hFF;
        masked[15] = 8'hFF;
      end
      if (masked.size() > bth + 4)
        masked[bth + 4] = 8'hFF;
      return crc32(masked);
    endfunction

    static function void append_icrc(ref bytes_t packet);
      bit [31:0] crc = icrc_of(packet, packet.size());
      for (int i = 0; i < 4; i++)
        packet.push_back(crc[8*i +: 8]);
    endfunction

    static function bytes_t reseal(bytes_t packet);
      bytes_t body = packet[0 : packet.size() - 5];
      append_icrc(body);
      return body;
    endfunction

    static function bit icrc_good(bytes_t packet);
      bit [31:0] crc;
      int        n = packet.size();
      if (n < 8)
        return 0;
      crc = icrc_of(packet, n - 4);
      return {packet[n-1], packet[n-2], packet[n-3], packet[n-4]} == crc;
    endfunction

    // ==========================================================================
    // Packet building
    // ==========================================================================
    static function ib_header new_header();
      ib_header h = '0;
      h.lnh         = 2'd2;
      h.ipver       = 4'd6;
      h.next_header = GRH_NEXT_HEADER;
      h.hop_limit   = 8'hFF;
      h.opcode      = UD_SEND_ONLY;
      return h;
    endfunction

    // LRH, optional GRH, BTH, DETH, the word, then body, pad and ICRC.
    static function bytes_t build_packet(ib_header h, bytes_t body);
      bytes_t    p;
      bit        grh     = (h.lnh == 2'd3);
      int        pad     = (4 - body.size() % 4) % 4;
      int        total   = 8 + (grh ? 40 : 0) + 12 + 8 + 4 + body.size() + pad + 4;
      bit [10:0] pktlen  = total / 4;

      p.push_back({h.vl, h.lver});
      p.push_back({h.sl, 2'b00, h.lnh});
      push_bytes(p, h.dlid, 2);
      push_bytes(p, {5'd0, pktlen}, 2);
      push_bytes(p, h.slid, 2);

      if (grh) begin
        p.push_back({h.ipver, h.tclass[7:4]});
        p.push_back({h.tclass[3:0], h.flow[19:16]});
        push_bytes(p, h.flow[15:0], 2);
        push_bytes(p, total - 48, 2);
        p.push_back(h.next_header);
        p.push_back(h.hop_limit);
        push_bytes(p, h.sgid, 16);
        push_bytes(p, h.dgid, 16);
      end

      p.push_back(h.opcode);
      p.push_back({h.solicited, h.migration, 2'(pad), h.tver});
      push_bytes(p, h.pkey, 2);
      p.push_back(h.reserved);
      push_bytes(p, h.destqp, 3);
      p.push_back({h.ack, 7'd0});
      push_bytes(p, h.psn, 3);

      push_bytes(p, h.qkey, 4);
      p.push_back(8'h00);
      push_bytes(p, h.srcqp, 3);

      push_bytes(p, h.word, 4);
      foreach (body[i])
        p.push_back(body[i]);
      for (int i = 0; i < pad; i++)
        p.push_back(8'h00);
      append_icrc(p);
      return p;
    endfunction

    // ==========================================================================
    // Table slices
    // ==========================================================================

    static function bit [127:0] make_entry(bit [55:0] key, bit [15:0] lid, bit [23:0] qpn, bit [31:0] qkey);
      return {key, lid, qpn, qkey};
    endfunction

    static function bit holds(bit [127:0] entry, bit [55:0] key);
      return entry[71:56] != 16'd0 && entry[127:72] == key;
    endfunction

    static function int find_way(age_slice s, bit bank, bit [55:0] key);
      for (int w = 0; w < WAYS; w++)
        if (holds(s.entry[2*w + bank], key))
          return w;
      return -1;
    endfunction

    // A learn that finds its key with another LID, QPN or Q_Key
    static function bit station_move(age_slice s, bit bank, bit [127:0] entry);
      int way = find_way(s, bank, entry[127:72]);
      return way >= 0 && s.entry[2*way + bank] != entry;
    endfunction

    // Placement of a learn or a management write. Returns the way.
    static function int slice_place(inout age_slice s, input bit bank, input bit [127:0] entry,
                                       output bit wrote_entry, output bit wrote_age);
      int way = find_way(s, bank, entry[127:72]);
      int slot;

      if (way < 0)
        for (int w = WAYS - 1; w >= 0; w--)
          if (s.entry[2*w + bank][71:56] == 16'd0)
            way = w;

      if (way < 0) begin
        way = 0;
        for (int w = 1; w < WAYS; w++)
          if (s.age[2*w + bank] < s.age[2*way + bank])
            way = w;
      end

      slot        = 2 * way + bank;
      wrote_entry = s.entry[slot] != entry || !holds(s.entry[slot], entry[127:72]);
      wrote_age   = !(s.known[slot] && s.age[slot] == 2'd3);
      s.entry[slot] = entry;
      s.age[slot]   = 2'd3;
      s.known[slot] = 1'b1;
      return way;
    endfunction

    // A delete leaves the counter of the slot undefined.
    static function int slice_remove(inout age_slice s, input bit bank, input bit [55:0] key);
      int way = find_way(s, bank, key);
      if (way >= 0) begin
        s.entry[2*way + bank] = '0;
        s.known[2*way + bank] = 1'b0;
      end
      return way;
    endfunction

    static function int slice_step(inout age_slice s, output bit uncertain);
      int cleared = 0;
      uncertain = 1'b0;
      for (int i = 0; i < SLOTS; i++) begin
        if (!s.known[i]) begin
          uncertain = 1'b1;
          continue;
        end
        if (s.age[i] != 2'd0) begin
          s.age[i] = s.age[i] - 2'd1;
          if (s.age[i] == 2'd0) begin
            s.entry[i] = '0;
            cleared++;
          end
        end
      end
      return cleared;
    endfunction

    static function bit slices_equal(age_slice a, age_slice b);
      for (int i = 0; i < SLOTS; i++) begin
        if (a.entry[i] != b.entry[i])
          return 0;
        if (a.known[i] && b.known[i] && a.age[i] != b.age[i])
          return 0;
      end
      return 1;
    endfunction

  endclass

  // ==========================================================================
  // Records passed to the testbench
  // ==========================================================================
  class packet_image;
    bytes_t bytes;
  endclass

  // A data frame accepted on eth_rx, waiting for its packet on ib_tx
  class encap_frame;
    bytes_t       payload;
    bit [7:0]     hub;
    bit           bad;
    bit [63:0]    hub_entry;
    bit [15:0]    local_lid;
    bit [23:0]    data_qpn;
    bit [7:0]     sl_vl;
    bit [63:0]    mgid_prefix;
    bit [127:0]   sgid;
    lookup_result options[$];
    longint       accept_cycle;
    int           version_key;
  endclass

  // An expected management response
  class response_expect;
    packet_image candidates[$];
    byte unsigned care[$];
    bit          capture;
    bit [7:0]    tag;
    bit [7:0]    opcode;
  endclass

  class decap_outcome;
    int             kind;
    bytes_t         frame;
    bit             bad;
    bit             forced;
    bit             learn;
    bit [55:0]      learn_key;
    bit [15:0]      learn_lid;
    bit [23:0]      learn_qpn;
    bit [31:0]      learn_qkey;
    response_expect response;
  endclass

  // A learn kept aside while the model cannot know its fate
  class learn_record;
    bit [55:0] key;
    bit [15:0] lid;
    bit [23:0] qpn;
    bit [31:0] qkey;
  endclass

  // ==========================================================================
  // Slice state
  // ==========================================================================
  class eoib_reference extends eoib_format;
    age_slice    slices [AGE_ADDRESSES];
    bit [63:0]   hubs   [256];
    bit [31:0]   regs   [256];
    bit [23:0]   data_count;
    int          age_pointer;
    bit          defer_learns;
    learn_record deferred [$];
    bit          aging_uncertain;
    longint      now;
    bit          logging;
    event_line   events;

    function new();
      reset();
    endfunction

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------
    function void reset();
      foreach (slices[a])
        for (int i = 0; i < SLOTS; i++) begin
          slices[a].entry[i] = '0;
          slices[a].age[i]   = 2'd0;
          slices[a].known[i] = 1'b1;
        end
      foreach (hubs[h])
        hubs[h] = '0;
      foreach (regs[r])
        regs[r] = '0;
      regs[REG_ID]          = {16'hE01B, 8'(WAYS), 8'h01};
      regs[REG_CONTROL]     = 32'h00000003;
      regs[REG_DATA_QPN]    = 32'h00000002;
      regs[REG_MAX_FRAME]   = 32'h000005EA;
      regs[REG_AGE_PERIOD]  = 32'h00010000;
      regs[REG_MGID_PREFIX] = 32'hFF12401B;
      data_count      = '0;
      age_pointer     = 0;
      defer_learns    = 1'b0;
      aging_uncertain = 1'b0;
      logging         = 1'b0;
      deferred.delete();
      events.delete();
    endfunction

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------
    static function bit listed(bit [7:0] a);
      return a <= 8'h06 || a == 8'h08 || a == 8'h09 || (a >= 8'h0C && a <= 8'h1D);
    endfunction

    static function bit counter(bit [7:0] a);
      return a >= 8'h10 && a <= 8'h1D;
    endfunction

    // Bits that the register map defines. Others read back unchecked.
    static function bit [31:0] defined_bits(bit [7:0] a);
      case (a)
        REG_CONTROL:    return 32'h00000003;
        REG_LOCAL_LID:  return 32'h0000FFFF;
        REG_DATA_QPN:   return 32'h00FFFFFF;
        REG_MAX_FRAME:  return 32'h00000FFF;
        REG_AGE_PERIOD: return 32'h00FFFFFF;
        REG_SL_VL:      return 32'h000000FF;
        default:        return 32'hFFFFFFFF;
      endcase
    endfunction

    function bit write_register(bit [7:0] a, bit [31:0] value);
      if (!listed(a) || a == REG_ID)
        return 0;
      if (counter(a))
        clear_counter(a);
      else if (a == REG_MAX_FRAME)
        regs[a] = (value[11:0] > 12'd4092) ? 32'd4092 : {20'd0, value[11:0]};
      else
        regs[a] = value & defined_bits(a);
      return 1;
    endfunction

    function void count(bit [7:0] a, int amount = 1);
      regs[a] = regs[a] + amount;
      if (logging && amount != 0)
        events.push_back('{address: a, amount: amount, stamp: now});
    endfunction

    // A write that clears a counter keeps the events of its own cycle, so
    // the counter restarts from their number.
    function void clear_counter(bit [7:0] a, int kept = 0);
      regs[a] = kept;
    endfunction

    // Counter a after a clear that fell in the cycle of the events stamped
    // 'clearing' on the line, with the events after it counted on top
    function bit [31:0] clear_on_line(bit [7:0] a, event_line line, longint clearing);
      int kept = 0;
      int later = 0;
      foreach (line[i])
        if (line[i].address == a) begin
          if (line[i].stamp == clearing)
            kept += line[i].amount;
          else if (line[i].stamp > clearing)
            later += line[i].amount;
        end
      clear_counter(a, kept);
      regs[a] = regs[a] + later;
      return regs[a];
    endfunction

    function bit [15:0] local_lid();
      return regs[REG_LOCAL_LID][15:0];
    endfunction

    function bit [23:0] data_qpn();
      return regs[REG_DATA_QPN][23:0];
    endfunction

    function bit [127:0] sgid();
      return {regs[REG_SGID], regs[REG_SGID + 1], regs[REG_SGID + 2], regs[REG_SGID + 3]};
    endfunction

    function bit [63:0] mgid_prefix();
      return {regs[REG_MGID_PREFIX], regs[REG_MGID_PREFIX + 1]};
    endfunction

    // ------------------------------------------------------------------------
    // Table operations
    // ------------------------------------------------------------------------
    function lookup_result lookup(bit [55:0] key);
      lookup_result r = '0;
      bit [8:0]     index = fold_index(key);
      int           way = find_way(slices[index[7:0]], index[8], key);
      if (way >= 0) begin
        bit [127:0] e = slices[index[7:0]].entry[2*way + index[8]];
        r.hit  = 1'b1;
        r.lid  = e[71:56];
        r.qpn  = e[55:32];
        r.qkey = e[31:0];
      end
      return r;
    endfunction

    function int place(bit [127:0] entry, output bit wrote);
      bit [8:0] index = fold_index(entry[127:72]);
      bit       wrote_entry;
      bit       wrote_age;
      int       way = slice_place(slices[index[7:0]], index[8], entry, wrote_entry, wrote_age);
      wrote = wrote_entry || wrote_age;
      return way;
    endfunction

    function void apply_learn(bit [55:0] key, bit [15:0] lid, bit [23:0] qpn, bit [31:0] qkey);
      bit [127:0] entry = make_entry(key, lid, qpn, qkey);
      bit [8:0]   index = fold_index(key);
      bit         wrote;
      if (station_move(slices[index[7:0]], index[8], entry))
        count(REG_STATION_MOVES);
      void'(place(entry, wrote));
      if (wrote)
        count(REG_LEARNS);
    endfunction

    function void learn(bit [55:0] key, bit [15:0] lid, bit [23:0] qpn, bit [31:0] qkey);
      if (defer_learns) begin
        learn_record r = new();
        r.key  = key;
        r.lid  = lid;
        r.qpn  = qpn;
        r.qkey = qkey;
        deferred.push_back(r);
      end
      else
        apply_learn(key, lid, qpn, qkey);
    endfunction

    function int remove(bit [55:0] key);
      bit [8:0] index = fold_index(key);
      return slice_remove(slices[index[7:0]], index[8], key);
    endfunction

    function void age_step();
      bit uncertain;
      int cleared = slice_step(slices[age_pointer], uncertain);
      if (uncertain)
        aging_uncertain = 1'b1;
      count(REG_AGED_OUT, cleared);
      age_pointer = (age_pointer + 1) % AGE_ADDRESSES;
    endfunction

    function bit [127:0] entry_at(bit [8:0] index, int way);
      return slices[index[7:0]].entry[2*way + index[8]];
    endfunction

    function bit [1:0] age_at(bit [8:0] index, int way);
      return slices[index[7:0]].age[2*way + index[8]];
    endfunction

    function bit age_known(bit [8:0] index, int way);
      return slices[index[7:0]].known[2*way + index[8]];
    endfunction

    // ------------------------------------------------------------------------
    // Encapsulation
    // ------------------------------------------------------------------------
    // Takes a frame at its first beat. Returns null when it is dropped.
    function encap_frame encap_accept(bytes_t sent, int beats, bit [21:0] user);
      encap_frame   f;
      int           length = user[13:0];
      bit [7:0]     hub = user[21:14];
      bit [47:0]    destination;
      bit [55:0]    key;
      lookup_result flood = '0;

      if (length < SHORTEST_FRAME || length > regs[REG_MAX_FRAME]) begin
        count(REG_ENCAP_DROP_LENGTH);
        return null;
      end
      if (hubs[hub][63:48] == 16'd0) begin
        count(REG_ENCAP_DROP_HUB);
        return null;
      end

      f = new();
      f.hub = hub;
      f.bad = beats != beats_of(length);
      for (int i = 0; i < length; i++)
        f.payload.push_back((i < sent.size() && i < 32 * beats) ? sent[i] : 8'h00);
      if (f.bad)
        count(REG_ENCAP_BAD);

      f.hub_entry   = hubs[hub];
      f.local_lid   = local_lid();
      f.data_qpn    = data_qpn();
      f.sl_vl       = regs[REG_SL_VL][7:0];
      f.mgid_prefix = mgid_prefix();
      f.sgid        = sgid();

      destination = get_bytes(f.payload, 0, 6);
      key = {hub, destination};
      if (destination[40])
        f.options.push_back(flood);
      else
        f.options.push_back(lookup(key));
      return f;
    endfunction

    function bytes_t encap_packet(encap_frame f, lookup_result option);
      ib_header h = new_header();
      h.vl     = f.sl_vl[3:0];
      h.sl     = f.sl_vl[7:4];
      h.slid   = f.local_lid;
      h.pkey   = f.hub_entry[47:32];
      h.psn    = data_count;
      h.srcqp  = f.data_qpn;
      h.word   = {EOIB_SIGNATURE, 16'h0000, f.hub};
      if (option.hit) begin
        h.dlid   = option.lid;
        h.destqp = option.qpn;
        h.qkey   = option.qkey;
      end
      else begin
        h.lnh    = 2'd3;
        h.dlid   = f.hub_entry[63:48];
        h.destqp = FLOOD_QPN;
        h.qkey   = f.hub_entry[31:0];
        h.sgid   = f.sgid;
        h.dgid   = {f.mgid_prefix, 56'd0, f.hub};
      end
      return build_packet(h, f.payload);
    endfunction

    // Called when the packet has started on ib_tx.
    function void encap_sent(lookup_result option);
      count(REG_ENCAP_PACKETS);
      if (!option.hit)
        count(REG_ENCAP_FLOODS);
      data_count = data_count + 24'd1;
    endfunction

    // ------------------------------------------------------------------------
    // Decapsulation
    // ------------------------------------------------------------------------
    static function bit pkey_match(bit [15:0] a, bit [15:0] b);
      return a[14:0] == b[14:0] && a[14:0] != 15'd0 && (a[15] || b[15]);
    endfunction

    // Takes a packet at its first beat, as the ib_rx buffer forces it.
    function decap_outcome decap_accept(bytes_t sent, int beats);
      decap_outcome o = new();
      bytes_t       p;
      int           pktlen = {sent[4][2:0], sent[5]};
      int           length = 4 * pktlen;
      int           need = (pktlen == 0) ? 1 : beats_of(length);
      bit           grh;
      int           bth;
      int           pad;
      int           body;
      bit [23:0]    destqp;
      bit           data;
      bit           request;
      bit           header_ok;
      bit           icrc_ok;
      bit [7:0]     hub;

      o.forced = beats != need;
      for (int i = 0; i < length; i++)
        p.push_back((i < sent.size() && i < 32 * beats) ? sent[i] : 8'h00);

      grh     = p.size() > 1 && p[1][1:0] == 2'd3;
      bth     = grh ? 48 : 8;
      destqp  = get_bytes(p, bth + 5, 3);
      pad     = get_bytes(p, bth + 1, 1) >> 4 & 3;
      body    = length - (bth + 24) - pad - 4;
      data    = destqp == data_qpn() || destqp == FLOOD_QPN;
      request = destqp == MGMT_QPN;

      header_ok = p.size() > 0 && p[0][3:0] == 4'd0;
      if (p.size() < 2 || !(p[1][1:0] == 2'd2 || grh))
        header_ok = 0;
      if (grh && (get_bytes(p, 8, 1) >> 4 != 4'd6 || get_bytes(p, 14, 1) != GRH_NEXT_HEADER))
        header_ok = 0;
      if (get_bytes(p, bth, 1) != UD_SEND_ONLY || (get_bytes(p, bth + 1, 1) & 8'h0F) != 0)
        header_ok = 0;
      if (!data && !request)
        header_ok = 0;
      if (data && (get_bytes(p, bth + 20, 1) != EOIB_SIGNATURE || body < SHORTEST_FRAME || body > LONGEST_FRAME))
        header_ok = 0;
      if (request && (body < 28 || get_bytes(p, bth + 2, 2) != MGMT_PKEY || get_bytes(p, bth + 12, 4) != MGMT_QKEY))
        header_ok = 0;

      // A forced packet counts in DECAP_BAD alone, whatever else it fails
      if (!header_ok) begin
        count(o.forced ? REG_DECAP_BAD : REG_DECAP_DROP_HEADER);
        o.kind = DECAP_HEADER_DROP;
        return o;
      end

      hub = get_bytes(p, bth + 23, 1);
      if (data && (hubs[hub][63:48] == 16'd0 || !pkey_match(get_bytes(p, bth + 2, 2), hubs[hub][47:32]))) begin
        count(o.forced ? REG_DECAP_BAD : REG_DECAP_DROP_PKEY);
        o.kind = DECAP_PKEY_DROP;
        return o;
      end

      icrc_ok = icrc_good(p);
      if (o.forced)
        count(REG_DECAP_BAD);
      else if (!icrc_ok)
        count(REG_DECAP_ICRC_ERRORS);

      if (request) begin
        if (o.forced || !icrc_ok) begin
          o.kind = DECAP_REQUEST_BAD;
          return o;
        end
        o.kind = DECAP_REQUEST;
        o.response = manage(p, bth);
        return o;
      end

      o.kind = DECAP_DATA;
      o.bad  = o.forced || !icrc_ok;
      for (int i = 0; i < body; i++)
        o.frame.push_back(p[bth + 24 + i]);
      count(REG_DECAP_FRAMES);

      if (!o.bad && !p[bth + 24 + 6][0] && regs[REG_CONTROL][0]) begin
        o.learn      = 1'b1;
        o.learn_key  = {hub, 48'(get_bytes(p, bth + 24 + 6, 6))};
        o.learn_lid  = get_bytes(p, 6, 2);
        o.learn_qpn  = get_bytes(p, bth + 17, 3);
        o.learn_qkey = get_bytes(p, bth + 12, 4);
        learn(o.learn_key, o.learn_lid, o.learn_qpn, o.learn_qkey);
      end
      return o;
    endfunction

    // ------------------------------------------------------------------------
    // Management
    // ------------------------------------------------------------------------
    function bytes_t response_packet(bit [15:0] dlid, bit [23:0] destqp, bit [23:0] psn, bit [31:0] word, bytes_t operands);
      ib_header h = new_header();
      h.vl     = regs[REG_SL_VL][3:0];
      h.sl     = regs[REG_SL_VL][7:4];
      h.dlid   = dlid;
      h.slid   = local_lid();
      h.pkey   = MGMT_PKEY;
      h.destqp = destqp;
      h.psn    = psn;
      h.qkey   = MGMT_QKEY;
      h.srcqp  = MGMT_QPN;
      h.word   = word;
      return build_packet(h, operands);
    endfunction

    function response_expect manage(bytes_t p, int bth);
      response_expect r = new();
      packet_image    image;
      bit [15:0]      slid = get_bytes(p, 6, 2);
      bit [23:0]      psn = get_bytes(p, bth + 9, 3);
      bit [23:0]      srcqp = get_bytes(p, bth + 17, 3);
      bit [7:0]       opcode = p[bth + 20];
      bit [7:0]       tag = p[bth + 21];
      bit [7:0]       status = STATUS_DONE;
      bytes_t         operands;
      byte unsigned   operand_care [28];
      bit [15:0]      old_lid = local_lid();
      bit [31:0]      old_sl_vl = regs[REG_SL_VL];
      bit             header_change = 0;
      int             base;

      for (int i = 0; i < 28; i++) begin
        operands.push_back(p[bth + 24 + i]);
        operand_care[i] = 8'hFF;
      end
      r.tag    = tag;
      r.opcode = opcode;

      case (opcode)
        OP_REG_READ: begin
          bit [7:0] a = operands[0];
          if (listed(a)) begin
            bit [31:0] mask = defined_bits(a);
            for (int i = 0; i < 4; i++) begin
              operands[4 + i] = regs[a][8*(3-i) +: 8];
              operand_care[4 + i] = mask[8*(3-i) +: 8];
            end
          end
          else
            status = STATUS_BAD;
        end

        OP_REG_WRITE: begin
          bit [7:0] a = operands[0];
          if (!write_register(a, get_bytes(operands, 4, 4)))
            status = STATUS_BAD;
          else if (a == REG_LOCAL_LID || a == REG_SL_VL)
            header_change = 1;
        end

        OP_TABLE_WRITE, OP_TABLE_DELETE: begin
          bit [127:0] entry = get_bytes(operands, 0, 16);
          bit [8:0]   index = fold_index(entry[127:72]);
          int         way;
          bit         wrote;
          if (opcode == OP_TABLE_WRITE && entry[71:56] != 16'd0)
            way = place(entry, wrote);
          else
            way = remove(entry[127:72]);
          operands[16] = {7'd0, index[8]};
          operands[17] = index[7:0];
          if (way < 0) begin
            status = STATUS_NOT_FOUND;
            operand_care[18] = 8'h00;
          end
          else
            operands[18] = way;
        end

        OP_TABLE_READ: begin
          bit [8:0] index = get_bytes(operands, 16, 2);
          int       way = operands[18];
          if (way >= WAYS)
            status = STATUS_BAD;
          else begin
            bit [127:0] entry = entry_at(index, way);
            for (int i = 0; i < 16; i++)
              operands[i] = entry[8*(15-i) +: 8];
            operands[19] = age_at(index, way);
            operand_care[19] = age_known(index, way) ? 8'hFF : 8'h00;
          end
        end

        OP_HUB_WRITE:
          hubs[operands[0]] = get_bytes(operands, 8, 8);

        OP_HUB_READ: begin
          bit [63:0] entry = hubs[operands[0]];
          for (int i = 0; i < 8; i++)
            operands[8 + i] = entry[8*(7-i) +: 8];
        end

        default:
          status = STATUS_BAD;
      endcase

      image = new();
      image.bytes = response_packet(slid, srcqp, psn, {opcode, tag, status, 8'h00}, operands);
      r.candidates.push_back(image);

      // The response of a write to LOCAL_LID or SL_VL can carry either value.
      if (header_change) begin
        bit [31:0] new_lid = regs[REG_LOCAL_LID];
        bit [31:0] new_sl_vl = regs[REG_SL_VL];
        regs[REG_LOCAL_LID] = {16'd0, old_lid};
        regs[REG_SL_VL] = old_sl_vl;
        image = new();
        image.bytes = response_packet(slid, srcqp, psn, {opcode, tag, status, 8'h00}, operands);
        r.candidates.push_back(image);
        regs[REG_LOCAL_LID] = new_lid;
        regs[REG_SL_VL] = new_sl_vl;
      end

      // An unknown operand byte leaves the ICRC to be checked from the bytes seen
      base = 32;
      for (int i = 0; i < image.bytes.size(); i++)
        r.care.push_back((i < base || i >= base + 28) ? 8'hFF : operand_care[i - base]);
      foreach (operand_care[i])
        if (operand_care[i] != 8'hFF)
          for (int k = 1; k <= 4; k++)
            r.care[image.bytes.size() - k] = 8'h00;
      return r;
    endfunction
  endclass

endpackage
