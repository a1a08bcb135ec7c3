=================================================
Run record: closure round 4, long branches bounded
=================================================

1. Runs
=======

Round 4 changes one line of the flow: the ECO's slew repair, which runs
ahead of its full reroute, now bounds every branch from a driver to a load
at 90 um of Steiner length (``flow/eco.tcl``, commit ``38cf1f1``). The
stages before the ECO and the final ECO are those of round 3. The runs are
given in the following table.

===============================  =============================================================
Run                              What ran
===============================  =============================================================
Dry run                          ``flow/eco.tcl`` of ``38cf1f1`` on round 3's finish
                                 database, in a copy outside the repository that stops
                                 after ``repair_design``; four threads
Trial                            ``make eco_final`` at ``38cf1f1`` on a copy of round 3's
                                 build; killed by the kernel for memory in the router's
                                 second pass (section 4)
Clean checkout                   A fresh clone with an empty ``build/`` at ``37197bf``,
                                 ``make signoff`` with an empty ``HOME``. Its ECO stage
                                 stopped on a clock pin (section 5.2); ``bf0ae30``, which
                                 changes only ``flow/eco.tcl`` among the flow's scripts, was
                                 pulled into it and ``make signoff`` was started again there,
                                 from the finish stage's database
===============================  =============================================================

2. Diagnosis
============

The pin left by round 3 is ``_72339_/A1``, the far load of ``net9363``. Its
driver, the repair buffer ``place9363`` (BUFx5), sits at (126.6, 66.6) um
with 12 loads within 20 um, and ``_72339_`` sits at (222.9, 49.8) um, a
branch of 113 um of Steiner length. The finish stage's parasitics already
read it at 395.3 ps, so the route stage's wire had the same fault, and the
ECO's full reroute made it again (380.2 ps, 371.1 ps after the final ECO's
swap of the driver)::

   _72339_/A1                            320.00  395.25  -75.25 (VIOLATED)    finish stage
   _72339_/A1                            320.00  380.15  -60.15 (VIOLATED)    after the ECO

Between the two lie the hub bank (``u_mac_table.u_hub_bank``, x 159.0 to
175.8 um) and the age bank (``u_mac_table.u_age_bank``, x 185.8 to
194.1 um), both from y = 36.4 to 78.4 um. The banks' obstructions cover M1
to M4. The ECO's global route wrote no congestion report, since it found no
overflow. Its guides for the net run south from the driver's cluster on M2
to M4, pass below both banks at y = 22.8 um on M4, and rise on M5 and M6
only past the age bank. The routed wire follows the guides exactly: 186.4 um
for the whole net, of which 23.7 um on M2, 58.1 on M3, 62.9 on M4, 17.6 on
M5 and 24.2 on M6. The picture below (``scripts/net_picture.py`` on round
3's final DEF; the banks in blue, the driver and the far load as white
squares) shows the detour.

.. image:: 2026-12-23-closure-4-net9363.png

The extraction gives the far load 6.6 kohm of path resistance, that of
143 um of M2, and 37.7 fF of wire on the whole net. Repair had estimated the
branch from placement, straight and at the signal wire's mean values
(32.3 ohm/um), and so passed a driver that cannot carry the routed branch.
No bound on branch length was set in any repair, and the resizer's own
default found no long wire at this size.

3. Fix
======

The bound comes from the lower layers' values at SS (M2: r = 46.2 ohm/um,
c = 0.185 fF/um; the extraction rules have one corner) and the slew limit.
The far-end slew of a branch routed as M2 is taken as S = ln 9 · r · c · Lr².
On the branch above, ln 9 · 6.6 kohm · 26.4 fF gives 383 ps, against the
380.2 ps that timing read. The routed length over the Steiner length is
Lr / L = 143 / 113 = 1.27 there. With the ECO's target of 80% of the limit
(256 ps), Lr must stay under 117 um, so L under 92 um, taken as 90 um::

   repair_design -slew_margin 20 -max_wire_length 90

A buffer made there is placed with the ECO's other new cells and routed by
its full reroute, which is known to converge. The route stage's far loads
are of the same class, since the finish stage read this pin at 395.3 ps,
but the ECO destroys and routes again every wire that the route stage made,
so the bound at the ECO governs every branch that reaches the last detailed
route. The stages before the ECO are therefore left as they were.

The dry run on round 3's finish database showed the bound's cost::

   [INFO RSZ-0034] Found 136 slew violations.
   [INFO RSZ-0036] Found 1 capacitance violations.
   [INFO RSZ-0037] Found 456 long wires.
   [INFO RSZ-0039] Resized 44 instances.
   [INFO RSZ-0038] Inserted 581 buffers in 553 nets.

Round 3's repair had inserted 101 buffers in 106 nets, so the bound adds
480 buffers (+0.3% of area), and no slew or capacitance miss was left on
the estimates.

4. Trial
========

The trial ran the ECO stage at ``38cf1f1`` on a copy of round 3's build.
Its repairs were those of the dry run, then::

   [INFO RSZ-0094] Found 165 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 28 hold buffers.
   ECO: 626 cells added, 87 resized or moved, 1 clock pins moved, 64735 nets to route again

Its detailed route ended the first two passes with 18,340 and 3,559
violations (round 3: 17,618 and 3,327), and was killed by the kernel for
memory 37 seconds into the third pass, at 31.4 GB, when another sign-off
run started beside it. It was not run again, since the clean checkout's
route stage then needed the memory. The trial therefore gives no figure
after routing.

