==============================================
EoIB Gateway Forwarding Slice: Specification
==============================================

1. Design
=========

The slice ``eoib_slice`` joins one 200 GbE MAC to the InfiniBand fabric. The
fabric I/O gateway carries eight slices, one for each 200 GbE port. Each is a
flat hardened block on ASAP7 that runs at 1.0 GHz and holds about 50,000
standard cells and 18 SRAM macros.

In the transmit direction the encapsulator takes Ethernet frames from the
MAC, looks up the destination {virtual hub, MAC} in the MAC table, and sends
each frame as an InfiniBand UD SEND packet with LRH, BTH, DETH, the EoIB
header and an ICRC. The link layer adds the VCRC. A miss or a group address
floods the frame to the hub's multicast group, with a GRH. In the receive
direction the decapsulator checks the ICRC and P_Key of every packet, strips
the headers and passes the Ethernet frame to the MAC. It also learns the
source MAC against the packet's source LID, QP and Q_Key. Configuration
arrives in-band, as packets to a management QP, and the responses leave on the
InfiniBand egress. The slice has no register bus.

Both directions carry one 64-byte frame every three cycles at the same time,
which is more than the 200 Gb/s line rate needs (section 4). Frame and packet
formats, registers and every behaviour seen at the ports are specified in
*EoIB Gateway Forwarding Slice: Interface*. The signals between units are
given in *EoIB Gateway Forwarding Slice: Microarchitecture*.

2. Data Flow and Units
======================

2.1 Units
---------

The slice has four AXI4-Stream ports of 256 data bits: ``eth_rx_`` and
``eth_tx_`` on the MAC side, ``ib_rx_`` and ``ib_tx_`` on the link side. The
encapsulator runs from ``eth_rx_`` through the lookup, the header builder, the
aligner with its ICRC generator and a packet buffer to ``ib_tx_``. The
decapsulator runs from ``ib_rx_`` through a packet buffer, the header parser
and the byte rotator with its ICRC check to ``eth_tx_``. The two directions
share the MAC table and the virtual hub table, which only ``table_engine``
writes. The units are listed in the following table, each a module in its own
file.

=================================== ==========================================================
Unit                                Function
=================================== ==========================================================
``stream_ingress``                  Port register and skid buffer of ``eth_rx_`` and ``ib_rx_``
``stream_egress``                   Port register of ``eth_tx_`` and ``ib_tx_``, closing beat
``encap_parse``                     Key and index from the first beat, lookup request
``mac_table``, ``mac_table_way``    Lookup pipeline, one way with its bank pair per instance
``table_engine``                    Learn queue, aging, initialization, management access
``age_timebase``                    ``ref_clk`` tick counter and its crossing to ``clk``
``encap_header``                    LRH, GRH, BTH, DETH and EoIB header
``encap_align``                     Payload placement, pad and ICRC insertion
``icrc_generate``, ``icrc_check``   CRC-32 over 256-bit beats, variant fields masked
``decap_parse``                     Header checks, P_Key check, management split
``decap_align``                     Byte rotator that strips headers, pad and ICRC
``packet_buffer``                   Bank pair with bypass and bad bits
``mgmt``                            Management requests, registers, counters, responses
``clock_gate``, ``sync_bit``,       Wrappers of the clock gate cell and the synchronizer
``reset_sync``                      and reset flops
``sram_256x128``, ``sram_256x64``,  Wrappers of the SRAM macros
``sram_256x32``
=================================== ==========================================================

2.2 Packet Buffers
------------------

Both buffers hold InfiniBand packets. The encapsulator's buffer sits in front
of ``ib_tx_`` and the decapsulator's behind ``ib_rx_``. Each buffer is a pair
of 256x128 banks that store one 256-bit beat per address, so it holds 256
beats (8 KiB). That is 85 packets of three beats, or one packet of the largest
frame (4,092 bytes plus 36 bytes of header and ICRC, which is 129 beats) with
room to spare.

