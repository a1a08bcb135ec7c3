======================================================================
Run record: release ECO stages rebuilt, station-move ECO on the result
======================================================================

1. Runs
=======

The build folder of the run in "Run record: release rebuild and station-move
ECO trial" was kept, with the release rebuild's finish database
(``6_final.odb`` at ``43186ca``). The runs are given in the following
table.

===============================  =============================================================
Run                              What ran
===============================  =============================================================
Release ECO, first try           ``make eco_final`` at ``4ec3d0f`` from that finish database,
                                 eight threads. Stopped with an error in its ECO stage
                                 (section 2)
Release ECO, second try          ``make eco_final`` with the ECO stage's setup repair changed
                                 (``953cc26``), eight threads (sections 2 and 3)
Release sign-off run             ``make signoff_run`` on the second try's final database
                                 (section 4)
ECO route method                 ``flow/eco1_route.tcl`` on the flow's gcd example of the kit and
                                 on the eoib trial database of the earlier record, four threads
                                 (section 5)
Station-move ECO                 ``make eco1_route`` (layout stage and route of the changed nets)
                                 on the second try's final database, eight threads (section 6)
===============================  =============================================================

2. Release ECO Stage
====================

The first try stopped eight minutes in. Setup repair (``repair_timing
-setup``) had run 57 iterations, removed one buffer and swapped one pin,
when it ended with ``GRT-0703`` (no segment of the global route connects to
the pin position). The global route that the repair keeps up to date held a
net whose route missed a pin that one of these moves had changed. Round 4
had not met this error, since its finish database was another layout.

``flow/eco.tcl`` now runs that repair with ``-skip_pin_swap`` and
``-skip_buffer_removal``, so that every kept pin stays where it was and
only sizing and new buffers remain. The second try then gave the
following figures (``build/eoib_slice/logs/7_eco.log``).

==========================================  =========================
Figure                                      Second try
==========================================  =========================
Start (finish stage SPEF)                   setup -49.7 ps, hold -2.6 ps,
                                            42 slew and capacitance misses
Design repair                               44 resized, 598 buffers in 574 nets
Setup repair                                41 resized, 5 buffers;
                                            setup +12.0 ps on estimates
Hold repair                                 13 buffers
Cells added, resized or moved               632 added, 84 resized or moved,
                                            2 clock pins moved
Detailed route of every net                 135 minutes, 0 violations,
                                            704,805 um, 765,965 vias,
                                            peak 33.4 GB
After the route (extracted)                 setup -17.8 ps, hold +3.7 ps
==========================================  =========================

3. Release Final ECO
====================

On the ECO's own extraction, the final ECO swapped one driver to its SLVT
twin for slew (``_75857_/A`` at 301.2 ps) and eight cells for setup, and
added no buffer (``build/eoib_slice/reports/eco_final_changes.rpt``).

==========================================  =========================
Figure                                      Final ECO
==========================================  =========================
Setup (SS, extracted)                       +5.1 ps, TNS 0.0 ps
Hold (FF, extracted)                        +3.7 ps
Slew and capacitance misses                 0 and 0
Final database written                      13:09, 2.5 hours after the start
==========================================  =========================

4. Release Sign-Off Run
=======================

``signoff run signoff/eoib_slice.toml --record`` on the final database of
the second try: **SIGNOFF PASS eoib_slice**, 28 checks passed; frozen,
antenna, rebuilt, levels, faults and record not applicable. It took 40
minutes (rtl last, at 2,408 s). Its figures, recorded in
``runs/signoff.csv`` (which they replace), against closure round 4's:

==========================  ============  ============
Figure                      This run      Round 4
==========================  ============  ============
Setup slack (ns)            0.005083      0.004962
Hold slack (ns)             0.003737      0.00071
Power (mW)                  127.489       127.512
Wire length (um)            704,806       700,450
Cell area (um2)             9,893.92      9,935.99
IR drop                     2.02%, 14.2 mV  2.06%, 14.4 mV
Clock skew (ps)             74.6          39.6
Clock slew (ps)             48.5          45.6
==========================  ============  ============

The own checks (``make own``) ran after it: 12 passed, 0 failed. The layout picture is ``2026-12-24-release-eco-rebuild.png``.

5. Route Method of the Station-Move ECO
=======================================