5. Clean checkout
=================

5.1 Stages before the ECO
-------------------------

The clean checkout rebuilt synthesis, floorplan and placement with the same
netlist as round 3 (the files differ only in the clone's folder name in the
source attributes) and the same scan chains file, byte for byte. The tree
stage did not repeat round 3 exactly: its last detailed placement mirrored
25,606 cells against round 3's 25,607, and from there the layouts differ.
The route stage began at setup -111.0 ps (round 3: -102.0 ps) and its
detailed route took 88 minutes to 0 violations (706,064 um of wire and
763,901 vias, against 710,712 um and 763,279). The stages before the ECO
therefore give a layout of their own on each run, and the figures below are
this run's alone. The machine carried other work beside it, so its times are
longer than round 3's.

5.2 ECO, first start
--------------------

The ECO stage stopped at once::

   Error: eco.tcl, 114 ECO: u_decap_parse.learn_qpn\[11\]$_DFF_P_ has 64.276276 ps of clock slew behind a clock gate

The tree had placed the leaf buffer of
``clknet_4_5_0_u_decap_parse.learn_clk`` (BUFx12) at (196.2, 41.0) um, east
of the age bank, and its seven registers at x = 178 to 182 um, west of it.
All seven read 64.0 to 65.4 ps at SS, against the ECO's bound of 55 ps (the
limit is 60 ps at TT). The ECO knew only how to move one register to
another leaf net of the free register tree, and these sit behind the learn
stage's clock gate. A move to the gate's other leaf net would not have
helped, since its buffer stands beside the first one.

Commit ``bf0ae30`` moves the buffer of a leaf net whose every register is
over the bound to the middle of its loads, and legalizes it with the port
buffers while every other cell stays locked. A single pin over the bound
still moves to the nearest leaf net, now under the same root (the ``clk``
port or the same clock gate). A copy of the new ECO that stops after
legalization gave, on this checkout's finish database::

   ECO: clknet_4_5_0_u_decap_parse.learn_clk with 7 registers at up to 65.4 ps of slew, its buffer clkbuf_4_5_0_u_decap_parse.learn_clk moved 23.3 um to their middle

with the buffer legal at (182.6, 50.5) um. ``bf0ae30`` was then pulled into
the clean checkout and ``make signoff`` started again. Make redid the ECO
and every stage after it, and took the stages before it as built.

5.3 ECO and final ECO
---------------------

::

   ECO: setup -41.2 ps against 12, hold -3.0 ps against 3, 45 slew and capacitance misses
   [INFO RSZ-0037] Found 457 long wires.
   [INFO RSZ-0038] Inserted 595 buffers in 562 nets.
   ECO: 637 cells added, 83 resized or moved, 1 clock pins moved, 65076 nets to route again
   ECO: 0 violations after detailed route
   ECO: after routing, setup -32.7 ps and hold 0.7 ps on the extracted parasitics
   ECO final, start: setup -32.7 ps, setup TNS -123.2 ps, hold 0.7 ps, 1 slew and 0 capacitance misses
   ECO final: 26 cells swapped (2 for slew, 24 for setup), 0 buffers added
   ECO final, at the end, on the extracted parasitics: setup 5.0 ps, setup TNS 0.0 ps, hold 0.7 ps, 0 slew and 0 capacitance misses

The full reroute of the bounded ECO cost 44.7 ps of setup (round 3: 11.8
ps), and the final ECO's flavour swaps took it back to +5.0 ps. Hold ends
at +0.7 ps, 2.1 ps below round 3's +2.8 ps, since the final ECO keeps hold
only at its floor of min(1.0 ps, start). No slew pin is left.

6. Sign-off
===========

``make signoff`` ended ``SIGNOFF PASS eoib_slice: 27 passed`` and
``own: 12 passed, 0 failed``. ``signoff run signoff/eoib_slice.toml
--release`` on the same build, at the same commit, ended ``SIGNOFF PASS
eoib_slice: 28 passed`` in 14 min 34 s. The figures are in
``runs/signoff.csv``.

==========================  ==================  ==================
Figure (sign-off run)       Round 3             Round 4
==========================  ==================  ==================
Setup, SS, ``func``         +5.1 ps             +5.0 ps
Hold, FF                    +2.8 ps             +0.7 ps
Slew pins over 320 ps, SS   1 (371.1)           0
Clock slew / port skew      43.6 / 38.5 ps      45.6 / 39.6 ps
Placed standard cells       63,897              64,760
IR drop / power             2.00% / 127.4 mW    2.06% / 127.5 mW
Verdict                     OPEN: electrical    PASS
==========================  ==================  ==================

After the run, ``0c87404`` was pulled into the clean checkout for the views
stage only. ``make views`` wrote the views with the hold models, and
``make readback`` passed (the hold model gives every earliest output change
within the limits), as did ``make readback_bad``.

7. Failed or not checked
========================

- The trial of section 4 was killed for memory and gave no figure.
- The clean checkout is not one commit throughout: built at ``37197bf`` to
  the finish stage, then ``bf0ae30`` from the ECO on, then ``0c87404`` for
  the views. A single-commit rebuild was not run.
- The tree stage is not repeatable across runs (section 5.1).
- Hold ends 2.1 ps below round 3.