Both banks of a pair are accessed together, so a buffer gives one beat per
cycle in total, read or write. Beats therefore bypass the banks while the
buffer is empty and its output accepts, which is the case at full throughput.
When the output stalls, beats are written to the banks, and the buffer drains
ahead of new input. The read side rebuilds ``tlast`` and ``tkeep`` from the
PktLen in the LRH. A bad bit for each of the 256 addresses is kept in
flip-flops beside the banks and returned with the last beat, so a packet
marked bad stays marked when it passes through the banks. The write side of
the ``ib_rx_`` buffer forces every packet to its PktLen, so a malformed packet
cannot misframe the ones behind it.

3. Encapsulator Pipeline
========================

Latency is counted from the clock edge that transfers the first beat on
``eth_rx_`` to the edge that transfers the first beat on ``ib_tx_``. Each
register between the pins adds one cycle, the macros' own address registers
included. The stages are given in the following table. The edge in the last
column is the one at which the stage's register is loaded with the first beat
or with the result that belongs to it.

===== ============================================================== ======
Stage Registered at its end                                          Edge
===== ============================================================== ======
1     ``eth_rx_`` port register                                      0
2     Hash and index, after arbitration (lookups win the banks)      1
3     Bank address inside each macro, key copied beside each way     2
4     Way results: bank read, bank select, compare. Hub entry        3
5     Way select, header fields from the length and the hub entry    4
6     Header merged with the delayed payload                         5
7     ICRC inserted on the last beat                                 6
8     ``ib_tx_`` port register, buffer bypass as a mux in front      7
===== ============================================================== ======

The link layer takes the first beat from the stage 8 register at edge 8, so
an isolated frame has a latency of 8 cycles against the limit of 10. The
lookup result is registered three cycles after the request, at the end of
stage 5, and the payload is delayed by the same amount to meet the header in
stage 6.

At full rate a frame can wait in stage 5 behind packets taken before it. The
intake therefore takes a first beat only when the packets ahead of it leave
``ib_tx_`` early enough for its own to start within 10 cycles, and holds
``eth_rx_tready`` low otherwise. It makes that decision two edges ahead of
the transfer, from registered state, so the bound holds for a frame when
``ib_tx_tready`` is high at every edge from the second edge before its first
beat's transfer to its packet's first beat. Idle cycles between the beats of
a frame on ``eth_rx_`` delay the packets behind it, and the intake allows for
them as for a stall of ``ib_tx_``. A stall of ``ib_tx_`` sends beats
into the buffer's banks, and the intake stays shut while they drain. While
``ib_tx_`` is stalled the intake stays open, and such frames wait for the
drain. A management response waiting for ``ib_tx_`` also shuts the intake,
and the response takes the first gap behind the frames already taken.

Every run of the bench holds each frame to 10 cycles under that condition.
The ``workload`` run also sends back-to-back bursts of eight flooded frames of
length 60, 16 unicast hits of length 64 and 40 unicast hits of length 14, and
prints the worst latency over all its frames as ``FIGURE
encap_latency_cycles``. The flooded bursts reach 10 cycles and the unicast
bursts at most 9.

This specification sets no limit on the latency of the decapsulator, whose
frames leave cut-through with the last beat held for the ICRC verdict
(interface specification, section 2.4).

4. Throughput
=============

4.1 Beats per Frame
-------------------

Without a GRH the headers (LRH 8, BTH 12, DETH 8 and EoIB 4 bytes) take 32
bytes, exactly one beat. A frame of ``tuser`` length ``L`` therefore becomes a
packet of 32 + L + pad + 4 bytes, where the pad brings ``L`` to a multiple of
four. For ``L`` = 60 (a 64-byte frame with its FCS stripped) this is
32 + 60 + 0 + 4 = 96 bytes, exactly three beats on ``ib_tx_``, while the frame
itself takes two beats on ``eth_rx_`` (32 and 28 bytes). Four beats hold up to
128 bytes, so lengths 61 to 92 take four beats on ``ib_tx_``. A flooded frame
carries 40 more bytes of GRH, so at ``L`` = 60 it takes five beats.

