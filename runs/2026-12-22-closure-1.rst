=======================================================
Run record: closure round 1, review fixes and clock tree
=======================================================

1. Runs
=======

The netlist includes the fixes of review rows L1 to L5 (commits ``e3cfcb3``
to ``bf43ea2`` and ``2de8f8c`` to ``5609dd2``). Synthesis gives 54,499
cells and 30,875 um2, against 51,425 cells and 30,400 um2 at the freeze.
The outline stays at the freeze's 638 rows (die 353.16 x 176.58 um, within
the die area goal of 62,361 um2), so the starting utilization rises from
52.0% to 52.8%. Every stage ran from ``make`` at commit ``aa530cb`` (four
threads for placement, eight after it). Timing in the stages is at SS for
setup and FF for hold with the flow SDC and the stage's own parasitics.
Trials on the first-pass placement ran from scripts under the cache and are
named as such.

2. Clock tree
=============

2.1 Diagnosis
-------------

A rerun of the first pass's tree stage (same placement, same script, before
repair) gave the first pass's figures again::

   worst slack max -179.8
   worst slack min -114.7

Of the 11,075 register clock pins, 9,288 sit behind a clock gate. At SS the
gated registers' median arrival was 421.3 ps and the free ones' 475.1 ps,
and the gates' clock pins came at 319.9 ps. The free registers hang on a
tree of their own behind four delay buffers, which the builder sizes before
the banks are hung on the upper levels of that tree. The banks' load then
made the free registers 54 ps late. Every path from a free register into a
gated one or into a gate's enable lost that much setup, and every path the
other way lost it in hold. The hold misses before repair were:

============================  =========  ==========  ============
Endpoint                      Count      Worst (ps)  TNS (ns)
============================  =========  ==========  ============
Scan input (SI)               1,011      -114.7      -17.5
Register data (D)             674        -43.0       -18.4
Bank write data               544        -61.9       -18.4
Bank address and controls     27         -33.5       -0.3
============================  =========  ==========  ============

The SI misses come from the chain order. Chains were stitched by place
along thin strips, so a flop's neighbour often sits on another leaf or
behind another gate. The slew misses of the first pass came from the leaf
nets of the ways' gated branches: the builder put their buffers at its grid
points, up to 80 um from registers that spread along a way, and 66 register
clock pins read over 60 ps at TT (102.5 ps worst, placement parasitics).

2.2 Fixes in the tree stage
---------------------------

- Delay buffers come off the chain above the register tree, nearest the
  tree first, while the sum of setup and hold TNS improves; the first trial
  that does not improve it is put back. On the first-pass placement three of
  the four came off: setup and hold TNS went from -93.2 ns to -39.3 ns,
  worst setup from -179.8 to -115.1 ps and worst hold from -114.7 to
  -55.5 ps before repair. Removing the fourth made hold worse (-76.4 ps).
- A leaf net whose registers read over 50 ps of slew at SS gets one more
  buffer at the median of its registers, or two when they spread over more
  than 30 um. On the first-pass tree this split 16 nets and left no register
  clock pin over 60 ps at TT (from 66).
- The scan chains keep their flops and are stitched again after the tree,
  in bins of 20 ps of clock arrival, latest first, each bin along the chain's
  strip in alternate directions. The order goes to ``4_scan_chains.txt``,
  which the scan shift simulation of the final netlist reads.
- Every clock buffer and inverter is marked dont_touch once it has its LVT
  twin, so that no later repair can swap it back to SLVT.
- The flow SDC now times hold from both reset pins into the timed reset
  stages, as mode ``shift`` does, so hold repair sees that path.
- Electrical repair follows hold repair in the tree and route stages.

2.3 Result on the new netlist
-----------------------------

The balance took one delay buffer off (TNS -40.9 ns to -35.8 ns; the second
trial read -37.2 ns and was put back). No leaf net exceeded the slew bound on
this tree. Hold repair found 2,302 endpoints (3,179 in the first pass).

==============================  ========  ========  =========  =========
Stage                           WNS (ps)  TNS (ps)  Hold (ps)  Area (um2)
==============================  ========  ========  =========  =========
First pass, tree after repair   -30.5     -330.4    -4.9       33,194
Round 1, tree before repair     -219.3              -53.7
Round 1, tree after repair      +3.8      0         +2.1       33,447
First pass, global route        -78.1     -900.7    -13.8      33,303
Round 1, global route, before   -102.0              -29.9
Round 1, global route, after    -1.7      -2.5      +2.2       33,595
==============================  ========  ========  =========  =========

Global route left no overflow (18.1% of the resources used, M2 the fullest
at 26.3%).

3. Hold cells by class
======================

Hold cells were counted in the databases by the pins they finally feed
(``hold*`` instances, traced through other hold cells). The first-pass tree
was counted on its rerun; its log reports 4,665 buffers inserted, while the
database holds 7,029 instances of that name, and the count below is of the
database.

=========================  ===============  ==============  ===============
Class                      First-pass tree  Round 1, tree   Round 1, global
                                                            route
=========================  ===============  ==============  ===============
Scan inputs                2,568            1,259           2,031
Register data              553              602             604
Bank inputs                454              42              73
Other logic (port paths)   3,099            2,206           2,962
Mixed                      355              95              206
Total                      7,029            4,204           5,876
=========================  ===============  ==============  ===============

The bank inputs fell by nine tenths, with the banks no longer behind their
registers. The scan inputs halved at the tree, but global route added 772,
since its hold margin went from 5 to 8 ps and most SI paths are a bare
flop-to-flop wire within a few picoseconds of either margin.

