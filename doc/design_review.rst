===============================================
EoIB Gateway Forwarding Slice: Design Review
===============================================

The plan was reviewed before design work by working concrete cases through it
and recomputing its budgets. Every fault was shown with a failing case, and the
plan was corrected for each. Rows R1 to R12 come from the first review and
rows S1 to S4 from a second review of the corrected plan. The faults are listed
in the following table, with the bench run or flow check that must fail
without the fix.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 42 8 30 15

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Indexes 0x005 and 0x105 share age word 0x05, which has no write mask.
       Two learns in flight each write back their own copy of the word, so
       the first learn's counter is lost. An aging step meets a learn the
       same way.
     - serious
     - At most one engine operation in flight per age address (index bits
       7:0).
     - ``table_order``
   * - R2
     - The latency count left out the macros' address registers and ran from
       capture to capture. Counted at the pins, the planned stages gave 10
       cycles with no margin.
     - serious
     - Count taken edge to edge at the pins, header fields formed in the
       select stage, buffer bypass moved in front of the ``ib_tx_`` port
       register. Eight stages.
     - ``workload``
   * - R3
     - A lookup, a learn read and a learn write filled all three bank cycles
       of a slot. Any aging or management access then grew the learn backlog
       until learns dropped, and frames to unlearned hosts flooded at five
       beats.
     - serious
     - Each bank half arbitrated on its own, a refresh writes only the age
       bank, and duplicate learns are discarded before the queue.
     - ``workload``
   * - R4
     - The ``tuser`` length and ``tlast`` were not reconciled. A 9,000-byte
       frame overflows the 11-bit PktLen, and a late ``tlast`` leaves beats
       without a header. The ``ib_tx_`` buffer, which rebuilds ``tlast`` from
       PktLen, then misframes every later packet.
     - serious
     - Frames above ``MAX_FRAME`` (at most 4,092 bytes) or below 14 bytes are
       dropped and counted. A frame whose ``tlast`` disagrees with its length
       is forced to that length and marked bad.
     - ``errors``
   * - R5
     - A mid-traffic ``rst_n`` cut an egress frame, which was joined
       downstream to the next frame with a good FCS. An ingress ``tready``
       from a synchronously reset flop stayed high in the cycle in which the
       reset arrived, so the MAC counted a beat that was lost.
     - serious
     - Ingress ``tready`` falls with the synchronized reset, in the cycle in
       which the logic behind it enters reset (S2). A beat taken in the two
       cycles before belongs to a frame that the reset cuts, like every beat
       in flight. After a reset each egress sends one closing beat with
       ``tlast`` and ``tuser[0]``. ``ib_tx_tuser[0]`` added.
     - ``reset_core``
   * - R6
     - The age and hub banks did not fit in the north row. Their pins faced
       the back of a neighbouring bank, and with a channel the row was 374 um
       in a core that could be 372 um wide.
     - serious
     - Both banks moved to the centre under the north row, pins facing
       ``table_engine``. The north row holds ways 0 to 5, 260.6 um wide at
       the chosen 6 ways.
     - Floorplan run, CI floorplan check
   * - R7
     - The outline was fixed at the first synthesis, before ``WAYS`` was
       settled. At 6 ways the same outline gives 44% utilization, not 52%.
     - serious
     - Outline recomputed from each synthesis until ``WAYS`` is settled and
       fixed at RTL freeze. Macros placed by query from the core size. With
       ``WAYS`` at 6 the outline is sized from the 6-way netlist.
     - Floorplan run, CI floorplan check of utilization
   * - R8
     - A synchronous reset on every register costs 3,500 to 7,500 cells,
       because no ASAP7 flop has one. Gated registers never see it, so
       outputs stay unknown after reset.
     - minor
     - Only control registers are reset, and they are not clock-gated. Beat
       data needs no reset.
     - Four-state simulation after reset
   * - R9
     - An unconfigured hub floods with DLID 0, P_Key 0 and Q_Key 0 after every
       reset.
     - minor
     - A hub whose multicast LID is 0 is disabled. Its frames are dropped and
       counted.
     - ``flood``
   * - R10
     - Throughput stated for "a 64-byte frame" hid that lengths just above 60
       take four beats on ``ib_tx_``.
     - minor
     - Throughput stated for ``tuser`` length 60. The four-beat lengths and
       those held back at line rate are listed in the specification.
     - ``workload``
   * - R11
     - A reset of ``ref_clk`` alone can add one aging tick, when the toggle
       flop returns to 0.
     - minor
     - None. The extra tick brings the next aging step forward by 102.4 ns.
       It is stated as the behaviour.
     - ``reset_ref``
   * - R12
     - The south signal count was 1,187, not 1,188.
     - minor
     - Corrected with ``ib_tx_tuser[0]``.
     - Pin check of the CI floorplan script
   * - S1
     - The packet buffers kept only data bits. A packet marked bad that went
       through the banks left as good, and an overlong ``ib_rx_`` packet cut
       to its PktLen could pass its ICRC and be learned.
     - serious
     - A bad bit for each buffer address, in flip-flops, returned with the
       last beat.
     - ``errors``
   * - S2
     - The asynchronous reset reached ``tready`` and the D logic of the
       control registers untimed, so an adapter flop could see a beat both
       accepted and refused.
     - serious
     - The captured reset passes two more plain flops. Control resets and
       ``tready`` gates both use that output, timed as an ordinary ``clk``
       path.
     - ``reset_core``, timing in mode ``func``
   * - S3
     - Discarding a learn equal to any queued one kept an old location of a
       moving station. With learns of A at LID 5, then 9, then 5 again, the
       third equalled the first and was discarded, so the table ended at
       LID 9.
     - serious
     - A learn is discarded only when equal to the newest queued or executing
       operation for the same key.
     - ``learn_queue``
   * - S4
     - A management write by way could place a key that a learn had already
       put in another way, and lookups then found two hits.
     - serious
     - Management writes go by key, with the way chosen as for a learn, in
       one engine operation.
     - ``mgmt``

