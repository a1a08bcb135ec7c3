===================================================
Run record: release 1.4, intake count on idle input
===================================================

1. Runs
=======

Release 1.4 repairs the intake's backlog count for cycles in which
``encap_align`` waits for a payload beat, and the block is laid out again
from that RTL. The runs of this record are given in the following table.

===============================  =============================================================
Run                              What ran
===============================  =============================================================
Bench before the repair          ``signoff run ... --only lock,design,bench`` with the new
                                 ``backpressure`` sequences on the RTL of release 1.3, and
                                 ``+seed=1`` to ``+seed=48`` of that run, section 2
Function run                     ``--only lock,design,bench,mutants,coverage`` at ``81eee07``
                                 with the new bench, section 3
Clean checkout                   ``make signoff`` at ``81eee07`` from an empty ``build/``,
                                 started 11:13, section 4
Port ECO                         ``make signoff`` in the same checkout at ``e62bfdd``, which
                                 adds the port ECO stage, started 15:24, and at ``ebbadbb``,
                                 started 16:02, section 4
Release and views                ``--release``, ``make views``, ``make readback`` and
                                 ``make readback_bad`` on that build, section 4
CI                               ``.ci/run`` at ``4c2a89e``, ``2c894fc`` and ``37807c7`` in
                                 fresh clones with an empty ``HOME``, section 5
===============================  =============================================================

2. Cause and Fix
================

The intake admits a frame two cycles ahead of its take when the backlog, the
count of cycles until ``encap_align`` has sent every admitted packet, is at
most 6. The count held in a cycle in which the ``ib_tx_`` buffer stalled
``encap_align``, but fell in a cycle in which ``encap_align`` sent nothing
because the frame in hand waited for a payload beat that had not yet crossed
``eth_rx_``. While ``ib_tx_`` is stalled the buffer's banks take the beats that
``encap_align`` writes, so idle input cycles in the stall were counted as
sent. The drain that follows holds the count, which then stays short by
about those idle cycles, and frames admitted after the drain can start one
cycle late.

The bench's new directed case in ``backpressure`` drives a unicast frame of
1,053 bytes with idle cycles ahead of beats 6, 9, 12, 15 and 18, holds
``ib_tx_tready`` low at edges 2 to 23, and sends six frames back to back
after it. On the RTL of release 1.3 its last frame missed the bound::

   BENCH FAIL backpressure at 14379.8 ns (cycle 14379): ib_tx stall case:
     encapsulation latency above 10 cycles after the drain: G in at edge 77,
     out at 88, 11 cycles
   BENCH FAIL backpressure at 18381.8 ns (cycle 18381): encapsulation latency
     above 10 cycles with ib_tx_tready high: 3 of 457 frames, worst 11

The 40 random stretches that follow it (long frames of 300 to 1,514 bytes
with an ``ib_tx_`` stall and one or two idle cycles ahead of half the beats in
the stall, then 5 to 8 short and mid-size frames) reached 11 cycles on their
own at 38 of 48 seeds. Five or more idle cycles inside the stall were needed
in the sweeps of the directed case.

``encap_align`` now raises ``payload_wait`` when the frame in hand needs a
payload beat and the queue is empty, or a dropped frame waits for a beat to
discard. ``encap_parse`` holds the count in that cycle as in a stalled one,
and a frame added then counts one cycle more. With the repair, G is held one
more edge (``eth_rx_tready`` low at edge 77), is taken at edge 78 and leaves
at edge 88, 10 cycles. Frames A to F are unchanged.

3. Function Run
===============

At ``81eee07`` with the new bench (``-j 3``)::

   PASS  bench        16 of 16 items passed
   PASS  coverage     5 of 5 items passed
     lines 99.75 % (at least 90), 1198 of 1201 covered
     branches 99.399 % (at least 90), 662 of 666 covered
   PASS  mutants      2 of 2 items passed
     all 96.667 % (at least 85), 29 of 30 caught; control 100 % (at least 70), 20 of 20 caught
     note: survivor 23 (all): rtl/sync_bit.v:16: u_timebase.u_toggle_sync.rst_n stuck at 1

