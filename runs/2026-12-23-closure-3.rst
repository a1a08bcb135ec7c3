=================================================
Run record: closure round 3, final ECO by flavour
=================================================

1. Runs
=======

Round 3 adds a stage after the ECO, the final ECO (``flow/eco_final.tcl``,
``make eco_final``), and gives the ECO's slew repair a margin
(``flow/eco.tcl``). The stages before the ECO are those of rounds 1 and 2,
whose scripts are unchanged. Timing in both ECO stages is at SS for setup and
FF for hold with the flow SDC, which leaves the scan enable free, so shift
paths are timed too.

The runs are given in the following table.

===============================  =============================================================
Run                              What ran
===============================  =============================================================
Trial A, final ECO with buffers  ``flow/eco_final.tcl`` of commit ``7538408`` on round 2's
                                 ECO database (the clean checkout of round 2), four threads,
                                 with a buffer bound of 300 ps; stopped by hand in the
                                 router's second pass (section 3)
Trial B, final ECO by flavour    The same script with the buffer bound raised to 400 ps in a
                                 copy outside the repository, so that it swaps flavours only,
                                 on the same database; four threads
Trial C, ECO repair margin       ``flow/eco.tcl`` of ``7538408`` on round 2's finish
                                 database, in a copy outside the repository that stops ahead
                                 of ``detailed_route``; four threads
Clean checkout                   A fresh clone with an empty ``build/`` at ``a14b33d``,
                                 ``make eco``; ``7538408`` and ``a19f2a4`` were pulled into it
                                 while its route stage ran, ahead of the finish and ECO
                                 stages, and change no input of the stages before the ECO.
                                 Then ``make eco_final`` and ``make signoff``
===============================  =============================================================

2. Diagnosis
============

2.1 Setup
---------

Round 2's two ECOs repaired setup to +5.0 and +12.8 ps on the finish stage's
parasitics, and their full reroutes took 7.0 and 16.4 ps of it. A margin
ahead of a full reroute therefore does not carry through. The two endpoints
left (-3.6 ps) are on the path from ``u_table_engine.head[5]`` to the way 0
bank's ``wd_in[9]``. Its cells are mostly LVT and RVT repair buffers and
gates, for example::

   place6976/Y (BUFx24_ASAP7_75t_L)     36.6 ps
   place6973/Y (BUFx6f_ASAP7_75t_L)    100.4 ps
   hold16914/Y (BUFx2_ASAP7_75t_R)      89.9 ps

An ASAP7 cell and its SLVT twin have the same outline and pins (their LEF
macros differ only in the implant layers), so a swap of flavour on the
routed database changes no wire, and timing on the same extraction is exact.
The final ECO therefore repairs setup by flavour swaps on the ECO's own
extraction, after routing, one cell at a time along each path under 5 ps,
and keeps a swap only if it gains at the endpoint, loses no setup elsewhere
and leaves hold at or above its floor.

2.2 Slew
--------

The 17 pins over 320 ps at SS in round 2 sit on 9 nets. Read on round 2's
ECO database, the nets are given in the following table.

=========================  ====================  ======  ============  ==========
Pin                        Driver                Loads   Distance      Slew at SS
=========================  ====================  ======  ============  ==========
``_72339_/A1``             BUFx5, LVT            13      113.1 um      368.7 ps
``_89424_/B`` and 5 more   BUFx5, LVT            6       63.5 to 108.7 346.3 ps
``_75201_/B``              AND5x1, RVT           1       44.8 um       344.0 ps
``_75229_/B``              AND5x1, RVT           1       44.2 um       338.9 ps
``_75266_/B``              AND5x1, RVT           1       45.0 um       338.4 ps
``_72877_/B``              NAND2x1, RVT          1       37.8 um       326.0 ps
``..hub_read_pending../SI`` SDFHx1, LVT          2       48.7 um       324.0 ps
``_50148_/B``, place9765   INVx1, RVT            2       40.8 um       323.3 ps
``_75417_/A``              OAI22x1, RVT          1       45.8 um       321.4 ps
place10305, ``_85426_/A``  SDFHx1, LVT           5       59.3 um       320.2 ps
=========================  ====================  ======  ============  ==========

Distance is from the driver's pin to the load's, along x and y. Each is a
long net, and the ECO's repair had passed each of them on the finish stage's
wires, which its reroute then changed. The RVT drivers are weak: their SLVT
twins bring such a pin to about 230 to 250 ps (trial A). The LVT buffers and
flops drive wires of 50 to 110 um, whose resistance dominates, and a swap
gains only about 9 ps there. Those far loads need a buffer of their own, or
a repair that sees the long net before the reroute.