The lookup and the bank schedule (section 5.4) set a slot of three cycles per
frame. The intake takes at most one first beat, and so issues at most one
lookup, in each slot. Its payload queue of six beats takes the next frame's
first beat while the current payload is still queued, so the next lookup
result is ready when the current packet ends. The ``ib_rx_`` buffer starts at
most one packet per slot, so that the decapsulator asks for at most one hub
read and one learn in each. A frame whose packet has ``n`` beats therefore
takes the larger of 3 and ``n`` cycles, in both directions, while the outputs
accept. Packets of ``tuser`` lengths 14
to 28 have two beats, so a stream of them holds ``ib_rx_tready`` low part of
the time. The ``workload`` run sends unicast hits of length 60 in both
directions at once with learning on and prints ``FIGURE
encap_cycles_per_frame`` and ``FIGURE decap_cycles_per_frame``, each limited
to 3. The ``flood`` run sends back-to-back flooded packets with a GRH, five
beats each at length 60, and prints ``FIGURE decap_grh_cycles_per_packet`` at
``ib_rx_`` and ``FIGURE decap_grh_cycles_per_frame`` on ``eth_tx_``, each
limited to 5. The ``sizes`` run sends steady streams of unicast hits and of
flooded frames at lengths 14, 60, 64, 97, 98, 130, 162, 188, 700, 1,514 and
4,092, and holds each to exactly ``max(3, n)`` cycles per packet on
``ib_tx_`` after its first four packets, with first beats at least three
cycles apart.

4.2 Line Rate
-------------

At 200 Gb/s a byte lasts 0.04 ns. A 64-byte frame occupies 64 + 20 bytes on
the wire with preamble and inter-frame gap, 672 bits, so one arrives every
3.36 ns. Three cycles at 1.0 GHz take 3.00 ns, which leaves 0.36 ns (12%) in
hand and would carry 224 Gb/s.

A frame of ``tuser`` length ``L`` occupies L + 24 bytes on the wire, or
0.04 (L + 24) ns. The slice falls behind the line only when the ``n`` cycles
of a longer packet exceed that time, and ``eth_rx_tready`` is then low for
part of the time. The lengths concerned are given in the following table. No
length of 157 bytes or more is affected.

===== =================== ==========================
Beats ``tuser`` lengths   Held back at line rate
===== =================== ==========================
2, 3  14 to 60            none
4     61 to 92            61 to 75
5     93 to 124           93 to 100
6     125 to 156          125
===== =================== ==========================

The ``sizes`` run covers lengths from 14 to ``MAX_FRAME`` in both directions.

5. MAC Table
============

5.1 Organization
----------------

The table is an exact-match associative memory emulated in SRAM, in the
block-parallel organization described in S. M. Jalaleddine, "Associative
Memories and Processors: The Exact Match Paradigm", section 3.1. The memory is
divided into blocks, here the ways, and each block has its own comparator.
Within a block the index selects the one word to compare, so a search takes a
single read of every block at once and is word-parallel across the ways.
Section 4.1 of the same work gives the use made of it here, address filtering
in a LAN bridge.

The table has ``WAYS`` ways (6) of 512 entries, 3,072 entries in all. The 9-bit
index is a fold of the 56-bit key {hub, MAC}. Index bit 8 selects one of the
two 256x128 banks of each way, and bits 7:0 address it. An entry is 128 bits
(hub, MAC, LID, QPN and Q_Key), and LID 0 marks it empty. One 256x32 bank
holds a 2-bit age counter for each entry. The 12 entries that share an address
(two banks of six ways) take bits 23:0 of its word, and bits 31:24 are unused.
One 256x64 bank holds the
virtual hub table (multicast LID, P_Key and Q_Key). Field layouts and the
index function are given in the interface specification, section 4.1.

5.2 One-Cycle Path
------------------

The lookup reads every way at once. In each way the bank read, the bank select
and the 56-bit key compare complete in one cycle and end in that way's result
registers, which sit in the channel between the way's two banks. The key and
index are registered beside each way one cycle earlier, so they are settled
when the bank data arrives. The macros' clock pins are taken off the macro
tree and balanced on the register tree with the result registers that capture
their data, so no skew is budgeted between them. The budget is given in the
following table.

