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

TBD

4. CI
=====

``.ci/run`` at ``50940cd`` in a fresh clone, with an empty ``HOME`` and at
``nice -n 19`` beside the clean checkout's synthesis, placement and tree
stages, ended ``ci: 12 passed, 0 failed`` in 26.5 minutes. Placement took 16
minutes of it (16:59 to 17:15), and the chains after it 5 minutes.

5. Failed or Not Checked
========================

TBD
