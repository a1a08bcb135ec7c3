=========================================================
Run record: release 1.3 from a clean checkout, third part
=========================================================

1. Runs
=======

The machine that held the second part's build folder was replaced, and the
folder was lost with it. A third ``make signoff`` therefore started from an
empty build folder, in a checkout in a folder of the same name as before
(``clean``), at ``1d9ac16``. Backend stages ran at eleven threads. The runs
of this record are given in the following table.

===============================  =============================================================
Run                              What ran
===============================  =============================================================
Clean checkout                   ``make signoff`` at ``1d9ac16`` from an empty ``build/``,
                                 started 16:53 (section 3)
Placement repeat                 the placement stage (``flow/place.tcl``, four threads) run
                                 again in a scratch folder on a copy of the clean checkout's
                                 floorplan database (section 2)
CI                               ``.ci/run`` at ``50940cd`` in a fresh clone with an empty
                                 ``HOME`` (section 4)
===============================  =============================================================

2. Placement Does Not Repeat
============================

The clean checkout's placement stage mirrored 22,407 cells, where the second
part's build, in a folder of the same name and from the same synthesis
inputs, mirrored 22,408. CI's placement in a clone named ``ci``, with a
netlist equal to the clean checkout's but for the folder in the source
attributes, mirrored 22,408.

The placement stage was then run again on a copy of the clean checkout's
floorplan database, with the same netlist, constraints and four threads. Its
log equals the clean checkout's line for line up to the detailed placer's
mirroring step, including the global placer's 913 iterations and the
repair, and then reads::

    [INFO DPL-0020] Mirrored 22408 instances
    [INFO DPL-0022] HPWL after           557611.1 u

against 22,407 and 557,611.3 um in the clean checkout. The two DEF files
differ in the orientation of five cells near (69, 72) um and in no
position. The mirroring step (``optimize_mirroring`` in ``flow/place.tcl``,
and again in ``flow/cts.tcl``) therefore does not repeat on equal inputs,
and each build gives a layout of its own.

This corrects "Run record: release 1.3 from a clean checkout, first part",
section 2.1, which found that placement repeats on equal inputs and that the
layout follows the checkout's folder name. That finding rested on one pair
of runs whose mirroring happened to agree. Leaving the mirroring step out
would change the release flow and its layout, so it is not done in release
1.3; it is listed as open in the README.

3. Clean Checkout
=================

The stages ran as given in the following table (logs in the build
folder's ``logs/``).

==========================  ======================================================
Stage                       Course
==========================  ======================================================
Synthesis, floorplan        16:53 to 16:58
Placement                   16:58 to 17:14; 22,407 cells mirrored
Tree                        to 17:21; 25,607 cells mirrored
Route                       to 20:30; global route 4 min 46 s, 18 hold buffers;
                            detailed route 2 h 20 min at eleven threads, 24,824,
                            3,945, 2,795, 78, 2, 2 and 0 violations after the
                            passes; 714,996 um, 768,114 vias, peak 33.5 GB
Finish database             20:34, 3 h 41 min after the start
Release ECO stage           started 20:34 from the finish database: setup
                            -57.9 ps against its 12 ps margin, hold +0.2 ps
                            against 3 ps, 56 slew and capacitance misses; 644
                            cells added, 85 resized or moved, 3 clock pins
                            moved, 64,972 nets to route again; detailed route
                            started 20:43
==========================  ======================================================

The layout is the build's own (section 2): the second part's build started
its ECO stage at setup -59.3 ps with 639 cells added and 64,812 nets. The
detailed route of the ECO stage takes about two and a half hours at eleven
threads, and the session ended with it running, so this run wrote no ECO
database and has no verdict at either level. The finish database and every
stage before it stay in the build folder, from which make resumes by
content.

4. CI
=====

``.ci/run`` at ``50940cd`` in a fresh clone, with an empty ``HOME`` and at
``nice -n 19`` beside the clean checkout's synthesis, placement and tree
stages, ended ``ci: 12 passed, 0 failed`` in 26.5 minutes. Placement took 16
minutes of it (16:59 to 17:15), and the chains after it 5 minutes.
At ``2ad5ae4``, which differs from ``50940cd`` only in documents and
``runs/``, CI in a fresh clone ended ``ci: 12 passed, 0 failed`` in 31.7
minutes beside the release's ECO stage.

5. Failed or Not Checked
========================

- Neither level has a verdict from this run: it was stopped in the release's
  ECO stage.
- A whole clean rebuild of both levels takes about eight and a half hours
  at eleven threads (3 h 41 min to the finish database, about 2 h 35 min for
  the release's ECO stage, 25 minutes of sign-off, and about 1 h 40 min for
  the ECO level), longer than a session of the machine, so it ends only
  where the build folder survives between sessions. The two detailed routes
  of the release (route stage and ECO stage) take about 4 h 40 min of it.
- The placement stage's mirroring does not repeat (section 2); the tree
  stage's was not run twice.
