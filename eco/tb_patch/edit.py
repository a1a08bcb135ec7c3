# ----------------------------------------------------------------------------
# edit.py  Edits a tb/ copy into the station-move bench
# ----------------------------------------------------------------------------
import sys, re, os
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from blocks import STATION_MOVES, AGING
root = sys.argv[1]

def edit(path, pairs):
    s = open(path).read()
    for old, new in pairs:
        if s.count(old) != 1:
            sys.exit(f"{path}: {s.count(old)} matches for:\n{old}")
        s = s.replace(old, new)
    open(path, 'w').write(s)

# ---------------------------------------------------------------- model
edit(root + '/tb/eoib_model.sv', [
("""  localparam bit [7:0] REG_AGED_OUT          = 8'h1C;
""", """  localparam bit [7:0] REG_AGED_OUT          = 8'h1C;
  localparam bit [7:0] REG_STATION_MOVES     = 8'h1D;
"""),
("""    static function int find_way(age_slice s, bit bank, bit [55:0] key);
      for (int w = 0; w < WAYS; w++)
        if (holds(s.entry[2*w + bank], key))
          return w;
      return -1;
    endfunction
""", """    static function int find_way(age_slice s, bit bank, bit [55:0] key);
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
"""),
("""      regs[REG_ID]          = {16'hE01B, 8'(WAYS), 8'h00};""",
 """      regs[REG_ID]          = {16'hE01B, 8'(WAYS), 8'h01};"""),
("""      return a <= 8'h06 || a == 8'h08 || a == 8'h09 || (a >= 8'h0C && a <= 8'h1C);""",
 """      return a <= 8'h06 || a == 8'h08 || a == 8'h09 || (a >= 8'h0C && a <= 8'h1D);"""),
("""      return a >= 8'h10 && a <= 8'h1C;""",
 """      return a >= 8'h10 && a <= 8'h1D;"""),
("""    function void apply_learn(bit [55:0] key, bit [15:0] lid, bit [23:0] qpn, bit [31:0] qkey);
      bit wrote;
      void'(place(make_entry(key, lid, qpn, qkey), wrote));
      if (wrote)
        count(REG_LEARNS);
    endfunction""", """    function void apply_learn(bit [55:0] key, bit [15:0] lid, bit [23:0] qpn, bit [31:0] qkey);
      bit [127:0] entry = make_entry(key, lid, qpn, qkey);
      bit [8:0]   index = fold_index(key);
      bit         wrote;
      if (station_move(slices[index[7:0]], index[8], entry))
        count(REG_STATION_MOVES);
      void'(place(entry, wrote));
      if (wrote)
        count(REG_LEARNS);
    endfunction"""),
])

