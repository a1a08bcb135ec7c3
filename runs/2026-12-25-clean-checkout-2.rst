==========================================================
Run record: release 1.3 from a clean checkout, second part
==========================================================

1. Runs
=======

The clean checkout of "Run record: release 1.3 from a clean checkout, first
part" was cloned again into a folder of the same name, so that synthesis
wrote the same netlist, and its build folder (a cache outside the
repository) still held every stage up to the release's finish database.
The runs of this record are given in the following table. Backend stages ran
at eleven threads.

===============================  =============================================================
Run                              What ran
===============================  =============================================================
Clean checkout, release          ``make signoff`` at ``7621d62``, started 12:13. The checkout
                                 was moved to ``9dbf6ef``, ``ebd4fde``, ``6c5cd7f`` and
                                 ``d31f0d7`` during the release's ECO stage; none of these
                                 changes an input of a release stage (section 2)
Clean checkout, ECO level        the same ``make signoff`` went on to the ECO level, whose
                                 layout stage stopped; the run was stopped in the level's
                                 own checks (section 3)
ECO layout trials                ``flow/eco1.tcl`` on the clean checkout's release database
                                 in scratch folders, three times (section 3)
ECO level, again                 ``make eco1_final`` in the clean checkout at ``1d9ac16``
                                 (section 4)
Route seed                       ``flow/eco1_route.tcl`` on the earlier build's ECO layout
                                 with its learned state and with that state's layout line
                                 spoiled, stopped after the seed (section 5)
Bench                            both benches, their gate-level runs and mutant checks with
                                 the new counter windows (section 6)
CI                               ``.ci/run`` at ``6c5cd7f`` (stopped) and at ``d31f0d7`` in a
                                 fresh clone with an empty ``HOME`` (section 7)
===============================  =============================================================

2. Release Level
================

Make found every stage up to the finish database done by content and
started with the ECO stage, which repeated the first part's course: the
same start, repairs and violation counts after each router pass. The
figures are given in the following table.

==========================================  ==========================================
Figure                                      Value
==========================================  ==========================================
Start (finish stage SPEF)                   setup -59.3 ps, hold -7.4 ps, 50 slew and
                                            capacitance misses
Cells added, resized or moved               639, 86; 4 clock pins moved
Nets routed again                           64,812
Detailed route                              26,237, 4,196, 2,988, 84, 10, 6, 6 and 0
                                            violations after the passes; 2 h 26 min,
                                            peak 33.5 GB
After the route (extraction)                setup -0.5 ps, hold +0.5 ps
Final ECO                                   1 driver swapped for slew, 4 cells for
                                            setup, no buffer; setup +5.8 ps, hold
                                            +0.5 ps, 0 slew and capacitance misses
==========================================  ==========================================

The stage ran from 12:25 to 15:00, beside a bench helper run and CI, and the
final ECO ended at 15:06. The sign-off run, ``signoff run
signoff/eoib_slice.toml --record``, ended::

    SIGNOFF PASS eoib_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

========================================  ==================================
Figure                                    Value
========================================  ==================================
Setup, hold (``func``)                    +5.8 ps at SS, +0.5 ps at FF
Routing, DRC, LVS                         0 violations, 0 deck markers
                                          (96,296 markers in rules that
                                          stock blocks break), clean
Placed cells, cell area                   64,498, 9,918.6 um2
Wire length, vias                         707,393 um, 771,768
Power, IR drop                            127.55 mW, 2.03% (14.2 mV)
Mutants, coverage                         96.7% (100% in control), 99.7%
                                          of lines and 99.4% of branches
========================================  ==================================

The run took about 22 minutes. The own checks (``make own``) ended ``own:
12 passed, 0 failed``. The layout picture is
``2026-12-25-clean-checkout-release.png``. The machine's memory in use rose
to 26 GB during the sign-off run, with an ECO layout stage beside it, so
the ECO level's route (34 GB) was not run beside a sign-off run.

3. ECO Level: Layout Stage
==========================

The same ``make signoff`` then built the ECO level. Its layout stage found
the taps by function on the new release database, as on the earlier one,
and placed the patch after clearing fill within 12 um. It then stopped::

    Error: eco1.tcl, 1091 ECO1: chain 3 has no gap for u_mgmt.station_moves_high\[4\]$_SDFF_PP0_ in bin 22

Chains were assigned by shortest detour, with a chain that had no gap for a
flop's bin kept as a last choice. The capacities add up to the flops
exactly, so once the chains with a gap for bin 22 were full, the last flop
fell to one without. The level's own checks each tried the layout stage
again, so the run was stopped at 16:05. The ECO level has no verdict from
this ``make signoff``.

The stage was then run in scratch folders on the same release database.
Chains now take a flop only where they have a gap for its bin, and a flop
left over takes a chain through an augmenting path (design review, row
E11). The next two trials showed the cost of the clock leaves, as the
following table shows.

==============================  ==============  ==============  ====================
Trial                           Hold buffers    Cells added     Leaves' mean arrival
                                                (goal 322)      at FF (ps)