Two further faults were found by the bench after the reviews, when both
directions first ran together. They changed the plan's bank arbitration and
buffer behaviour, and are listed in the following table with their fixes.
No independent review of these two changes has been made.

.. list-table:: Faults found by the bench
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - No.
     - Finding and failing case
     - Severity
     - Fix
     - Test or run
   * - B1
     - Each decapsulator hub read met an encapsulator lookup on the hub bank
       and waited a cycle. The wait pushed an ``ib_rx_`` beat into the
       buffer's banks, and draining them cost three cycles, so the
       decapsulator ran at one frame every six cycles.
     - serious
     - A hub read takes the hub bank ahead of a new lookup, whose hub entry
       is read one cycle later into its result register.
     - ``workload``
   * - B2
     - With the decapsulator at full rate, two-beat packets brought learns
       every 2.5 cycles, faster than the engine applies them, and learns
       were dropped.
     - minor
     - The ``ib_rx_`` buffer starts at most one packet every three cycles.
     - ``table_order``, ``learn_queue``

The reviews could not check the bank clock skew against the way result
registers, the strap pitches against the 10 um channels, the minimum port
delays or the port adapter's bit order. These are settled in the design, and
the timing, power-grid and floorplan runs show them.

A later review of the RTL at its freeze worked further cases through the
design and found the faults in the following table. Each has a bench run that
fails on the frozen RTL and passes on the fixed one, and the figures before
and after the fix come from those runs.