The final ECO swaps each driver of a pin over 300 ps to its SLVT twin, and
gives a pin still over 315 ps a buffer halfway to its far loads. The ECO now
repairs slew to 80% of the limit (``repair_design -slew_margin 20``), so that
long nets are buffered before the reroute, where a buffer costs nothing
extra.

3. Trials on round 2's database
===============================

Trial A swapped 22 drivers for slew and 3 cells for setup (the first two on
the path of section 2.1) and read::

   ECO final, start: setup -3.6 ps, setup TNS -4.9 ps, hold 1.8 ps, 17 slew and 0 capacitance misses
   ECO final: 22 drivers swapped for slew
   ECO final: place6973 to BUFx6f_ASAP7_75t_SL, u_mac_table.way[0].u_way.u_bank0.u_macro/wd_in[9] at 4.5 ps (+8.1), hold 1.8 ps
   ECO final: place6976 to BUFx24_ASAP7_75t_SL, u_mac_table.way[0].u_way.u_bank0.u_macro/wd_in[9] at 10.8 ps (+6.3), hold 1.8 ps
   ECO final: _77906_ to NAND2x1_ASAP7_75t_SL, u_decap_parse.u_skid_gate_0.u_cell/ENA at 16.4 ps (+11.7), hold 1.8 ps
   ECO final, after the setup swaps: setup 6.3 ps, setup TNS 0.0 ps, hold 1.8 ps, 10 slew and 0 capacitance misses

With its first buffer bound of 300 ps it then placed 14 buffers. Its
detailed route kept every other wire, but the router still worked over the
whole block: the first pass took 33 minutes at four threads (29 to 30 GB)
and ended with 906 violations, and the second was 30% through after 9
minutes. The trial was stopped there, since the clean checkout's route stage
needed the memory. A buffer therefore costs about a full route, and the
buffer bound was raised to 315 ps, so that a pin that a swap brings under
the limit gets none.

Trial B, by flavour only, ended with the same figures as the swaps (setup
+6.3 ps, hold +1.8 ps) on the extraction written at its end, which confirms
that a swap changes no wire. The 10 pins left over 320 ps (4 nets) were
those of the LVT buffers and flops of section 2.2.

Trial C repaired with the slew margin: 136 slew misses at 80% of the limit
(against 24 at the limit in round 2), 101 buffers in 106 nets (against 17),
and setup +12.8 ps and hold +3.0 ps before routing, as in round 2. One pin
stayed over 320 ps on its estimates.

4. Clean checkout
=================

4.1 Stages before the ECO
-------------------------

The clean checkout rebuilt the stages before the ECO with the figures of
rounds 1 and 2: the same scan chains file, byte for byte, a routed database
of the same wire length (710,712 um) and via count (763,279) with 0 router
violations, and at the ECO's start the same timing on the finish stage's
parasitics (setup -39.0 ps, hold -3.0 ps, 58 slew and capacitance misses).
The databases differ from round 2's in a few bytes, since they carry the
source file names of the RTL, which include the clone's folder. The route
stage was held for 18 minutes while trial A ran beside it, and went on
from where it stood.

4.2 ECO
-------

With the slew margin the ECO made the repairs of trial C::

   [INFO RSZ-0034] Found 136 slew violations.
   [INFO RSZ-0038] Inserted 101 buffers in 106 nets.
   [INFO RSZ-0094] Found 109 endpoints with setup violations.
       final |  1 |  17 |  0 |  0 |  1 | -0.0% | 12.843 | ... |  0 | u_mac_table.way\[0\].u_way.u_bank0.u_macro/addr_in[6]
   [INFO RSZ-0032] Inserted 24 hold buffers.
   ECO: 141 cells added, 61 resized or moved, 1 clock pins moved, 65237 nets to route again
   ECO: 0 violations after detailed route
   ECO: after routing, setup 1.0 ps and hold 2.8 ps on the extracted parasitics

The full route took 64 minutes (peak 32 GB) and ended with 0 violations.
The reroute took 11.8 ps of setup and 0.2 ps of hold. Of the slew misses,
one pin was left, against 17 in round 2: ``_72339_/A1`` at 380.2 ps, the far
load of ``net9363`` again.

4.3 Final ECO
-------------

