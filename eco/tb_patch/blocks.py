# ----------------------------------------------------------------------------
# blocks.py  Testbench text inserted by edit.py
# ----------------------------------------------------------------------------
STATION_MOVES = r'''    // --------------------------------------------------------------------------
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
    // LIDs in the bank half of the lookups, which fills the queue. Each
    // entry read back shows whether its learn was applied or dropped.
    static task dropped_moves(ref bit [31:0] moves);
      station      lookups [$];
      station      learners [$];
      station      moved [$];
      mgmt_request reads [$];
      bit [31:0]   drops_before;
      bit [31:0]   drops_after;
      int          applied = 0;
      int          dropped = 0;

      empty_table();
      for (int i = 0; i < 16; i++) begin
        station s = new_station(8'd1, 8500 + i, 3 + 16 * i);
        lookups.push_back(s);
        table_write(s);
      end
      for (int i = 0, index = 0; i < 160; i++) begin
        station s;
        if (index % 16 == 3)
          index++;
        s = new_station(8'd1, 8600 + i, index);
        learners.push_back(s);
        moved.push_back(moved_copy(s, s.lid ^ 16'h0800, s.qpn, s.qkey));
        post(entry_request(OP_TABLE_WRITE, s.key(), s.lid, s.qpn, s.qkey));
        while (ib_queue.size() > 6)
          @(posedge strobe);
        index++;
      end
      expect_moves(moves, 0, "table writes of 160 new keys");
      read_captured(REG_LEARN_DROPS, drops_before);

      model.defer_learns = 1'b1;
      for (int i = 0; i < 400; i++)
        send_to(lookups[i % 16], 14);
      foreach (moved[i])
        send_from(moved[i], 14);
      wait_drivers();
      quiesce();

      foreach (learners[i]) begin
        mgmt_request r = read_request(learners[i].index(), 0, 1);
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
          fail($sformatf("learner %0d at index %03x holds %032x, neither its old nor its new entry", i,
                         learners[i].index(), seen));
      end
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

'''

AGING = r'''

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
    endtask'''
