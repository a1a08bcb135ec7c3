=========================================================
Run record: release 1.3 from a clean checkout, first part
=========================================================

1. Runs
=======

The goal of release 1.3 is one ``make signoff`` from a clean checkout that
rebuilds the release and the station-move ECO level and signs off both. The
runs of this record are given in the following table.

===============================  =============================================================
Run                              What ran
===============================  =============================================================
Clean checkout                   ``make signoff`` in a fresh clone at ``0242215`` with an empty
                                 ``build/`` (a link to its own cache folder), started 05:52.
                                 Backend stages at eleven threads. Stopped at the end of the
                                 session in the release's ECO stage (section 2)
CI, in series                    ``.ci/run`` at ``0242215`` in a fresh clone with an empty
                                 ``HOME``, beside the clean checkout (section 3)
CI, in chains                    ``.ci/run`` at ``5483958`` the same way, at ``nice -n 19``
                                 beside the clean checkout's route stage (section 3)
CI, steps left out              ``make ci`` in that clone with six steps left out of the
                                 chains (section 3)
Placement repeated               floorplan and placement scripts at four threads in a second
                                 clone of ``0242215`` in another folder, on a copy of the clean
                                 checkout's synthesized netlist (section 2.1)
Bench past ``tkeep``             ``signoff run --only design,bench`` on both levels with the
                                 new ``ib_tx_`` check, and on a spoiled copy of the RTL
                                 (section 4)
===============================  =============================================================

2. Clean Checkout
=================

2.1 Stages up to the finish database
-------------------------------------

The clean checkout gave the earlier build's results (the release rebuild at
``43186ca`` in the working checkout, "Run record: release rebuild and
station-move ECO trial") as far as the placer's mirroring, and from there a
layout of its own. The following table compares the two.

==========================  ===================================  ===================================
Stage                       Clean checkout (``0242215``)         Earlier build (``43186ca``)
==========================  ===================================  ===================================
Synthesis                   equal, but for the checkout's        (reference)
                            folder in the source attributes
Floorplan database          equal, but for those paths
Scan chains file            equal (MD5 ``b9ceb9eb...``)          equal
Placement                   22,408 cells mirrored; the DEF       22,407 mirrored
                            differs in the orientation of 10
                            cells, and in no position
Tree stage                  25,605 mirrored; setup +3.8 ps,      25,606 mirrored; +3.8 ps,
                            hold +2.1 ps on estimates            +2.1 ps
Global route, before        setup -111.6 ps, hold -29.7 ps       -134.2 ps, -38.5 ps
repair
Global route, after         setup -13.6 ps (TNS -79.3 ps),       -10.4 ps (-24.1 ps),
repair                      hold +0.8 ps                         +7.4 ps
Detailed route              120 min at eleven threads, first     142 min at eight threads,
                            pass 31.6 min (25,222 violations),   first pass 44 min (25,446);
                            0 violations; 713,498 um, 768,172    0; 711,675 um, 762,497 vias;
                            vias; peak 33.7 GB                   peak 31.9 GB
Finish database             09:26, 3 h 34 min after the start    (two sessions)
==========================  ===================================  ===================================

Eleven threads saved little in detailed routing (120 against 142 minutes),
and the router's memory grew by 1.8 GB. The mirroring differs by one cell
in placement and in the tree stage. The only difference in the inputs is
the checkout's folder in the netlist's source attributes, which the
databases carry. A second clone in another folder, given a copy of the
clean checkout's netlist, wrote a floorplan database and a placement
(database and DEF) equal to the clean checkout's byte for byte, with
22,408 cells mirrored. Placement therefore repeats on equal inputs, and the
layout follows the name of the folder in which synthesis ran. A rebuild of
release 1.3 must run in a folder of the same name to repeat its layout.

A clean checkout elsewhere gives a release layout of its own, and the ECO
route's learned state, which names nets and places blockages of one
layout, is used only on the export DEF whose MD5 hash it carries (from
``0242215``). On any other layout the route starts at attempt 1.

2.2 Release ECO stage
---------------------