========================================================= ==========
Item                                                      ps
========================================================= ==========
Clock period                                              1000
Macro clock to output, 218 ps plus 10% derate             -240
Clock uncertainty (setup)                                 -30
Setup of the result register                              -50
Left for wires, bank select and compare                   680
========================================================= ==========

The 10% derate applies because the macros have only a typical view. The
remaining 680 ps carry the wire from the macro pins into the channel, a 2:1
bank select and the compare. The compare is an XNOR for each key bit and a
56-input AND. Four-input NAND and NOR cells exist only in fractional drives,
which the approved list removes (section 13), so the AND reduces through
3-input stages (56, 19, 7, 3, 1), four levels. The path is therefore six gate
levels deep, about 110 ps a level with its wire. The slack at the SS corner
comes from the sign-off timing run in mode ``func`` and is an estimate, since
it rests on the abstract macro model. The six-way select is the next cycle.

5.3 Bank Arbitration
--------------------

Lookups have priority over every other bank access. Each bank half (index bit
8) is arbitrated on its own, so an engine access runs beside a lookup in the
other half. ``table_engine`` is the only writer of the tables. It takes
learns, management operations and aging steps from one queue of eight
entries. Up to two operations are in flight, the next one reading while the
oldest compares or waits to write, but never two on the same age address
(index bits 7:0), because indexes ``i`` and ``i+256`` share one age word and
the age bank has no write mask. Hub operations run alone. The effect is that
of applying the operations one at a time in the order accepted. The rules for
learns, discards and drops are given in the interface specification, section
4.2.

5.4 Bank Bandwidth
------------------

A single-port bank gives three accesses in a three-cycle slot. At full rate
each direction brings one frame per slot, a lookup from the encapsulator and a
hub read and at most one learn from the decapsulator (section 4.1). The
accesses that each bank serves in one slot are given in the following table.

=============== ====== ======== ===== ============ ========== ==============
Bank            Lookup Hub read Learn Learn entry  Learn age  Worst case
                                read  write        write      (of 3 cycles)
=============== ====== ======== ===== ============ ========== ==============
Table half      1      0        1     1            0          3
Age bank        0      0        1     0            1          2
Hub bank        1      1        0     0            0          2
=============== ====== ======== ===== ============ ========== ==============

The worst case for a table half counts a lookup and a learn in the same half.
The entry write happens only for a new or changed entry. A refresh writes the
age word alone, and nothing when the counter is already 3, so in sustained
traffic every bank keeps at least one cycle in each slot for aging steps and
management access. A learn that exactly repeats a queued learn or write, with
no aging step and no other operation at its index accepted in between, is
discarded before the queue (interface specification, section 4.2).

The bench holds the design to two figures under the heaviest load that the
ports can bring, given in the following table. In the ``table_load`` run both
directions run at full rate at length 60, every ``ib_rx_`` packet carries a
new source, ``AGE_PERIOD`` is 1, so that an aging step follows every tick,
and a management request follows each answer after 150 to 250 cycles.
Because no period ages more often than 1, the first figure holds at any
``AGE_PERIOD``. The answer bound is the idle answer time, measured at the
start of the run, plus eight queued operations of one three-cycle slot each
and one three-beat packet ahead of the response on ``ib_tx_``. Note that a
response also waits for the frames that the intake took before it arrived
(section 3), which can be more than one packet, so the bound is a limit that
the run must meet and not a worst case derived from the design.

=================================== ===================================== ==================
Figure                              Limit                                 ``table_load``
=================================== ===================================== ==================
Learns dropped (``LEARN_DROPS``)    0                                     0
Management answer time              Idle answer time + 8 x 3 + 3 cycles   26 cycles, idle 18,
                                                                          bound 45
=================================== ===================================== ==================

A learn that writes a new entry takes the last cycle of its half when a
lookup falls there too. When every learn does so, the half is busy in all
three cycles of every slot, and the engine just keeps pace with one learn in
each slot. Such learns come only from stations not yet in the table. The
``learn_queue`` run sends a burst of 200 new sources, all in the bank half of
the lookups, and checks that every learn is placed or counted in
``LEARN_DROPS``. It places 200 and drops none. Any further operation in that
half then fills the queue. The run's burst of 480 station moves meets aging
steps that clear entries in the same half, and 8 of the moves are dropped. The same run drains the ``ib_rx_`` buffer back to back after
``eth_tx_tready`` has been low for 384 cycles, and no learn may be dropped
there.

