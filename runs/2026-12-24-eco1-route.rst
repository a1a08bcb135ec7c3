=========================================================================
Run record: route of the station-move ECO, release views, CI in a clone
=========================================================================

1. Runs
=======

The build folder of "Run record: release ECO stages rebuilt, station-move
ECO on the result" was kept: the release database (``make eco_final`` at
``953cc26``, SIGNOFF PASS) and the station-move ECO layout on it
(``build/eoib_slice_eco1/eco1.odb``). The runs are given in the following
table.

===============================  =============================================================
Run                              What ran
===============================  =============================================================
Release views and read-back      ``make -j2 release_views VIEW_THREADS=3``, then ``make
                                 readback`` and ``make readback_bad`` (six threads), on the
                                 release database (section 2)
CI in a clean clone              ``.ci/run`` at ``7c9651b`` in a fresh clone with an empty
                                 build folder, the machine's environment and an empty
                                 ``HOME``, beside the route (section 3)
Station-move ECO route           ``make eco1_route`` at ``7c9651b`` (attempts 1 and 2) and at
                                 ``22845a3`` resumed at attempt 3 (section 4), eight threads
===============================  =============================================================

2. Release Views and Read-Back
==============================

The views of the release database were written again, one OpenROAD
session a corner (``flow/views.tcl``), between 16:33 and 16:39. The
read-back at a top that holds one slice (``scripts/readback.py``) compared
600 outputs, both edges, at three corners: the hold model gives every
earliest output change within the limits (+0.5 ps later, -5.0 ps earlier),
at most +0.001 ps and at least -0.001 ps against the block. Its failing
case (one table of the fast hold model made 1 ps late) failed as it must:
``fast eth_rx_tready fall`` +0.95 ps later than the block, 1 of 1,200
earliest output changes.

3. CI in a Clean Clone
======================

``.ci/run`` at ``7c9651b`` (whose CI steps equal ``9f575e8``'s): **12 passed, 0
failed**, in 55 minutes (wall clock), on a machine shared with the eight
threads of the route. From the build folder's file times: the function
steps took about 4 minutes, synthesis 5, the floorplan under 1, placement
30 (four threads), the placed-database checks and simulations 15, and the
ECO level's function step 1. CI aims at 20 minutes; this run took 55,
within the 180-minute bound, and placement is what holds it above the aim.

4. Route of the Changed Nets
============================

FILLED IN BELOW