.. list-table:: Faults found at the RTL freeze
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - L1
     - The table engine takes three cycles for every operation, and at full
       rate learns also come every three cycles. An aging step or a
       management operation is then never made up while traffic lasts. With
       a new source on every packet in both directions at length 60,
       ``AGE_PERIOD`` 1 and a management request every 150 to 250 cycles, the
       queue is full after about 800 cycles and learns are dropped.
     - serious
     - Two operations in flight on different age addresses. The next read
       issues while the oldest compares or waits to write, reads take the
       banks ahead of a waiting write, and the waiting decision is held in
       registers. Hub operations run alone. A stage register feeds the queue.
       ``LEARN_DROPS`` 22 before, 0 after. Answers within 39 of a 43-cycle
       bound before (idle 16), within 20 of 45 after (idle 18). A learn that
       writes a new entry in the lookups' half still fills it, so the
       ``learn_queue`` burst places 163 of 200 (155 before)
     - ``table_load``: ``LEARN_DROPS`` must stay 0, and management answers
       must come within the idle answer time plus 27 cycles (a full queue of
       eight operations and one packet ahead on ``ib_tx_``)
   * - L2
     - Back-to-back flooded packets with a GRH, five beats each at length 60,
       take eight cycles each at ``ib_rx_`` and on ``eth_tx_``, not the
       max(3, 5) cycles of the specification, section 4.1.
     - serious
     - A middle register between the hub request and the route register, so
       the hub entry arrives with the beat. ICRC check fed from it, three
       hub responses queued, two skid entries. 8.000 cycles per packet
       before, 5.000 after. A beat now takes at least 6 cycles from
       ``ib_rx_`` to ``eth_tx_``, 5 before (port traces of ``sizes``), which
       the specification does not limit
     - ``flood``: FIGURE ``decap_grh_cycles_per_packet`` and
       ``decap_grh_cycles_per_frame``, limit 5
   * - L3
     - The ``ib_rx_`` buffer spaces packet starts where it writes them, not
       where it reads them. After ``eth_tx_tready`` has been low for 384
       cycles under two-beat packets from distinct sources, the buffer drains
       them back to back and learns come faster than one a slot, so some are
       dropped.
     - minor
     - Packet starts spaced at the buffer output, one per slot. 35 of 160
       learns dropped in the drain before, none after
     - ``learn_queue``, drain window: no learn dropped, every source in the
       table
   * - L4
     - Index ``i`` holds K in way 0 and five other entries, all of age 3. With
       learn K (equal to the entry) and then learn K2 (new, same index)
       queued, a repeat learn of K is discarded. K2 then evicts K, which the
       repeat, applied in the order accepted, would have put back.
     - minor
     - A repeat flag on each queue slot. A learn is discarded only against a
       slot of equal 128 bits whose flag is set, and a later learn, write or
       delete at its index, or any aging step, clears the flag. The rule is
       restated in the interface specification, section 4.2. K lost in the
       rounds with 3 to 7 learns ahead before, kept in all eight after
     - ``learn_queue``, repeat window: K in way 0 after each of eight rounds,
       and ``LEARNS`` as the model counts it
   * - L5
     - A packet that the ``ib_rx_`` buffer forced to its PktLen and that then
       fails a header check counts in ``DECAP_DROP_HEADER`` and not in
       ``DECAP_BAD``. A packet of PktLen 8 whose ``tlast`` comes on beat 2 is
       such a case.
     - minor
     - A forced packet counts in ``DECAP_BAD`` at every finish and in no drop
       or ICRC counter, as the interface specification, section 2.4, now
       states. Counted 0 and 1 before, 1 and 0 after
     - ``errors``: the forced packet counts 1 in ``DECAP_BAD`` and 0 in
       ``DECAP_DROP_HEADER``

Some behaviour is shown at the ports only in part, or not at all. The
following table gives, for each such point, the run that shows what the ports
can show and the reason for the rest.