A hub read takes the hub bank ahead of a lookup that asks for it in the same
cycle. The lookup's hub entry is then read one cycle later, straight into the
lookup result, so the lookup latency does not change. The engine takes the hub
bank only in a cycle with neither access, which leaves it one cycle in each
slot for management and initialization.

5.5 Aging
---------

The time base ticks every 16 periods of ``ref_clk``, every 102.4 ns. An aging
step comes every ``AGE_PERIOD`` ticks and visits one age address, so a sweep
of the table takes 256 steps. A learn sets a counter to 3, and the entry is
cleared at the third visit after it. At the reset value of ``AGE_PERIOD``
(65,536 ticks) a step comes every 6.71 ms and a sweep takes 1.72 s, so an idle
entry is cleared between 3.4 s and 5.2 s after its last learn. An aging step
uses one age read and one age write, and one table write in each half when it
clears entries, once in several million cycles.

6. Memories
===========

All 18 macros are the kit's abstract single-port SRAMs, each behind a wrapper.
Their clock-to-output of 218 ps comes from a typical-only view, so every
figure that rests on them is an estimate. They are listed in the following
table with their sizes from the kit's LEF and the power taken for the IR
analysis.

=================== =================== ===== =============== ========== ========== =======
Use                 Macro               Count Size (um)       Area (um2) Total      Power
                                                              each       (um2)      (mW)
=================== =================== ===== =============== ========== ========== =======
MAC table, 6 ways   ``fakeram_256x128`` 12    16.72 x 84      1,404.48   16,853.76  36
Packet buffers      ``fakeram_256x128`` 4     16.72 x 84      1,404.48   5,617.92   12
Virtual hub table   ``fakeram_256x64``  1     16.72 x 42      702.24     702.24     2
Age counters        ``fakeram7_256x32`` 1     8.36 x 42       351.12     351.12     2
Total                                   18                               23,525.04  52
=================== =================== ===== =============== ========== ========== =======

Every signal pin of a macro lies on one long edge (84 um, or 42 um for the
small banks), on M4.

7. Sizing by WAYS
=================

The number of ways (parameter ``WAYS``) moves the size most. The plan started
from 8 ways, 4,096 entries and 22 macros, and accepted 6 to 8 after trial
synthesis. Each way removed takes out two 256x128 banks, 512 entries and 4
bits of the age word. A way holds little logic besides its banks, so the
trial synthesis gave 53,246 cells at 8 ways and 51,593 at 6 (*Run record:
trial synthesis and choice of WAYS*). Six ways come nearest to the planned
50,000 placed cells, and ``WAYS`` is 6. The effect on the floorplan is given in
the following table, with the standard cells held at the planned 9,000 um2
(section 8.1). The rows for 7 and 8 ways are the alternatives that were
considered.

===== ======= ====== =========== ================= ==========
WAYS  Entries Macros Macro area  Core W x H (um)   North row
                     (um2)                         (um)
===== ======= ====== =========== ================= ==========
6     3,072   18     23,525      353.7 x 176.8     260.6
7     3,584   20     26,334      368.6 x 184.3     304.1
8     4,096   22     29,143      383.0 x 191.5     347.5
===== ======= ====== =========== ================= ==========

8. Floorplan
============

8.1 Outline
-----------

The outline is a 2:1 rectangle at 52% starting utilization, counted over the
macros and the standard cells together. The standard cells are planned at
50,000 cells of about 0.18 um2 each, 9,000 um2. At 6 ways:

.. code-block:: text

   macro area = 16 x 1,404.48 + 702.24 + 351.12  = 23,525 um2
   core area  = (23,525 + 9,000) / 0.52          = 62,548 um2
   height     = sqrt(62,548 / 2)                 = 176.8 um
   width      = 2 x 176.8                        = 353.7 um

