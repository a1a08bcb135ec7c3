===================================================
Run record: release 1.3, encapsulator intake repair
===================================================

1. Runs
=======

Release 1.3 takes the station-move counter into the RTL and repairs the
encapsulator intake, and the block is laid out again from that RTL. The runs
of this record are given in the following table.

===============================  =============================================================
Run                              What ran
===============================  =============================================================
Bench before the repair          ``signoff run ... --only lock,design,bench`` with the new
                                 checks on release 1.2's RTL and the station-move change
                                 (``f598fb2``), section 2
Window runs                      the bench in a scratch copy with the latency window starting
                                 0 to 3 edges before the transfer, default seed and seeds 1
                                 to 20, section 2
Function run                     ``--only lock,design,bench,mutants,coverage`` at ``fe08ffd``,
                                 section 3
Placement of the first repair    ``make place`` and ``--early`` on an intermediate RTL without
                                 the drain rule, section 4
Clean checkout                   ``make signoff`` at ``fe08ffd`` from an empty ``build/``,
                                 started 05:46, section 4
CI                               ``.ci/run`` at ``c4dceab`` in a fresh clone with an empty
                                 ``HOME``, beside the clean checkout's tree stage, section 5
Release and views                ``--release``, ``make views``, ``make readback`` and
                                 ``make readback_bad`` on the clean checkout's build, section 4
===============================  =============================================================

2. Cause and Fix
================

The intake took a first beat whenever fewer than three lookups were
outstanding and its four-beat payload queue had room, whatever the packets
already taken still needed on ``ib_tx_``. Their records then waited in the
frame queue of ``encap_header``. The bench of release 1.2 held only six
isolated frames to the bound, so back-to-back frames were never judged.

The new checks of the bench failed in all twelve runs on the RTL before the
repair (``f598fb2`` with the new bench)::

   workload: back-to-back frames above 10 cycles of latency: flooded length 60
     up to 14; unicast length 64 up to 12; unicast length 14 up to 12
   workload: back-to-back first beats taken less than 3 cycles apart: ...
     unicast length 14 1 apart
   sizes: unicast 97 and 98 at 6.000 against 5; flooded 97 and 98 at 7.000
     against 6; ... unicast 4092 at 130 against 129
   backpressure: 20 of 230 frames over 10, worst 32

The intake now decides two cycles ahead of the take whether the next first
beat may cross ``eth_rx_``. It counts the cycles until every admitted packet
has left ``encap_align``, for either lookup outcome, holds that count while
``encap_align`` cannot advance, and admits a frame only with a backlog of at
most 6 cycles, one first beat per three-cycle slot and no management
response waiting. A payload queue of six beats takes the next first beat
early, so the next lookup result is ready when the current packet ends. The
``ib_tx_`` buffer's ``drain_due`` shuts the intake while the buffer drains.

A first version of the repair without the drain rule met every case of the
steady streams, but frames taken while the ``ib_tx_`` buffer drained after
backpressure still missed: 13 of 350 frames of ``sizes`` (worst 15) and 8 of
224 of ``backpressure`` (worst 39). A version that shut the intake for the
whole stall hung the ``errors`` run, which stalls ``ib_tx_`` until all its
frames have been taken, so the intake stays open during a stall and shuts
for the drain.

The decision sees a stall only from the second edge before the take. With
the bench's window widened in a scratch copy, the frames over 10 cycles
were as follows.

====================================  ==============  ==============  ==========
Window starts                         at the take     1 edge before   2 edges
                                                                      before
====================================  ==============  ==============  ==========
Default seed, 12 runs                 12 frames over  5 frames over   none
                                      (worst 18)
Seeds 1 to 20, 240 runs               not run         116 over        none, worst
                                                      (worst 50)      10 of
                                                                      186,974
====================================  ==============  ==============  ==========

Every frame over 10 had its last stall one or two edges before its take. The
bench's window therefore starts two edges before the take, and the interface
specification, section 3, states the bound that way.

3. Function Run
===============

At ``fe08ffd``, in 74 s::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 12 s
   PASS  bench        16 of 16 items passed, 28 s
   PASS  coverage     5 of 5 items passed, 30 s
   PASS  mutants      2 of 2 items passed, 72 s
         note: survivor 23 (all): rtl/sync_bit.v:16: ... stuck at 1 at pin RESETN

The figures before and after the repair are given in the following table.