# ---------------------------------------------------------------- bench
tb = root + '/tb/eoib_slice_tb.sv'
edit(tb, [
# counters and registers read back
("""      quiesce();
      for (int a = REG_ENCAP_PACKETS; a <= REG_AGED_OUT; a++)
        reg_read(a, value);""", """      quiesce();
      for (int a = REG_ENCAP_PACKETS; a <= REG_STATION_MOVES; a++)
        reg_read(a, value);"""),
("""      for (int a = 0; a <= REG_AGED_OUT; a++)
        if (eoib_reference::listed(a))""", """      for (int a = 0; a <= REG_STATION_MOVES; a++)
        if (eoib_reference::listed(a))"""),
# deferred learns replayed against the observed table
("""      int       aged = 0;
      int       learns = 0;
      int       pointer = model.age_pointer;""", """      int       aged = 0;
      int       learns = 0;
      int       moves = 0;
      int       pointer = model.age_pointer;"""),
("""          int       cleared = 0;
          int       written = 0;
          bit       uncertain;""", """          int       cleared = 0;
          int       written = 0;
          int       moved = 0;
          bit       uncertain;"""),
("""              bit [8:0] index = fold_index(ops[i].key);
              bit       wrote_entry;
              bit       wrote_age;
              void'(slice_place(s, index[8], make_entry(ops[i].key, ops[i].lid, ops[i].qpn, ops[i].qkey), wrote_entry, wrote_age));""",
 """              bit [8:0]   index = fold_index(ops[i].key);
              bit         wrote_entry;
              bit         wrote_age;
              bit [127:0] entry = make_entry(ops[i].key, ops[i].lid, ops[i].qpn, ops[i].qkey);
              if (station_move(s, index[8], entry))
                moved++;
              void'(slice_place(s, index[8], entry, wrote_entry, wrote_age));"""),
("""            aged     += cleared;
            learns   += written;""", """            aged     += cleared;
            learns   += written;
            moves    += moved;"""),
("""        model.count(REG_LEARNS, learns);""", """        model.count(REG_LEARNS, learns);
        model.count(REG_STATION_MOVES, moves);"""),
# mgmt run
("""      bit [7:0]    unlisted [$] = '{8'h07, 8'h0A, 8'h0B, 8'h1D, 8'h1F, 8'h20, 8'h40, 8'h7F, 8'h80, 8'hFF};""",
 """      bit [7:0]    unlisted [$] = '{8'h07, 8'h0A, 8'h0B, 8'h1E, 8'h1F, 8'h20, 8'h40, 8'h7F, 8'h80, 8'hFF};"""),
("""      // Writing any value clears that counter alone
      for (int a = REG_ENCAP_PACKETS; a <= REG_AGED_OUT; a++) begin""", """      // Writing any value clears that counter alone
      for (int a = REG_ENCAP_PACKETS; a <= REG_STATION_MOVES; a++) begin"""),
("""        REG_AGED_OUT:          return "AGED_OUT";""", """        REG_AGED_OUT:          return "AGED_OUT";
        REG_STATION_MOVES:     return "STATION_MOVES";"""),
# clears in traffic reach the new counter
("""      for (int n = 0; n < 60 + 6 * (REG_AGED_OUT - REG_ENCAP_PACKETS + 2); n++) begin
        mixed_pair(n);
        if (n >= 60 && n % 6 == 5 && address <= REG_AGED_OUT) begin""", """      for (int n = 0; n < 60 + 6 * (REG_STATION_MOVES - REG_ENCAP_PACKETS + 2); n++) begin
        mixed_pair(n);
        if (n >= 60 && n % 6 == 5 && address <= REG_STATION_MOVES) begin"""),
("""      move_sweep(REG_LEARNS, 6);
      check_counters();
    endtask""", """      move_sweep(REG_LEARNS, 6);
      move_sweep(REG_STATION_MOVES, 6);
      check_counters();
    endtask"""),
# station moves window
("""    // --------------------------------------------------------------------------
    // errors
    // --------------------------------------------------------------------------""", STATION_MOVES + """    // --------------------------------------------------------------------------
    // errors
    // --------------------------------------------------------------------------"""),
# learn_queue ends with the window
("""        if (absent != 0)
          fail($sformatf("%0d of %0d learns missing from the table after the drain", absent, drainers.size()));
      end
      check_counters();
    endtask""", """        if (absent != 0)
          fail($sformatf("%0d of %0d learns missing from the table after the drain", absent, drainers.size()));
      end
      check_counters();

      // Station moves
      station_moves_window();
    endtask"""),
# learn_age ends with relearns after aging
("""      // Lookups of aged and live stations
      for (int i = 0; i < 16; i++)
        send_to(witnesses[(model.age_pointer + 16 * i) % 256], 60);
      check_counters();
      exact_steps();
    endtask""", """      // Lookups of aged and live stations
      for (int i = 0; i < 16; i++)
        send_to(witnesses[(model.age_pointer + 16 * i) % 256], 60);
      check_counters();
      exact_steps();
      relearn_after_aging();
    endtask""" + AGING),
# selection and watchdog
("""      "counter_clear": bench::run_counter_clear();""", """      "counter_clear": bench::run_counter_clear();
      "station_moves": bench::run_station_moves();"""),
("""      "learn_age":   watchdog_ns = 150000;""", """      "learn_age":   watchdog_ns = 150000;
      "learn_queue": watchdog_ns = 500000;"""),
])