The same arithmetic gives 368.6 by 184.3 um at 7 ways and 383.0 by 191.5 um at
8 ways. An outline sized for 8 ways would leave 6 ways at 44%, so the outline
is recomputed from each synthesis and fixed at RTL freeze. The macros take
23,525 um2 of the 62,548 um2, which leaves 39,023 um2 for the standard cells,
about four times their area. The space is needed for the fold-back of both
datapaths (section 8.4), the channels and the buffering of the pin fields.

The floorplan script applies the same rule to the area of the synthesized
cells, before scan insertion and repair. It rounds the core height to whole
rows of 0.270 um and adds margins of 2.16 um at the top and bottom and
4.32 um at the sides, so that the die is 2:1 as well. For a WAYS 6 netlist of
7,359 um2 of cells the floorplan run gave a core of 344.52 by 172.26 um and a
die of 353.16 by 176.58 um, at 52.0%. The outline has stayed fixed since, so
RTL changes after the freeze fill the same core further. The CI floorplan
check holds the utilization of the freeze's 7,359 um2 of cells to 52% within
one point and reports that of the current netlist. The script finds the macros by query and
places them from the core size, so it holds at any ``WAYS``.

8.2 Macro Groups
----------------

The macros form four groups. Within each pair the two banks face each other
with their pin edges across a 10 um channel. A way pair is therefore
16.72 + 10 + 16.72 = 43.44 um wide and 84 um tall, and its channel holds the
way's bank select, comparator and result registers. Every macro has a 2 um
halo. The groups are given in the following table.

================ ==================================== ====================================== =================
Group            Position                             Contents                               Size (um)
================ ==================================== ====================================== =================
North row        Along the north edge, centred        Ways 0 to 5, west to east              260.6 x 84
Centre pair      12 um under the north row, centred   Hub and age banks, pins facing         35.1 x 42
                                                      ``table_engine``
West column      South-west corner                    Encapsulator's buffer pair             43.4 x 84
East column      South-east corner                    Decapsulator's buffer pair             43.4 x 84
================ ==================================== ====================================== =================

A column and the end way of the north row overlap in x when the core is
narrower than six way pairs and two columns, 347.5 um. The core must then be
taller than a column and the row, 168 um, and 172 um keeps their halos apart.
The outline of the floorplan run is such a case. Its west column and way 0
overlap by 1.5 um in x and are 4.22 um apart, which leaves 0.22 um between the
halos, less than a row.

The hub and age banks stay out of the north row. At 8 ways they did not fit
there, and their pins would face the back of a neighbouring bank. In the
centre their pins face ``table_engine``. Whether every macro is legal and no
macro pin faces another macro is shown by the floorplan run and the CI
floorplan check.

8.3 Pins
--------

The stream ports sit on the south edge in the port adapter's bit order, and
the clocks, resets and test ports on the west edge. The pin groups are given
in the following table, from west to east on the south edge.

=========== ======= ===== ======= =========================================================
Group       Edge    Layer Signals Content
=========== ======= ===== ======= =========================================================
``ib_tx_``  south   M5    292     ``tdata``, ``tkeep``, ``tlast``, ``tuser[0]``, ``tvalid``, ``tready``
``eth_rx_`` south   M5    313     ``tdata``, ``tkeep``, ``tlast``, ``tuser[21:0]``, ``tvalid``, ``tready``
``eth_tx_`` south   M5    292     ``tdata``, ``tkeep``, ``tlast``, ``tuser[0]``, ``tvalid``, ``tready``
``ib_rx_``  south   M5    291     ``tdata``, ``tkeep``, ``tlast``, ``tvalid``, ``tready``
Clocks,     west    M4    38      ``clk``, ``rst_n``, ``ref_clk``, ``ref_rst_n``, ``test_mode``,
test                              ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
=========== ======= ===== ======= =========================================================

The 1,188 south signals are spread evenly between the two columns, 2 um clear
of each, and snapped to the M5 tracks (0.048 um). The span is
353.7 - 2 x (43.44 + 2) = 262.8 um in the planned outline and 253.4 um in that
of the floorplan run, about 0.21 um or four tracks a pin. The bit order within
each group is given in the interface specification, section 8. The pin check
of the CI floorplan script holds the edges, the order and the count.