The ECO stage started at 09:28 from the finish database and its
extraction. Its start and its repairs, against the earlier build's, are
given in the following table (``build/eoib_slice/logs/7_eco.log``).

==========================================  ======================  ======================
Figure                                      Clean checkout          Earlier build
==========================================  ======================  ======================
Start (finish stage SPEF)                   setup -59.3 ps,         -49.7 ps, -2.6 ps,
                                            hold -7.4 ps, 50 slew   42 misses
                                            and capacitance misses
Clock pins moved (stage summary)            4, and the gated leaf   2, and the same
                                            buffer moved 23.4 um    buffer moved 23.2 um
Cells added, resized or moved               639, 86                 632, 84
Nets routed again                           64,812                  64,431
==========================================  ======================  ======================

The stage then routed every net again from the guides. Its detailed route
took 30.5 minutes for the first pass (26,237 violations), 42.7 for the
second (4,196) and 28.9 for the third (2,988), and stood at 30% of the
fourth (2,353) when the run was stopped at 11:28, 2 h into the stage and
5 h 36 min after the start. The earlier build's stage took 135 minutes in
all at eight threads. No ECO database was written, so the next run of
``make signoff`` in a checkout of the same folder name starts the stage
again from the finish database.

3. CI
=====

CI ran its twelve steps in series at ``0242215``: 12 passed, 0 failed, in
46.7 minutes beside the clean checkout's placement and tree stages.
Placement took 20 minutes of it, the scan shift simulation and its failing
case 5 minutes each, and the station-move bench 5 minutes.

From ``5483958`` the steps run in chains side by side. The steps that need
no layout form one chain, and placement another, after which the placed
design's checks and the two scan simulations run in three chains. Each step
writes its own log, and the logs are printed in the steps' order at the
end. At ``nice -n 19`` beside the route stage's detailed route (eleven
threads), CI took 36.1 minutes: 12 passed, 0 failed. Placement (24 minutes
there) is its longest step, and remains above the 20-minute aim.

A step that does not run has no status and counts as failed. ``make ci``
with six steps left out of the chains (``CI_UNPLACED=four_state
CI_PLACED=floorplan_check``) listed them as not run and ended ``ci: 6
passed, 6 failed`` with exit status 2.

4. Bench Check Past ``tkeep``
=============================

The interface specification, section 1, makes the bytes past ``tkeep`` on
``ib_tx_`` zero. The ``ib_tx_`` beat check of the testbench now fails a run
on any byte whose ``tkeep`` bit is low and which is not 0x00, on every beat
transferred. Both benches passed with it, as the following table shows.

==========================  ==================  ==================
Level                       Design              Bench
==========================  ==================  ==================
``eoib_slice``              14 of 14, 11 s      16 of 16, 53 s
``eoib_slice_eco1``         14 of 14, 14 s      16 of 16, 50 s
==========================  ==================  ==================

Across the twelve runs of the release bench, 5,038 of 39,281 ``ib_tx_``
beats have bytes past ``tkeep``, 17 of them closing beats. A copy of the RTL
outside the repository that set byte 31 of every short last beat to 0xA5
failed nine of the twelve runs on the check, the first with::

    BENCH FAIL sizes at 1052.8 ns (cycle 1052): ib_tx byte 31 past tkeep 0fffffff is a5, expected 00 (last 1 user 0)

``workload``, ``table_order`` and ``table_load`` passed on that copy,
because none of their packets ends in a short beat. The failing case ran on
the release bench alone, and no failing case touched a closing beat.

5. Failed or Not Checked
========================

- ``make signoff`` from the clean checkout did not end in this session: it
  was stopped in the release's ECO stage, so neither level has a verdict
  from it. The finish database and every stage before it are kept in the
  clean checkout's build folder.
- The layout depends on the folder name of the checkout, through the
  source attributes of the synthesized netlist. Synthesis that writes no
  folder into the netlist would remove that dependence, but it gives a new
  layout, so it was not made during the rebuild.
- CI remains above the 20-minute aim.
- The bytes past ``tkeep`` on ``eth_tx_`` are undefined and not checked.