The first run of the final ECO (commit ``a19f2a4``) read::

   ECO final, start: setup 1.0 ps, setup TNS 0.0 ps, hold 2.8 ps, 1 slew and 0 capacitance misses
   ECO final: _53623_/B at 302.0 ps, driver _53615_ to OAI22x1_ASAP7_75t_SL
   ECO final: _72339_/A1 at 380.2 ps, driver place9363 to BUFx5_ASAP7_75t_SL
   ECO final: place6973 to BUFx6f_ASAP7_75t_SL, u_mac_table.way[0].u_way.u_bank0.u_macro/wd_in[9] at 9.0 ps (+8.1), hold 2.8 ps
   ECO final: place7665 to BUFx2_ASAP7_75t_SL, u_mac_table.way[2].u_way.u_bank1.u_macro/wd_in[48] at 13.9 ps (+11.6), hold 2.8 ps
   ECO final: _79233_ to OA211x2_ASAP7_75t_SL, u_mgmt.sgid_0[6]$_SDFFE_PP0P_/D at 24.5 ps (+20.2), hold 2.8 ps
   ECO final, after the setup swaps: setup 5.1 ps, setup TNS 0.0 ps, hold 2.8 ps, 1 slew and 0 capacitance misses
   ECO final: _72339_/A1 at 371.1 ps, net net9363: 1 of 13 loads beyond 56.5 um get a buffer at (174.8, 58.2)
   ECO final: 1 buffers added, 1 nets lose their wires

Its detailed route, with every other wire kept, ended its passes with 556,
525 and 525 violations (5 to 11 minutes a pass, 31 GB), where the route
stage falls from 24,575 to 3,692 in its second pass and 51 in its fourth.
It was stopped in its fourth pass, since it would not have ended within the session. The final
ECO now plans and reports the buffer but does not add it (commit
``e747a8a``), and its second run, on the same ECO database, made the same
five swaps and wrote the final files in 3 minutes::

   ECO final: 5 cells swapped (2 for slew, 3 for setup), 0 buffers added
   ECO final, at the end, on the extracted parasitics: setup 5.1 ps, setup TNS 0.0 ps, hold 2.8 ps, 1 slew and 0 capacitance misses

``_72339_/A1`` is the one pin left. Three attempts have missed it: the
repair and reroute of round 2's ECO, the repair to 80% of the limit in this
round's ECO, and the final ECO's swap of its driver with the buffer that it
plans. Its cause is the net's shape: a BUFx5 drives 12 loads within 20 um
and one 100 um east, and the routed wire to that load detours on M2 and M3.

5. Sign-off of the clean checkout
=================================

``make signoff`` in the clean checkout at ``53205a3`` took the ECO stages as
built and ran the whole sign-off run and the own checks in 18 minutes. Its
figures are in ``runs/signoff.csv`` and in the following table.

==============================  ==============================================================
Check                           Result
==============================  ==============================================================
slack                           Pass: setup +5.1 ps at SS in ``func`` (52,940 timed
                                endpoints), hold +2.8 ps at FF in ``func`` and ``shift``,
                                +10.5 ps at SS in ``shift``
electrical                      Open: 1 pin over 320 ps, ``_72339_/A1``, 371.1 ps at SS,
                                357.5 ps at TT, 351.7 ps at FF, in both modes
clocks                          Pass: clock slew 43.6 ps at most, port register skew 38.5 ps
structure, equiv, rtl, gatesim  Pass
power, ir                       Pass: 127.4 mW at the workload, 2.00% (14.0 mV) of drop
DRC, LVS, routing, grid         Pass
==============================  ==============================================================

The verdict is ``SIGNOFF OPEN eoib_slice (not signed off): 26 passed; open:
electrical``. Against round 2, slack now passes, and electrical is down from
17 pins to 1. Every own check of ``make own`` passed (12 of 12). The cell
report of that run reads::

   netlist  file                      instances  result
   synth    synth/1_synth.v               54499  PASS
   cts      4_cts.odb                     71407  PASS
   route    5_route.odb                   73243  PASS
   final    final/eoib_slice.odb         195167  PASS
   eco      7_eco.odb                    195167  PASS
   eco_final 8_eco_final.odb              195167  PASS

   Vt mix at sign-off (final/eoib_slice.odb), 63897 standard cells
   LVT       21402    33.5 %
   RVT       36865    57.7 %
   SLVT       5630     8.8 %
   Cells on clock nets, 14182: LVT 14114, RVT 50, SLVT 0, macro 18

The views were not written again from this build, so the views and
read-back of round 2 describe round 2's layout only.

6. Before and after
===================

==========================  ==================  ==================
Figure (sign-off run)       Round 2             Round 3
==========================  ==================  ==================
Setup, SS, ``func``         -3.6 ps (2 ends)    +5.1 ps
Hold, FF                    +1.8 ps             +2.8 ps
Slew pins over 320 ps, SS   17 (worst 368.7)    1 (371.1)
Clock slew / port skew      44.4 / 38.7 ps      43.6 / 38.5 ps
Placed standard cells       63,805              63,897
SLVT share                  8.8%                8.8%
IR drop / power             2.00% / 127.4 mW    2.00% / 127.4 mW
Verdict                     OPEN: slack,        OPEN: electrical
                            electrical
==========================  ==================  ==================