8.4 Fold-Back
-------------

Every wide bus enters and leaves on the south edge, so both datapaths fold
back on themselves. The encapsulator runs in the west half, from ``eth_rx_``
up to the lookup under the north row, then back down to its buffer in the
west column and out on ``ib_tx_``. The decapsulator mirrors it in the east
half, from ``ib_rx_`` to its buffer in the east column, through the parser and
rotator, and out on ``eth_tx_``. ``table_engine``, the way select and ``mgmt``
sit in the centre under the north row. The clock enters on the west edge at
mid-height. Signals are routed on M1 to M7, and M8 and M9 carry only power.

9. Clocks
=========

The slice has two clocks, which are asynchronous to each other. ``clk`` runs
every unit but the time base. ``ref_clk`` runs only ``age_timebase``. The
clocks and modes are given in the following table. In mode ``shift`` both
clocks are timed at the scan shift rate.

=========== ============ ================ ================ ===================
Clock       Mode         Period           Frequency        Uncertainty
                                                           (setup, hold)
=========== ============ ================ ================ ===================
``clk``     ``func``     1.0 ns           1.0 GHz          30 ps, 8 ps
``ref_clk`` ``func``     6.4 ns           156.25 MHz       30 ps, 8 ps
both        ``shift``    10 ns            100 MHz          30 ps, 8 ps
=========== ============ ================ ================ ===================

Setup and hold are met at SS (0.63 V, 100 C), and hold also at FF. The only
crossing between the clocks is the aging tick. ``age_timebase`` counts ``ref_clk`` to
16 and toggles a flip-flop at each wrap. The toggle reaches ``clk`` through the
two-flop synchronizer ``sync_bit``, and a change of the synchronized level
makes a one-cycle tick. The toggle holds each level for 102.4 ns, more than a
hundred ``clk`` cycles, so no change can be missed. ``AGE_PERIOD`` is counted
in the ``clk`` domain, so nothing crosses from ``clk`` to ``ref_clk``. The
resets enter through ``reset_sync`` (section 10).

10. Resets
==========

``rst_n`` resets the ``clk`` domain and ``ref_rst_n`` the ``ref_clk`` domain,
each alone. Both are asynchronous and active low at the pins. In each domain
``reset_sync`` captures the assertion in two flip-flops with asynchronous set
and reset, which also release it synchronously. Two more plain flip-flops
follow and give the domain's active-high ``rst``. The assertion of ``rst`` is
therefore timed as an ordinary ``clk`` path. Control registers reset
synchronously from ``rst``, and each ingress ``tready`` is the registered ready
gated by the same ``rst``, so a port and the logic behind it always agree on
whether a beat was taken. Beat data is not reset. The sequence around
``rst_n`` is given in the following table. Edges are counted from the change
at the pin, the first rising edge of ``clk`` after it being edge 1, and the
last column applies with ``test_mode`` set (section 11).

======================= ============ ============ ==========================================
Event                   Edge         Test mode    Effect
======================= ============ ============ ==========================================
``rst_n`` falls                                   Capture flops assert at once
``rst`` rises           2            2            Ingress ``tready`` is low after this edge
``rst_n`` rises                                   Capture flops release at edges 1 and 2
``rst`` falls           4            2            Table initialization starts, 256 cycles
First transfer          262          260          Ingress ``tready`` is high through the
                                                  ready registers
======================= ============ ============ ==========================================

A beat transferred at edge 1 or 2 after ``rst_n`` falls is accepted and then
lost with the frame that the reset cuts, and the port adapter restarts at a
frame boundary (interface specification, section 7). After ``rst_n`` each
egress sends one closing beat, so that a frame cut off by the reset ends as
bad downstream. The ``reset_core`` run applies ``rst_n`` alone in mid-traffic
in both directions, once with ``test_mode`` set, and makes an access in the
first cycle after it ends.

A reset of ``ref_clk`` alone stops the ticks, so aging pauses. It can add one
tick, because the toggle flip-flop returns to 0. The ``reset_ref`` run covers
it, with an access in the first cycle after it ends. A reset of ``clk`` alone
restarts the table initialization, and ticks are ignored until it ends.