The stretches reach exactly 10 cycles at every seed from 1 to 48, and every
run's worst latency is 10 or less. The figures of the bench stay as they
were: 3.000 cycles per frame both ways at length 60, 10 cycles worst over
``workload``, and the ``sizes`` and ``table_load`` checks pass.

===============  ======  ======
Run              Before  After
===============  ======  ======
``workload``     10      10
``sizes``        10      10
``backpressure`` 11      10
other runs       <= 10   <= 10
===============  ======  ======

The stretches were shaped by how the RTL of release 1.3 failed, with idle
cycles only inside the stall. Idle cycles after a stall come only from the
bench's older random traffic (5 to 10% idle input).

4. Layout and Sign-Off
======================

``make signoff`` in a clean checkout at ``81eee07`` from an empty build
folder ran from 11:13 to 14:43 (3 h 30 min). Synthesis gave 56,751 standard
cells (8,150 um2) and 18 macros, 53.37% of the frozen outline. The ECO stage
started at -36.9 ps of setup and -2.7 ps of hold, and after its full route
read -14.6 ps and -1.9 ps. The final ECO's four SLVT swaps took setup to
+5.3 ps. Sign-off failed two checks::

   SIGNOFF FAIL eoib_slice (not signed off): 26 passed; failed: slack, clocks
   fail hold/func/FF: -0.008141 ns (at least 0), scan_in[1] to
     u_ib_tx.skid_data[4]$_DFF_P_/SI; 57 of 27041 endpoints miss, by 0.1204 ns in all
   fail port_skew/func/SS/clk: 0.067657 ns (at most 0.05),
     u_encap_header.psn[20]$_SDFFE_PP0P_/CLK at 0.297, mean 0.3647; 12 of 1133 port registers over
   fail port_skew/func/TT/clk: 0.056139 ns (at most 0.05), ...; 6 of 1133 port registers over

Every missed hold path starts at a port. The flow's last stage read -1.9 ps
at FF. The port budgets count from the register nearest the mean clock
arrival, which the SDC picks when it is read. The flow reads the SDC before
the parasitics, with both corners loaded, and picked
``u_encap_parse.slot[2].value[0]`` at 232.4 ps. Sign-off reads the
parasitics first, one corner a session, and picked
``u_table_engine.slot[7].payload[89]`` at 215.8 ps. The same path read
+8.4 ps in the flow's order and -8.1 ps in sign-off's, with either
extraction. Reading the flip-flop views without the clock gates' ``when``
lines, as sign-off does, changed nothing.

Eleven registers on port paths were clocked 53 to 68 ps early at SS and one
58 ps late. Nothing in the flow held them to the mean.

The port ECO stage (``flow/eco_port.tcl``, design review rows F2 and F3)
works on the final ECO's database in a session at FF alone, in mode
``func``, with the parasitics read first. It found 1,140 port registers,
against sign-off's 1,143, and the same 12 over 31 ps at FF:

========================================  ==========  ====================
Register                                  FF offset   Edit
========================================  ==========  ====================
``u_encap_header.psn[20]``                -49.0 ps    4 clock buffers
``u_encap_parse.outstanding[2]``          -46.7 ps    4 clock buffers
``u_mgmt.mgid_1[20]``                     -44.0 ps    4 clock buffers
``u_mgmt.sgid_1[22]``                     -43.3 ps    3 clock buffers
``u_mgmt.counters[6].high[7]``            -42.7 ps    3 clock buffers
``u_mgmt.mgid_0[29]``                     -42.2 ps    3 clock buffers
``u_reset.rst``                           -40.4 ps    3 clock buffers
``u_mgmt.counters[6].low[4]``             -39.2 ps    3 clock buffers
``u_table_engine.event_station_moves``    -38.5 ps    3 clock buffers
``u_mac_table.way[5].u_way.select0``      -36.6 ps    3 clock buffers
``u_encap_align.last_index[6]``           -35.8 ps    3 clock buffers
``u_mgmt.operand_head[28]``               +46.4 ps    pin to the leaf's input
========================================  ==========  ====================

