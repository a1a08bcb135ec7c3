=====================================================
Run record: release rebuild and station-move ECO trial
=====================================================

1. Runs
=======

The build cache of the earlier runs was not available, so release 1.2's
database had to be rebuilt before the station-move ECO could start from it.
The runs are given in the following table.

===============================  =============================================================
Run                              What ran
===============================  =============================================================
Release rebuild                  ``make eco_final`` at ``43186ca`` in the checkout with an empty
                                 ``build/``, eight threads after placement. Stopped by hand
                                 when its ECO stage began (section 2)
ECO trial                        ``make eco1_layout eco1_route eco1_final`` on a copy of the
                                 rebuild's finish database, its SPEF and its chain file, in a
                                 folder outside the repository; route at four threads
                                 (section 3)
Equivalence reference            ``eco/eco1_reference.tcl`` on the rebuild's synthesis netlist
                                 with the trial's tap file (section 4)
===============================  =============================================================

2. Release Rebuild
==================

Synthesis, floorplan, placement and the tree took 35 minutes. The tree
stage's last detailed placement mirrored 25,606 cells, as in closure round
4. The route stage's detailed route took 142 minutes to 0 violations, with
711,675 um of wire and 762,497 vias (round 4: 88 minutes, 706,064 um and
763,901 vias), so this layout is again one of its own. Its first pass alone
took 44 minutes, and the router's peak was 31.9 GB.

At that pace the ECO stage, which routes every wire again, would have ended
about 2.5 hours later, past the time left for the session. The build was
stopped when the ECO stage began, and the machine was given to the trial of
the station-move ECO on the finish database. Release 1.2's final database
was therefore not rebuilt, and no sign-off run was made on it here.

3. Station-Move ECO Trial
=========================

3.1 Layout
----------

The trial starts from the finish database, ahead of the release's ECO
stages, so its timing is not release 1.2's (setup -49.7 ps and hold
-2.6 ps there on the finish stage's SPEF). It tries the stages, not the
figures of the level. ``flow/eco1.tcl`` found every tap by its function
and wrote the following (``reports/eco1.rpt``).

=============================== =========
Figure                          Trial
=============================== =========
Logic cells added               297
  patch                         215
  scan buffers                  30
  repair buffers                13
  hold buffers                  39
Logic cells removed, resized    0, 0
Fill cells removed              1,436
Nets changed                    411 (297 new)
``clk`` chains                  783 to 784 flops (781 to 782 before)
New paths, setup and hold       +21.7 ps and +5.1 ps on placement estimates
=============================== =========

The first legalization of the patch found no room within 3 um of its
cells (DPL-0036), and the stage cleared fill within 6 um and placed it
again. The layout stage took 10 minutes.

3.2 Route
---------

``flow/eco1.tcl`` ran the global route before the edits and the incremental
global route around them, so that every net has guides in ``eco1.odb``. The
incremental global route drops the wires of the nets that it routes again,
so the 411 changed nets reached the route stage without wires and every
other net with its wires. ``flow/eco1_route.tcl`` routed 408 nets in its
first attempt (three changed nets have a single pin), with 65,154 nets
keeping their wires. Pin access took 16 minutes at four threads and named
no pin without access (no DRT-1231).

The router's first pass nevertheless visited the whole die, because every
kept net still had its guides, and its memory matched the release's full
route (30.0 GB at four threads). Its log reads::

    Completing 30% with 1083 violations.
    elapsed time = 00:13:41, memory = 28326.94 (MB).
    Completing 60% with 1894 violations.
    elapsed time = 00:30:56, memory = 28768.37 (MB).

That run ended at 60% of the first pass, 50 minutes in, when the session
that had started it closed. It gave no result beyond these lines.

A second attempt, outside the committed flow, took the guides off every
kept net before the detailed route, so that the router has work only where
the nets to route run, and ran at eight threads. It still walked the whole
die in its first pass and reached 28.6 GB::

    Completing 30% with 1103 violations.
    elapsed time = 00:07:22, memory = 28569.77 (MB).

The first pass ended after 30.5 minutes with 3,627 violations, against the
release's full route, whose first pass took 44 minutes to 25,446::

    [INFO DRT-0199]   Number of violations = 3627.
    [INFO DRT-0267] cpu time = 03:50:15, elapsed time = 00:30:27, memory = 28578.69 (MB), peak = 30862.08 (MB)

The second pass was stopped by hand at 10%, when the session had to end.
Taking the guides off the kept nets therefore did not confine the router
to the patch's nets. Whether the violations come from the new nets alone,
or from kept nets that the router now treats as fixed, was not read.

No extraction, final ECO, sign-off run or own check of the level was run,
so the trial has no routed timing, no frozen figures and no view.

4. Equivalence Reference
========================

Against the resynthesis of the patched RTL, the sign-off command's
equivalence left 354 of 11,770 registers undecided (256 of
``u_encap_align.out_data``, 32 each of the alignment ICRC state and of the
ICRC term and target registers of the decapsulator, ``u_icrc.state[13]``
and ``u_icrc.check_good``), also with three times the time-out (692 s and
1,889 s). ABC maps that datapath afresh in the resynthesis. The reference
of the level is therefore the release's synthesis netlist with the gate
patch spliced in at the layout's taps (``make eco1_reference``). Against
it, the patch as placed on the release's placement and tree databases
proved every register (57 s and 69 s), and a reference with one tap on
the wrong net failed on ``u_table_engine.event_station_moves``. The rtl
check of the reference against the patched RTL passed, with the same ICRC
and alignment points resting on 20,000 random cycles (541 s), and the gate
simulation of the patched bench on the reference passed 24 of 24. The
trial's own tap file spliced without error: 214 patch cells, 34 of them
flops, 57 input taps and 34 rewired pins.

5. Open
=======

- Release 1.2's final database is to be rebuilt (the ECO and final ECO
  stages, about three hours on this machine at this pace), and the level's
  stages run from it.
- The route of the changed nets costs a whole-die pass of the router in
  both forms tried, about 30 GB and, at four threads, over 50 minutes for
  its first pass. The kept nets' wires after such a route, which the
  ``nets_rerouted`` goal bounds, are not known yet.
- The level's goals (322 cells added, 822 nets rerouted) are derived from
  the patch and the trial's layout figures, and no sign-off run has
  measured them.
- The single-commit clean rebuild that closure round 4 lacked was not
  finished either: this rebuild stopped at the finish stage.