4. Detailed route, fill and sign-off
====================================

Detailed route took 90 minutes in all for the route stage (eight threads,
31 GB at its peak) and ended with no violation. The whole sign-off run was
``signoff run signoff/eoib_slice.toml --record`` on the finished layout
(``final/`` of ``make finish`` at commit ``3de070f``, which only adds the
supply connection of the dont_touch clock cells to the stage of
``aa530cb``), with its figures in ``runs/signoff.csv``. It ended::

   SIGNOFF OPEN eoib_slice (not signed off): 24 passed; open: slack, clocks, electrical

===========================  =====================  =========================
Figure                       First pass             Round 1
===========================  =====================  =========================
Setup, SS func               -69.5 ps, 92 endpoints  -39.0 ps, 35 endpoints
Setup TNS, SS func           -1,068 ps              -391 ps
Hold, FF func                -6.1 ps, 5 endpoints   -3.0 ps, 2 endpoints
Hold, shift                  -41.1 ps               +5.8 ps at SS
Port register skew           60.4 ps                38.0 ps (limit 50)
Clock slew at TT             90.2 ps, 64 pins       85.9 ps, 1 pin
Data slew at SS              41 pins, 567 ps        58 pins, 395 ps
SLVT cells on clock nets     8                      0
IR drop                      1.90%                  2.00% (14.0 mV)
Power at the workload        127.4 mW               127.4 mW
DRC, router violations       0, 0                   0, 0
Placed cells                 64,117                 63,757
===========================  =====================  =========================

The supply pins of the 2,348 clock buffers and inverters were on no net in
the first try of this run (``grid`` failed and ``ir`` could not count their
current): ``global_connect`` passes over dont_touch cells. The finish and
ECO stages now lift the mark for the connection, and both checks passed.

The one clock pin over the slew limit, ``u_mgmt.state[3]``, sits 28 um from
the leaf buffer that drives its ten neighbours; its leaf net read under the
split bound at placement. The three scan outputs without a port buffer come
from the chain order of the tree stage, which connects ``scan_out`` to the
last flop's output after port buffering.

5. ECO
======

The ECO now makes every database edit before the parasitics are estimated.
A trial on the tree database showed the cause of the first pass's EST-0104:
a master swap after ``estimate_parasitics`` made ``repair_timing`` stop,
and estimating again after the swap let it run. With that order the ECO
read the finish stage's SPEF (the same figures as sign-off's extraction:
-39.0 ps and -3.0 ps) and repaired setup to +1.9 ps and hold to +0.02 ps
with 11 resized cells, one pin swap, one hold buffer and, for slew, 17
buffers and 12 resized cells. Its router did not finish in any try:

=====================  =====================================================
Try                    Outcome
=====================  =====================================================
1                      Stopped after 15 minutes with DRT-1231 on
                       ``u_table_engine.slot[0].payload[61]/SE``, an
                       untouched scan enable pin
2                      Stopped by hand after a bug in the neighbour rule
                       (cells within 2 um in y took 15 rows)
3                      Port buffers placed at the pins stopped repair_design
                       with RSZ-0074 (net6495, a net inside one routing cell)
4                      Same RSZ-0074 with the buffers beside their drivers
5                      Repair ran on placement estimates over the SPEF; 1,831
                       nets rerouted; 31,089 violations after the first
                       optimization pass, then killed for memory when the
                       sign-off run started beside it
=====================  =====================================================

The fifth try legalized the 16 port buffers with a full
``detailed_placement`` ahead of the router, which is the likely cause of the
jump from about 1,600 violations in the first try to 31,089. It was not
run again. No ECO has changed this layout.

6. Views and reports
====================

``flow/views.tcl`` wrote all twelve views from the finished layout, one
OpenROAD session for each corner and mode. The cell report
(``scripts/vt_mix_report.py``) passed the synthesized netlist and the tree,
routed and final databases, and failed for want of ``7_eco.odb``::

   synth    synth/1_synth.v               54499  PASS
   cts      4_cts.odb                     71407  PASS
   route    5_route.odb                   73243  PASS
   final    final/eoib_slice.odb         194993  PASS
   eco      7_eco.odb                         -  FAIL (missing)
   SLVT share 8.8 % against at most 28 %: PASS
   Cells on clock nets: 14,140 LVT, 24 RVT, 0 SLVT, 18 macros

7. Not run
==========

- ``make signoff`` from a clean checkout was started at commit ``21440e9``
  and stopped in its route stage, since two detailed routes do not fit in
  48 GB beside each other and the ECO needed the router.
- The read-back of the views at a trivial top was not run on this layout.
- Of the own checks of ``make own``, only the cell report, the routing layer
  check and the scan shift simulation ran on this layout.

The routing layer check passed (65,549 signal and clock nets, every wire on
M1 to M7). The scan shift simulation of the final netlist, with the chain
order of ``4_scan_chains.txt``, shifted the pattern through all 16 chains
after exactly their lengths, but **failed** its structural trace::

   scan_shift:   netlist: scan_out[11] comes from scan_out[11], not u_mac_table.engine_read_entry[31]$_DFF_P_
   scan_shift: FAIL, the netlist does not stitch the chains as the chain file lists them

The same failure names ``scan_out[13]`` and ``scan_out[15]``. These are the
three ports without a buffer: the netlist drives each by an ``assign`` from a
net that also feeds logic, which the trace does not follow.

8. Layout
=========

``2026-12-22-closure-1.png`` shows the finished layout of this round, drawn
from its DEF: macros in blue, flip-flops in orange and the other standard
cells and fill in green.