In the earlier record, the route of the changed nets in the ECO database
itself made the router visit the whole die, with every kept net in its
passes. ``flow/eco1_route.tcl`` now routes them in a scratch database
instead: the ECO database is written as DEF with its guides, a session
reads the DEF, rebuilds each kept net's wires as special wires of the same
shapes (the router never routes special nets and treats them as fixed),
routes the changed nets on their guides, and writes their wires as wire
codes, which the ECO database takes net by net. Where violations remain,
the kept nets that they name are released to the router in the next
attempt (at most three), and their new wires are imported too.

=====================================  ==================================================
Test                                   Outcome
=====================================  ==================================================
gcd of the flow's examples, 6 nets      0 violations after the second pass, 0.4 minutes; import
unrouted                               gave the 6 nets their wires, no other net changed
Same, first attempt stopped at pass 0  5 violations, 2 kept nets named and released;
(``ECO1_ROUTE_END_ITER=0``)            second attempt 0 violations; import gave 8 nets
                                       wires
Same, router on the result             a net of the example's clock, with a non-default
                                       rule, met a routed net at M3 spacing that the
                                       held shapes do not carry; the design's nets have
                                       no such rule
eoib trial database (finish stage),    65,154 kept nets held (1,494,889 shapes), 408 nets
408 nets, four threads                 routed: 1,486 violations after the first pass,
                                       89 at pass 13, unchanged in the next passes; killed
                                       at 56 minutes when the memory ran out beside the
                                       release's route (its score made it the one
                                       killed), 11.8 GB peak
=====================================  ==================================================

The second and later attempts were added after that trial: its 89
violations stood still, so an attempt before the last stops at 25 passes
and names its kept nets for release.

6. Station-Move ECO on the Release Database
===========================================

6.1 Layout
----------

``flow/eco1.tcl`` on the second try's final database
(``build/eoib_slice_eco1/reports/eco1.rpt``):

=============================== =========
Figure                          Value
=============================== =========
Logic cells added               290
  patch                         215
  scan buffers                  24
  repair buffers                6
  hold buffers                  45
Logic cells removed             0
Logic cells resized             0
Fill cells removed              1,857
Nets changed                    398
  of them new                   290
Chains (``clk``)                781 to 782 flops before, 783 to 784 after
New paths (estimates)           setup +26.0 ps, hold +6.2 ps
Whole block (estimates)         setup +5.1 ps, hold +3.7 ps, as the release
=============================== =========

6.2 Route
---------

``flow/eco1_route.tcl`` at eight threads. The export took 0.1 minutes.
The route session held 65,792 kept nets as special wiring (1,502,258
shapes) and routed 395 changed nets (3 more have one pin each). The
router's violations after each pass:

====================  ======================================================
Passes                Violations
====================  ======================================================
0 to 4                1,453, 653, 598, 301, 224
5 to 9                180, 165, 156, 142, 141
10 to 16              124, 117, 110, 105, 104, 103, 93
17 and 18             309, 163 (the router's passes with a wider rip-up)
19 to 22              133, 126, 126, 119
====================  ======================================================

The run was recorded at pass 22, about 50 minutes after the route session
began, and then stopped. Its first attempt stops at pass 25, and releases the kept nets that
its last violations name to a second attempt. The session ended before
the attempt did, so the route has no outcome here.

7. What Is Open
===============

- ``make own`` on the release database: 12 passed, 0 failed.
- The ECO level: the route of its changed nets (section 6.2) has no
  outcome. Its final stage, sign-off run, own checks and views have not
  run, so its frozen figures, timing and goals are not known.
- Whether releasing the named kept nets takes the route to zero is
  unknown. Each attempt costs about an hour at eight threads.
- The gcd test showed one case in which the held shapes are not enough: a
  net with a non-default rule loses its rule's spacing when it is held.
  The design gives no net such a rule, so the case does not arise here.
- CI at ``953cc26`` ran in a clean clone with an emptied environment
  (``env -i``, only ``PATH`` and an empty ``HOME``): 8 passed, 4 failed.
  The four (four_state, four_state_bad, scan_shift, scan_shift_bad) stopped
  at once because ``FLOW_HOME`` was unset, which the machine's environment
  sets. Run again in that clone with the machine's environment and an
  empty ``HOME``, all four passed (scan_shift_bad caught its
  spoiled chain). The whole CI was not run again.