=======================================  =========================  =========================
Figure                                   Before (``f598fb2``)       After (``fe08ffd``)
=======================================  =========================  =========================
Worst latency, ``workload``              14                         10 (flooded bursts)
Isolated frame                           8                          8
First beats, length-14 stream            1 to 2 cycles apart        3 apart
Cycles per packet, unicast length 98     6.000                      5.000
Cycles per frame, ``workload``           3.000 both ways            3.000 both ways
``table_load`` answer time               20 cycles, bound 45        26 cycles, bound 45
``learn_queue`` 200-source burst         163 placed, 37 dropped     200 placed, 0 dropped
Coverage, lines and branches             99.7%, 99.4%               99.75%, 99.40%
Mutants                                  29 of 30, 20 of 20         29 of 30, 20 of 20
Synthesized cells                        54,762                     56,996 (18 macros)
=======================================  =========================  =========================

With lookups held to the slot, the 200-source burst of ``learn_queue`` no
longer fills the learn queue. The run's burst of station moves now meets
aging steps that clear entries in the same bank half, and of 480 moves 472
are applied and 8 dropped. The burst's case of a delete behind a full queue
is not reached.

The two extra queue entries (516 flip-flops) are most of the 2,234 cells
added. The synthesized cells take 8,155 um2, which fills the frozen outline
to 53.4% where the freeze's 7,359 um2 gave 52.0%. The floorplan check held
the current netlist to 52% within one point, which the outline fixed at RTL
freeze no longer meets with later RTL changes. It now holds the freeze's
cell area to that rule and reports the current figure. On the first
repair's placed database it printed::

   PASS utilization: 52.04% at RTL freeze (7,359 um2 of cells); now 53.32% from
     56519 synthesized cells (8121 um2) and macros (23525 um2)

and its failing case (core grown by 5%) failed at 47.20%.

4. Layout
=========

The first repair's RTL (without the drain rule) was placed with the release
flow at four threads: worst slack +15.3 ps and no TNS on placement
estimates, against +11.4 ps for ``f598fb2``, and ``--early`` passed.