.. list-table:: Limits of the bench
   :header-rows: 1
   :widths: 25 75

   * - Point
     - Run, or reason why no port shows it
   * - Learn queue full
     - A burst of learns that each write a new entry in the bank half of
       every lookup keeps the engine busy in every cycle but no longer fills
       the queue (specification, section 5.4), so the 200-source burst of
       ``learn_queue`` places every learn and its case of a delete behind a
       full queue is not reached. The run's burst of station moves fills the
       queue with aging steps that clear entries in the same half. Which
       learns are dropped depends on engine cycle timing that the
       specification does not fix, so the run checks only that every learn
       was placed or counted in ``LEARN_DROPS``.
   * - Repeat-learn discard
     - A discard that follows the order of acceptance changes nothing in the
       table, and its only trace in the registers, a learn not counted in
       ``LEARN_DROPS``, needs a full queue. The repeat window of
       ``learn_queue`` shows a wrong discard in the table and in ``LEARNS``.
   * - Aging step count
     - ``learn_age`` ends with two windows, at ``AGE_PERIOD`` 8 and 13, each
       placed so that the uncertain ends of the two management writes fall
       inside one period. They must hold exactly 8 and 5 steps, each
       continuing the sweep where the last stopped. The window at 13 shows
       that the period counts ticks and not clock cycles: with the bench's
       clocks five ticks span 512 cycles, 507 of them without a tick, and 13
       divides 507, so a period counted in cycles would step 0 or at least 13
       times in it. At ``AGE_PERIOD`` 8 such a count can come out right. The
       windows at ``AGE_PERIOD`` 1 and 2 keep a margin of 2 steps, because a
       management round trip there spans a tick.
   * - Bytes past ``tkeep``
     - The interface specification, section 1, makes them zero on ``ib_tx_``
       and undefined on ``eth_tx_``. The ``ib_tx_`` beat check of the
       testbench fails the run on any byte whose ``tkeep`` bit is low and
       which is not 0x00. It looks at every beat transferred, closing beats
       included, in every run of the release and station-move benches, and
       both passed. In the twelve runs of the release bench 5,038 of the
       39,281 ``ib_tx_`` beats have such bytes, 17 of them closing beats. In
       ``workload``, ``table_order`` and ``table_load`` the closing beat is
       the only one. A copy of the RTL that set byte 31 of every short last
       beat to 0xA5 failed nine of the twelve runs on this check. The bytes past
       ``tkeep`` on ``eth_tx_`` are not checked.
   * - Clear in the cycle of an event
     - At the ports a clear that dropped the events of its own cycle reads
       like one a cycle later that kept them, so a fit of clears alone cannot
       tell the two apart. Each sweep of the clear window of ``mgmt``
       therefore places reads of the counter in the same way as its clears
       and fits the cycle up to which a read counts. ``mgmt`` applies a
       register read and a register write in the same cycle of a request
       (its execute state). The interface specification does not state this,
       and the bench takes it as given. A clear that keeps the events of its
       cycle then shares the read's boundary, and one that drops them lies
       one cycle later, which fails the run. A copy of the RTL whose counters
       restart from 0 on a clear failed all seven sweeps of the release's
       ``mgmt`` run this way, although the fit of its clears alone still
       found a cycle that met an event. A patched copy whose
       ``STATION_MOVES`` did the same failed its sweep on the ECO level.
   * - ``AGED_OUT`` cleared in the cycle of an aging step
     - No port shows when an aging step happens. The sweep therefore runs on
       the third pass of the aging sweep over a table holding one entry at
       every age address, where every step clears exactly one entry. At
       ``AGE_PERIOD`` 1 a step follows every tick, and five ticks take
       exactly 512 cycles, so the requests are placed and the steps stamped
       on a grid of that period, whose delay to the steps joins the fitted
       cycle. Reads and clears then agree on one cycle of the event line
       (30 cycles before the request on the release and 42 on the ECO
       level, whose grids start at other points), and one of eight clears
       meets a step. The sweep adds about 84,000 cycles (1.4 s) to
       ``mgmt``.
   * - Decapsulator counters cleared in the cycle of an event
     - The counters at 0x15 to 0x19 count packets on ``ib_rx_``, the port
       of the write itself. ``decap_parse`` takes each of their events at
       the end of its packet, where it also hands a request to ``mgmt``, and
       a packet behind a request waits in the route register until ``mgmt``
       takes the request. An event of these counters therefore comes at
       least two cycles before the execute cycle of a write or at least one
       cycle after it, and no stimulus makes a clear meet one. A sweep of
       the five on ``ib_rx_``, run once and not kept, showed it: with
       packets 4 to 7 cycles ahead of the request and 2 to 6 behind it, the
       clearing cycle stayed open from 3 cycles before to 2 after the
       request's first beat. The clear window checks them within its bounds
       only.
   * - ``LEARN_DROPS`` cleared in the cycle of a drop
     - A learn is dropped only while the queue is full, and which learns are
       dropped depends on engine cycle timing that the specification does
       not fix (row "Learn queue full"). The model therefore has no event
       line for drops on which a clearing cycle could be fitted. The clear
       window of ``mgmt`` sees no drop, and no run clears ``LEARN_DROPS`` in
       the cycle of one.
   * - ``STATION_MOVES`` at 2^16 and 2^32
     - The counter passes a registered carry between its halves, and a read
       adds a carry still pending. The ``learn_queue`` run of the ECO bench
       ends with 65,600 moves at the full rate of ``ib_rx_``, one every
       three cycles. It reads 65,535 after the first 65,535, and 65,536 in
       the first cycle that counts the next move, which reads behind single
       moves at growing distances find beforehand (5 cycles after the
       move's first beat). It reads 65,600 at the end. The window adds
       about 197,000 cycles, and the run takes 4 to 5 s. A copy of the patched
       RTL whose read left out the pending carry read 0 at that point, and
       one whose upper half never took the carry read 65,536 there and 64
       at the end. The wrap at 2^32 needs 4.3 x 10^9 moves, about three days
       of this simulation, and the bench forces no internal state, so the
       wrap is not tested.
   * - ``sync_bit`` first stage with its reset held off
     - The synchronized toggle then reaches ``clk`` one cycle sooner after a
       core reset, so a toggle left at 1 gives its tick one cycle sooner.
       The interface specification has the engine ignore every tick until
       the table clearing, 256 cycles long, has ended, and in
       ``test_mode`` both stages are held out of reset in either design. No
       port therefore shows the difference, and no check written from the
       specification can kill this mutant. It stays the only survivor of the
       release's mutant check.
   * - ``decap_parse`` offering header beats to ``decap_align``
     - ``decap_align`` wants no header beat, because its frame count is zero
       between packets and the flush of a GRH packet holds its input. A taken
       header beat only reloads the GRH carry, which the next GRH packet
       loads again before using it.
   * - ``decap_align`` writing a verdict entry in every cycle
     - The entry written is the next free one of a four-entry ring, which is
       read only when the ring is full. The last beat of a frame leaves only
       with its verdict and the next frame waits behind it, so at most one
       verdict is pending.
   * - ``mac_table`` taking bank 1 for every lookup
     - An engine write into bank 1 then also waits for a lookup in bank 0.
       The engine falls into step with the lookups after one lost cycle, and
       the specification fixes no cycle timing for engine operations. On the
       frozen RTL ``table_load`` drops 23 learns with it against 22 without.
   * - Hub bank enabled in every cycle
     - The idle reads reload the hub read register one cycle after each true
       read, and every reader takes that register before the reload.

For the five mutants in the last rows, every run with ``+trace`` gave the same
port transfers with the mutant as without it, ``table_load`` aside for the
``mac_table`` mutant.

Encapsulator intake
===================

The bench of release 1.2 held only isolated frames to the latency bound. The
faults in the following table were found after that release by back-to-back
streams. Each has a check in the bench that failed before the fix, and the
figures before and after come from the project bench.

.. list-table:: Faults of the encapsulator intake
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - I1
     - The intake took a first beat whenever fewer than three lookups were
       outstanding, whatever the packets already taken still needed on
       ``ib_tx_``. Eight back-to-back flooded frames of length 60 reached 14
       cycles of latency, unicast hits of length 64 reached 12.
     - serious
     - The intake keeps a count of the cycles until every admitted packet
       has left and admits a frame only when its packet can start within
       10 cycles. Worst latency 10 after the fix.
     - ``workload`` bursts; every run holds each frame to 10
   * - I2
     - Lookups came 1 to 2 cycles apart in a stream of length-14 frames,
       faster than the three-cycle slot of the bank schedule.
     - serious
     - One first beat per slot. First beats 3 cycles apart after the fix.
     - ``workload``, ``sizes``
   * - I3
     - The four-beat payload queue let the next lookup issue only after the
       current payload drained, so from length 97 a frame took one cycle
       more than ``max(3, n)`` (6.000 cycles per packet at length 98).
     - serious
     - A queue of six beats takes the next first beat early. Exactly
       ``max(3, n)`` at every length of ``sizes`` after the fix.
     - ``sizes``
   * - I4
     - Frames taken while the ``ib_tx_`` buffer drained after backpressure
       waited for the drain, up to 32 cycles in ``backpressure``.
     - serious
     - The intake stays shut while the buffer drains, and its count holds
       while ``encap_align`` cannot advance.
     - ``backpressure``, ``sizes``
   * - I5
     - The bench's latency figure came from six isolated frames, and the
       latency of its sustained window was printed but compared with
       nothing.
     - serious
     - Every frame of every run is held to 10 cycles, and the figure is the
       worst over the ``workload`` run.
     - Every run
   * - I6
     - The backlog fell in cycles in which ``encap_align`` waited for a
       payload beat that had not yet crossed ``eth_rx_``. When idle input
       cycles of a long frame met an ``ib_tx_`` stall, the banks took the
       beats written in the stall, the count ran short by those idle cycles,
       and a flooded frame taken after the drain started on ``ib_tx_`` 11
       cycles after its take with ``ib_tx_tready`` high.
     - serious
     - ``encap_align`` reports a frame that waits for a payload beat
       (``payload_wait``), and the backlog holds in that cycle as in a
       stalled one. The frame of the failing case is taken one cycle later
       and starts within 10 cycles.
     - ``backpressure``: the failing case and 40 random stretches of stalls
       and idle input cycles

Three points stay as they are. The intake decides two edges ahead of the
transfer, so a stall of ``ib_tx_`` in those two edges is not seen, and the
bound holds only when ``ib_tx_tready`` is high from the second edge before
the transfer (interface specification, section 3). With the window starting
at the transfer itself, 12 frames of ``sizes``, ``backpressure`` and
``reset_core`` missed it, up to 18 cycles. A frame taken while ``ib_tx_`` is
stalled waits for the drain and can be much later than 10 cycles. A
management response waits for the frames taken before it, which the answer
bound of the specification, section 5.4, does not derive.

Release 1.3's layout met a fault of the tree stage (F1), and release 1.4's
two faults of the flow's timing against sign-off's (F2 and F3). They are
given in the following table.

.. list-table:: Faults of the flow found at releases 1.3 and 1.4
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - F1
     - The tree stage hangs each bank on the register tree two levels above
       the nearest free leaf, and took leaves of ``ref_clk`` registers too.
       In release 1.3's placement a ``ref_clk`` register lay nearest to the
       ``ib_tx_`` buffer banks, so both banks were clocked from the
       ``ref_clk`` port (-599.6 ps of setup after the stage).
     - critical
     - Only leaves that trace through buffers to the ``clk`` port are
       taken, and the stage stops if a bank's source does not trace there.
     - "Run record: release 1.3, encapsulator intake repair", section 4
   * - F2
     - The port budgets count from the register nearest the mean clock
       arrival, which the SDC picks when it is read. The flow's stages read
       the SDC before the parasitics and load both corners, so they picked
       another register than sign-off, which reads the parasitics first and
       one corner a session. In release 1.4's first build the flow read
       +8.4 ps of hold at FF where sign-off read -8.1 ps (57 port paths).
     - serious
     - The port ECO stage times the final database at FF alone in mode
       ``func`` with the parasitics read first, which gives sign-off's
       figure, and repairs hold there. The earlier stages keep their order,
       so their port hold is an estimate.
     - "Run record: release 1.4, intake count on idle input", section 4
   * - F3
     - Nothing in the flow held the clock arrival of the registers on port
       paths to 50 ps of the mean. In release 1.4's first build 11 such
       registers were up to 67.7 ps early and one 58.2 ps late at SS.
     - serious
     - The port ECO stage moves each port register more than 31 ps from
       the mean at FF (1.38 times that at SS in that build): clock buffers
       ahead of an early one, the input net of its leaf buffer for a late
       one.
     - Same record, section 4

Station-move ECO
================

The station-move change, ``STATION_MOVES`` and register revision 0x01, was
first made on the released routed block by a gate patch, signed off as the
level ``eoib_slice_eco1``. Release 1.3 takes it into the RTL and lays the
block out again. The rows below are kept for the gate patch, whose scripts
stay in ``eco/``. The faults that the plan of the change can meet are
listed in the following table with the run or check that covers each. Rows
E5 to E9 are counting cases in which the rule of the interface
specification, section 4.2, can be misread. Each is stated there, and the
patched bench reads ``STATION_MOVES`` before and after the case.

.. list-table:: Review of the station-move ECO
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - The 34 new flops stitched into one scan chain make it 34 flops longer
       than the other fourteen ``clk`` chains, and that chain sets the shift
       length of every pattern. It also runs out to the patch and back,
       between flops of different clock arrival, so shift hold can fail.
     - serious
     - The new flops go into the existing chains two or three to a chain,
       each next to flops of its own clock-arrival bin.
     - ``eco1_scan_shift`` on the ECO netlist, and the chain lengths in the
       ECO stage's report (``eco1.rpt``)
   * - E2
     - A detailed route of the whole block took 7.0 and 16.4 ps of setup in
       the two ECOs of closure round 2 and 11.8 ps in round 3 (their run
       records), against the +5.0 ps that release 1.2 has at SS.
     - serious
     - Only the nets that the patch changed are routed, in a scratch
       database in which every kept net's wires are fixed obstructions, and no
       repair follows the route except flavour swaps, which keep every
       wire. A kept net moves only where a violation of the route, or of
       the check after it (row E10), names it and a later attempt
       releases it; the route report lists each one, and the frozen check
       counts them.
     - The run record of the level's route stage, and the ``nets_rerouted``
       goal of the level's frozen check
   * - E3
     - A copy of the changed registers' fan-in cones from the resynthesized
       netlist brings in the whole register read mux again. It undoes the
       release's repair there and removes and moves cells that ``[frozen]``
       keeps.
     - serious
     - A hand patch: the counter, a read leg for address 0x1D ahead of the
       operand register, the address decode and status terms, and the
       revision bits. The release's read mux is kept as it is.
     - The frozen check of the level (placement and clock tree, with the
       new registers and fill as the only exceptions)
   * - E4
     - A counter cleared in the cycle of one of its events keeps that event
       in the RTL, while the reference model dropped it and the interface
       specification stated neither outcome.
     - minor
     - The interface specification, section 5.2, keeps the event for every
       counter, and the model keeps it.
     - ``mgmt``, clear window: every counter cleared once in traffic within
       its bounds. The sweeps of the five encapsulator counters, ``LEARNS``
       and ``AGED_OUT`` on both levels and of ``STATION_MOVES`` on the ECO
       level must each fit one clearing cycle that meets an event, and it
       must be the cycle up to which a read placed alike counts. The
       decapsulator counters and ``LEARN_DROPS`` are in the limits of the
       bench
   * - E5
     - A ``TABLE_WRITE`` changes the LID of a learned key, and the station's
       next packet learns the old data back. Read as a station that did not
       move, it would not count.
     - minor
     - It counts, because the learn finds other data in the entry.
     - ``learn_queue``: restore after a table write counts 1, a learn equal
       to the written data 0
   * - E6
     - A data packet with SLID 0 is learned with LID 0, which is an empty
       entry.
     - minor
     - A held key counts as a move and leaves the table. An absent key does
       not count, also where it overwrites the oldest way.
     - ``learn_queue``: SLID 0 of a held key 1, of an absent key 0 and 0 at
       a full index, with table reads and lookups
   * - E7
     - A learn after aging can find its key gone, or found with a counter
       below 3 and equal data, so that it writes the age word alone.
     - minor
     - A key that aging cleared is a new key and does not count. A refresh
       with equal data counts in ``LEARNS`` and not as a move.
     - ``learn_age``: relearn of an aged-out witness 0 and of a live one 1,
       refresh after aging 1 in ``LEARNS`` and 0 in ``STATION_MOVES``
   * - E8
     - Learns that change no entry could be taken as moves: equal data, a
       new key into an empty way or by eviction, a repeat discarded before
       the queue, and a move dropped on a full queue.
     - minor
     - None of them counts. A repeat is discarded only where it would have
       found its own data in the entry.
     - ``learn_queue``: one count for a move and its repeat, none for the
       others, and in a burst with drops ``STATION_MOVES`` rises by the
       moves whose entries were read back changed. The discard itself is
       shown at the ports only in part (Limits of the bench)
   * - E9
     - A management ``TABLE_WRITE`` with other data changes an entry as a
       move does.
     - minor
     - No management operation counts: table write, delete or read.
     - ``learn_queue``: table writes of new keys and over held or learned
       entries, a read and a delete count 0
   * - E10
     - The scratch route judges no held wire against a cell or against
       another held wire, and its checker skips the corner spacing of a new
       wire to a held one shown as special wiring. The patch's cells stand
       where fill was, under kept M2 wires, and the SE pin of SDFHx1 is an
       M2 bar 1 um long, so a route with 0 violations failed sign-off: 126
       M2 shorts, 115 corner spacings, 37 LVS shorts.
     - serious
     - After each route and its import, ``check_drc`` judges the ECO
       database round the routed nets, where every wire is regular, twice
       with different grids, counting what both report (on attempt 3's
       database exactly the pairs that sign-off's routing check named). A
       violation that names a cell, lies on M1 or is a short releases the
       kept nets that it names to the next attempt; any other gets a routing
       blockage. Held wires are shown to the router as obstructions, against
       which its checker applies the corner spacing.
     - Run record of the station-move route, and "Run record: station-move
       ECO route closed", sections 2, 6 and 7; the level's routing, drc and
       lvs checks
   * - E11
     - Chains were given to the new flops by shortest detour alone, and a
       chain was kept as a last choice even where it had no gap near the
       flop's clock-arrival bin. On the clean checkout's release layout
       chain 3 took a flop of bin 22 for which it had no gap, and the
       layout stage stopped.
     - serious
     - A chain takes a flop only where it has a gap for the flop's bin. The
       capacities (two a chain, three for four of the shortest) add up to
       the flops exactly, so a flop left over takes a chain from a flop
       already placed, which moves to another of its chains.
     - "Run record: release 1.3 from a clean checkout, second part",
       section 3; the chain lengths in ``eco1.rpt`` and
       ``eco1_scan_shift``
   * - E12
     - Each new flop joined the nearest leaf of the register tree. On the
       clean checkout's release layout those leaves came 12 to 19 ps later
       at FF than the reset and response registers that launch into the
       flops' data pins through short paths, and the scan neighbours came
       earlier. The stage added 103 hold buffers, and 353 cells in all
       against the goal of 322.
     - serious
     - The new flops join leaves whose mean FF arrival lies within 15 ps
       before the median arrival of the release registers that launch into
       them. On the same layout the stage added 23 hold buffers and 267
       cells.
     - Same record, section 3; the level's goals and slack checks