==============================  ==============  ==============  ====================
Nearest leaf                    103             353             195.5 to 253.0
Within 15 ps of the nearest     103             351             236.5 to 266.5
leaves' median (251.5 ps)                                       (window)
Within 15 ps before the         23              267             193.3 to 198.8
launching registers' median
(199.8 ps)
==============================  ==============  ==============  ====================

The second trial's script was edited while it ran, to log each hold
buffer's endpoint, and it stopped with a Tcl error after its summary line,
so its figures come from its log.

The hold buffers went to the counter's data pins, launched by
``u_reset.rst`` (232.4 ps at FF) and ``u_mgmt.rsp_word[0]`` (238.7 ps)
through short paths into flops clocked at about 250 ps (10 to 26 ps short),
and to the new flops' scan inputs (30 to 42 ps short). The median of the
nearest leaves left both where they were. The 228 release registers that
launch into the new flops have a median FF arrival of 199.8 ps, and leaves
within 15 ps before it put the flops at most 61.2 um from their leaf
buffer (design review, row E12). The third trial left 18 endpoints short,
mostly scan inputs after the new flops, and one release pin,
``u_mgmt.max_frame[6]/D``, at -0.3 ps on the stage's estimates (+17.3 ps in
the release's sign-off), from ``u_reset.rst`` whose net the patch
changed and which the stage therefore times on placement estimates.

4. ECO Level, Again
===================

``make eco1_final`` started at 16:20 in the clean checkout at ``1d9ac16``.
Its layout stage wrote the layout of the third trial: 267 cells added, 23
hold buffers. The route's attempt 1 started at about 16:30, seeded with 225
released nets from the learned file, no blockage, on the crop
(80.1, -4.9) to (288.2, 105.2) um, export DEF hash
``ac40c6c27294dfe3a12b085e7cd75ad3``. The machine was shut down during
attempt 1, and the build folder was lost with it, so this run has no route
result and the ECO level has no verdict.

5. Route Seed
=============

The earlier build's route learned its releases on a layout that the clean
checkout does not repeat, and ``flow/eco1_route.tcl`` would start at
attempt 1 with nothing learned. From ``9dbf6ef`` attempt 1 on another layout
takes the learned file's released nets whose names come from synthesis
(a repair stage's ``net`` and a number names another net on another
layout), those of them whose guides lie in the changed nets' area grown by
10 um, and its pins without access point. Its blockages, which are
coordinates, are not used. On the earlier build's export, with the file's
layout line spoiled, the seed released 225 of 225 names; a missing name
and a net far from the patch added to a copy of the seed were dropped.
With the file as committed, the same export started at attempt 11 with 321
releases and 73 blockages, as before.

6. Bench
========

The clear window of ``mgmt`` pins the clear-meets-event outcome of the
interface specification, section 5.2, for the five encapsulator counters,
``LEARNS`` and ``AGED_OUT`` on both levels and for ``STATION_MOVES`` on the
ECO level. It places reads like the clears, so that a clear that dropped
its cycle's event is one cycle off the read's boundary and fails. The ECO
bench takes ``STATION_MOVES`` across 2^16 by 65,600 moves. The results are
given in the following table.

==============================  ===================  ===================
Check                           ``eoib_slice``       ``eoib_slice_eco1``
==============================  ===================  ===================
Bench                           16 of 16, 54 s       16 of 16
Gate-level runs (earlier        24 of 24, 417 s      24 of 24, 400 s
build's netlists)
Mutants, coverage               2 of 2, 5 of 5       2 of 2 (257 s)
==============================  ===================  ===================

A copy of the RTL whose counters restart from 0 on a clear failed all seven
sweeps of ``mgmt``; a patched copy whose ``STATION_MOVES`` dropped the
clear-cycle event and whose read left out the pending carry failed both
windows, and one whose upper half never took the carry read 64 after
65,600 moves. The clean checkout's release sign-off ran with these benches
(section 2). The design review lists what stays open: the decapsulator
counters and ``LEARN_DROPS`` cannot meet a clear in a bench run, and the
wrap at 2^32 is not tested.

7. CI
=====

At ``6c5cd7f`` the failing case of the scan shift simulation stopped
with::

    rm: cannot remove 'build/eoib_slice/stamps/place.new': No such file or directory

After placement, three chains of CI steps judge the placement stamp side by
side, and all wrote and removed one ``.new`` file. The stamp's new hashes
now go to a file named by the shell's process number (``d31f0d7``). Three
makes of one stamp side by side failed in 199 of 200 tries with the shared
name and in none with the new one. That CI run was stopped, and CI at
``d31f0d7`` ended ``ci: 12 passed, 0 failed`` in 42.9 minutes at ``nice -n
19`` beside the release's ECO stage, placement taking 28.4 minutes of it.

8. Failed or Not Checked
========================

- The clean checkout's ``make signoff`` signed off the release and stopped
  at the ECO level's layout stage. The rerun of the level (section 4) was
  cut off in its route by a machine shutdown. The ECO level has no verdict
  from a clean checkout.
- The hold of ``u_mgmt.max_frame[6]/D`` after the ECO layout is known only
  on the stage's estimates.
- CI remains above the 20-minute aim.