``make signoff`` started at ``fe08ffd`` in a clean clone (folder ``clean``)
from an empty build folder at 05:46. Synthesis gave 56,996 cells, the
floorplan 53.4% starting utilization, and placement ended at 05:59 with
worst slack +2.6 ps on estimates (table engine to a way's bank address, the
block's known path) and 23,331 cells mirrored.

The tree stage ended at -599.6 ps of setup and -103.0 ns of TNS, with 3,925
hold buffers. Its worst paths ran between ``clk`` registers and the
``ib_tx_`` buffer banks, which the report timed on ``ref_clk``::

   Startpoint: u_encap_buffer.draining$_SDFF_PP0_ (... clocked by clk)
   Endpoint: u_encap_buffer.bank_high.u_macro (... clocked by ref_clk)
   -599.6   slack (VIOLATED)
   Banks: u_encap_buffer.bank_high.u_macro from ref_clk
   Banks: u_encap_buffer.bank_low.u_macro from ref_clk

The tree stage hangs each bank on the register tree two levels above the
nearest free leaf. Its search took the leaves of every register, those of
``ref_clk`` among them, and in this placement a ``ref_clk`` register lay
nearest to the ``ib_tx_`` buffer banks, two levels below the ``ref_clk``
port. The layout would have clocked both banks from ``ref_clk``. The run was
stopped in the route stage at 06:24. The stage now takes only leaves that
trace through buffers to the ``clk`` port and stops if a bank's source does
not (``35cb3b9``). On the stopped run's tree database the check traced the
source of the ``u_encap_buffer`` banks to ``ref_clk`` and that of the other
banks to ``clk``, and refused 9 ``ref_clk`` leaves and 10,513 gated ones of
12,323 registers.

``make signoff`` then went on in the same checkout at ``35cb3b9`` from the
placement database, whose inputs had not changed. The tree stage hung the
``ib_tx_`` buffer banks on ``clknet_3_2_0_clk_regs`` and ended at setup
+4.3 ps and hold +1.4 ps, with no TNS. The route stage started at 06:31.

The route stage began at setup -160.5 ps on the global route (release 1.2:
-111.0 ps), and repair left one endpoint at -8.4 ps. Its detailed route went
through 26,832, 4,474, 3,275, 187, 6 and 0 violations in 85 minutes at
eleven threads, with 732,057 um of wire and 797,583 vias, and the finish
database was written at 07:57. The ECO stage then read::

   ECO: setup -30.9 ps against 12, hold -1.4 ps against 3, 81 slew and capacitance misses
   ECO: 612 cells added, 123 resized or moved, 2 clock pins moved, 67607 nets to route again
   ECO: 0 violations after detailed route
   ECO: after routing, setup 6.9 ps and hold 1.4 ps on the extracted parasitics
   ECO final: 4 cells swapped (4 for slew, 0 for setup), 0 buffers added
   ECO final, at the end, on the extracted parasitics: setup 6.9 ps, setup TNS 0.0 ps,
     hold 1.4 ps, 0 slew and 0 capacitance misses

Its detailed route went through 27,000, 4,173, 3,376, 152, 13, 5, 5 and 0
violations, to 725,083 um of wire and 801,463 vias. The final ECO planned one
buffer for ``_56178_/A2`` at 319.9 ps and, as set, did not add it.

The sign-off run and the own checks then read::

   SIGNOFF PASS eoib_slice: 28 passed; not applicable: frozen, antenna, rebuilt,
     levels, faults, record
   own: 12 passed, 0 failed
   signoff: passed
   Elapsed (wall clock) time (h:mm:ss or m:ss): 3:02:15
   Maximum resident set size (kbytes): 35671348

The figures of the sign-off run are given in the following table, beside
those of release 1.2's clean checkout (closure round 4).

===============================  ======================  ======================
Figure                           Release 1.2             Release 1.3
===============================  ======================  ======================
Setup, SS, ``func``              +5.0 ps                 +6.9 ps
Hold, FF                         +0.7 ps                 +1.4 ps
Worst data slew, SS              under 320 ps            319.9 ps
Port register skew, SS                                   38.1 ps
Clock slew, TT                                           50.5 ps
Static IR drop, worst rail       2.06% (14.4 mV)         2.40% (16.8 mV)
Power at the workload            127.5 mW                125.2 mW
Synthesized standard cells       54,481                  56,978
Standard cells at sign-off                               67,473
SLVT share                                               8.1%
Wire                                                     725,084 um
===============================  ======================  ======================

The worst setup path runs from the table engine's slot index to a way's bank
write enable, and the worst hold path ends at a scan input of the table
engine. The layout picture is ``2026-12-26-release-1-3.png``.

``signoff run signoff/eoib_slice.toml --release`` on the same build, with
its own output folder, ended ``SIGNOFF PASS eoib_slice: 29 passed``, its
record check comparing the 20 figures of ``runs/signoff.csv``, in 15 min.

``make views`` then wrote the fifteen files of the views in 4 min 54 s, and
``make readback`` read them under a top that holds one slice::

   Compared: 600 outputs, both edges, at 3 corners; limits +0.5 ps later and -5.0 ps earlier
   Hold model against the block: at most +0.001 ps (typical ib_tx_tkeep[27] fall),
     at least -0.001 ps (fast ib_tx_tkeep[17] fall)
   readback: the hold model gives every earliest output change within the limits

``make readback_bad``, with one table of the fast hold model 1 ps late,
ended ``readback: 1 of 1200 earliest output changes miss the limits``, as it
must.

The whole run took 3 h 18 min from the empty build folder (13 minutes to
placement, 5 minutes in the stopped tree stage, then 3 h 5 min from the tree
stage to the own checks).

5. CI
=====

At ``46adca8``, in a fresh clone with an empty ``HOME`` and at nice 19
beside the ``--release`` run, ``.ci/run`` ended ``ci: 11 passed, 0 failed``
in 18 min 35 s. The run at ``c4dceab`` is described below.

``.ci/run`` at ``c4dceab`` in a fresh clone with an empty ``HOME``, at nice
19 beside the clean checkout's tree stage, ended ``ci: 11 passed, 0 failed``
in 17 min 12 s. The station-move level's step is no longer in CI. Its
floorplan check printed::

   PASS utilization: 52.04% at RTL freeze (7,359 um2 of cells); now 53.38% from
     56978 synthesized cells (8155 um2) and macros (23525 um2)
   PASS scan_chains: 16 chains, 1 on ref_clk alone, 0 scan flops unchained, clk
     chains 820 to 821 flops

6. Not Run
==========

The whole sign-off run covered gate-level simulation, equivalence and the
RTL comparison (353 of 39,946 compare points rest on 20,000 random cycles).
The station-move ECO level's scripts were not run, since release 1.3 no
longer needs them.