Its first run stopped at ``repair_timing`` with EST-0104, since the clock
edits bypass the resizer. With the parasitics estimated and read again
(``e62bfdd``), hold repair found 119 endpoints and inserted 122 buffers,
and the 290 nets of the new buffers and moved pins lost their wires. The
detailed route then stopped in its second pass, 30 minutes in, with 664
violations left::

   [ERROR DRT-1231] Pin u_ib_tx.tdata\[171\]$_DFF_P_/D does not have access point
   [ERROR DRT-1231] Pin u_encap_header.slot\[1\].value\[25\]$_DFF_P_/SI does not have access point

Neither pin was touched by an edit. The ECO stage met the same fault in an
earlier round and routes every wire again from the guides, and the port ECO
stage now does the same (``ebbadbb``). ``make signoff`` at ``ebbadbb``
started at 16:02 and redid only the port ECO stage, since the inputs of
stages 1 to 8 are the same at both commits. The stage took 70 minutes, 60
of them in the detailed route (27,364 violations after the first pass, 0
after the sixth). It ended at +1.6 ps of hold at FF in its own session, and
sign-off passed::

   SIGNOFF PASS eoib_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   slack | setup/func/SS | 0.001591 ns, u_table_engine.head[2]$_SDFFE_PP0P_/QN to
     u_mac_table.way[2].u_way.u_bank0.u_macro/wd_in[92]
   slack | hold/func/FF | 0.001492 ns, eth_rx_tdata[100] to u_eth_rx.port_beat[100]$_DFF_P_/D
   clocks | port_skew/func/SS/clk | 0.038903 ns (at most 0.05), 0 of 1133 port registers over

The figures before and after the port ECO stage are given in the following
table.

========================  ==================  ==================
Figure                    Final ECO           Port ECO
========================  ==================  ==================
Setup, SS                 +5.3 ps             +1.6 ps
Hold, FF                  -8.1 ps             +1.5 ps
Port skew, SS             67.7 ps             38.9 ps
Port skew, TT             56.1 ps             31.7 ps
Power, TT                 125.1 mW            125.2 mW
Cell area                 10,369 um2          10,381 um2
Wire length               706,940 um          707,512 um
========================  ==================  ==================

In the port ECO's sign-off the clock slew was 52.1 ps at TT, the worst data
slew 305.2 ps at SS (``_56113_/A2``), and the worst rail's IR drop 1.89%
(13.2 mV, VSS). The first sign-off's figures of these were not kept. The
own checks passed 12 of 12, with 9.7% SLVT cells and none on a clock net.

``signoff run signoff/eoib_slice.toml --release`` on that build, with its own
output folder, ended ``SIGNOFF PASS`` with 29 passed, its record check
comparing the 20 figures of ``runs/signoff.csv``.

``make views`` on that build wrote the fifteen files in 4 min 41 s.
``make readback`` found the hold model within +0.001 ps and -0.001 ps of the
block at each of 600 outputs, both edges, at 3 corners, and
``make readback_bad`` failed its spoiled table (1 of 1,200) as it must.

5. CI
=====

``.ci/run`` in fresh clones with an empty ``HOME``, at ``nice 19`` beside the
clean checkout's runs, ended with 11 passed and 0 failed at ``4c2a89e`` in
17.5 minutes, at ``2c894fc`` in 18.5 minutes and at ``37807c7``, which holds
the final port ECO stage, in 16.7 minutes. The later commits change only
documents.