11. Test
========

The slice has full mux-D scan with 16 chains on ``scan_in[15:0]`` and
``scan_out[15:0]``, shifted at 100 MHz with ``scan_en`` high. One chain holds
only the ``ref_clk`` flip-flops and the other 15 only ``clk`` flip-flops, so
no chain mixes clocks and no lockup latch is needed. The asynchronous set and
reset flip-flops of ``reset_sync`` and ``sync_bit`` have no scan version in
the kit and stay off the chains, and no chain ends on a synchronizer's first
stage.

``test_mode`` holds the capture flops of each ``reset_sync`` out of reset and
drives ``rst`` from the reset pin through the two plain flip-flops, so the
reset is controlled from the pin during test. Registers that hold beat data
are clock-gated by their load enable through ``clock_gate``, whose test enable
is ``scan_en``, so every gated register shifts. Control registers are not
gated, so that they always see their reset. The CI floorplan check holds the
chain count and the clock of each chain, and the scan shift simulation passes
a pattern through every chain.

12. Power Grid and IR Drop
==========================

The grid has rails on M1 and M2, straps on M5 and M6 every 5.4 um and on M7
every 10.8 um, and a mesh on M8 and M9 every 10.8 um, whose M9 stripes are the
block's supply pins. The 5.4 um pitch puts a whole VDD and VSS pair of M5
straps over the rows inside every 10 um macro channel. The macros' M4 supply
pins are strapped on M5 every 2.16 um.

The static IR drop is limited to 3% on each rail, VDD and VSS. The drop is
analysed at the typical corner, where 3% of 0.7 V is 21 mV. For this analysis
every macro is active, at 3 mW for each 256x128 bank and 2 mW for each smaller
macro, 52 mW in all (section 6). The standard-cell power comes from the
activity of the ``workload`` run in the sign-off power analysis. The drop
itself comes from the sign-off IR check, fed at the chip's bump points on
M9, which are chosen with the power-grid run. Integration notes give how the
limit is shared with the chip level.

13. Cell List and Threshold Voltages
====================================

The approved cell list is derived by script from the installed Liberty files
at build time. It removes these cells:

- every cell with a fractional drive (``xp`` in its name)
- every AND-OR and OR-AND cell, the inverting ones included, with more than
  six inputs (the 322, 331, 332 and 333 forms)
- every SLVT cell on a clock net

The same list drives synthesis, every OpenROAD stage and the check of each
netlist, in which clock, hold and tie cells count too. Every hold buffer
(``HB``) cell has a fractional drive, so hold is fixed with ordinary buffers.
Four-input NAND and NOR cells are also fractional only, which shapes the wide
compares and the 256-bit ICRC XOR trees.

SLVT may make up at most 28% of the instances, about 14,000 of 50,000. Flip-flops
and the clock tree are LVT, and no SLVT cell sits on a clock net. The
cell-list check runs on every netlist, and the Vt mix is reported at sign-off.

14. I/O Budgets
===============

The port budgets are counted from the mean clock arrival at the port
registers. The stream ports are registered in ``stream_ingress`` and
``stream_egress`` beside the pins, and the ingress ``tready`` has one gate
after its register, for the ``rst`` gating. The
budgets are given in the following table, with the share left inside the
slice after the clock uncertainty.

============================== ======== ================== =============== ===========
Ports                          Mode     Input delay (max)  Output delay    Left inside
                                                           (max)
============================== ======== ================== =============== ===========
``eth_rx_*``, ``eth_tx_*``     func     400 ps             400 ps          570 ps
``ib_rx_*``, ``ib_tx_*``       func     450 ps             450 ps          520 ps
Any other port or mode         any      40% of period      40% of period   5.97 ns
                                                                           in shift
============================== ======== ================== =============== ===========

Minimum delays are 0. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and
every output loads 5 fF. ``rst_n`` and ``ref_rst_n`` are asynchronous and
enter only ``reset_sync``. The slack of each budget comes from the sign-off
timing run in each mode.
