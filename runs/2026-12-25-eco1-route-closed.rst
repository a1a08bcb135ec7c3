==========================================================
Run record: station-move ECO route closed
==========================================================

1. Runs
=======

The build folder of "Run record: route of the station-move ECO, release
views, CI in a clone" was kept: the release database (SIGNOFF PASS at
``953cc26``), the ECO layout ``build/eoib_slice_eco1/eco1.odb`` and the
route stage's files (held DEF, guides, released nets of attempt 6, the
pin without access point of attempt 2). Every route attempt ran at eight
threads.

===============================  =============================================================
Run                              What ran
===============================  =============================================================
Check with two grids, trials     ``check_drc`` over the ECO check area on the release
                                 database and on the database of attempt 3 (whose sign-off
                                 run failed), with windows of 15 and 23 um (section 2)
Route attempt 6                  ``ECO1_ROUTE_START_ATTEMPT=6 make eco1_route`` (section 3)
Route attempt 7                  the same run, then resumed at attempt 7 with the new check
                                 and blockages (section 4)
Route attempts 8 to 11           ``ECO1_ROUTE_START_ATTEMPT=N make eco1_route``, resumed at
                                 attempts 8, 9, 10 and 11 after each script change
                                 (sections 5 to 7)
Final stage                      ``make eco1_final`` at ``0de5215`` (section 8)
Sign-off, own checks, views      ``make eco1_signoff_run``, ``make eco1_own``, ``make -j2
                                 eco1_views VIEW_THREADS=3``, ``make eco1_readback`` and the
                                 recipe of ``eco1_readback_bad`` (section 9)
===============================  =============================================================

2. Check With Two Grids
=======================

``check_drc`` works in windows of seven routing cells. With the database's
own fine grid it reported, after attempts 3 and 5, 578 to 590 violations
between kept wires alone in the ECO area, wires that the release's route
and sign-off passed; and over the whole area at once it ran out of the
machine's 48 GB. With a coarse grid whose windows are 15 or 23 um wide it
took 2.2 to 2.7 minutes over the whole area (85.5 to 246.4 um in x, -1.5
to 97.9 um in y) at four threads.

==============================  ==========  ==========  ===============
Database                        15 um       23 um       In both
==============================  ==========  ==========  ===============
Release (SIGNOFF PASS)          38          72          0
Attempt 3's final database      295         328         256
==============================  ==========  ==========  ===============

On attempt 3's final database the 256 violations in both name 232 pairs of
nets and cells, the same 232 pairs that the failed sign-off run's routing
check named (``build/signoff/eoib_slice_eco1/routing/violations.txt`` of
that run), with none more and none fewer. None of the 256 names one net
alone. So the route stage's check now runs twice, with windows of 15 and
23 um, and counts a violation only if both report it with the same type,
layer, shapes and box. After attempt 7 it took 3.3 minutes (both grids,
eight threads, 14.8 GB).

3. Attempt 6, Without Crop
==========================

311 kept nets released (those of attempts 1 to 5), 65,481 held. Pin
access 5.9 minutes; violations after each pass 2,157, 1,060, 1,043, 222,
52, 10, 10, 1, 1, ..., 1 at pass 16, the bound (35.4 minutes, 13.8 GB).
The one left: a metal spacing on M2 between ``_06852_`` and the held
``net10936``, which was released for attempt 7.

4. Attempt 7: Crop, New Check, Blockages
========================================

Three changes to ``flow/eco1_route.tcl`` took effect from attempt 7:

- **Crop.** The scratch session keeps only the box of the routed nets'
  guides with 10 um round it, (80.1, -6.6) to (251.7, 133.7) um: 89,609
  cells are taken out, and held wires keep only their shapes in the box
  (1,073,003 shapes against 1,482,127). Pin access took 5.1 minutes
  against 5.9; the passes were no faster (7.2 minutes for the first, 6.0
  without the crop), since their time is spent where the nets are routed.
- **Check with two grids** (section 2).
- **Blockages.** A counted violation that names a cell, or lies on M1,
  releases the kept nets that it names, as before. Any other lies between
  wires, at least one of them new, that the scratch router did not judge
  against each other; the next attempt gets a routing blockage over it,
  grown by 20 nm on each side, so that the new wire keeps off and the held
  one stays. Releasing such nets had not converged: each release brought
  new meetings between new and held wires (270 counted violations after
  attempt 3, 146 after attempt 5).

Attempt 7: 312 released; violations after each pass 2,243, 1,044, 976,
181, 39, 10, 9, 9, 0 (32.9 minutes, 13.8 GB). Import: 707 nets took wires
(395 changed, 312 released), 224 released nets changed their wires (1.7
minutes). Check: 93 and 123 violations, **48 in both** (44 corner
spacings, 38 on M3 and 6 on M2, and 4 shorts on M2). 46 became
blockages. Two shorts lie between the held scan-enable net ``net2297`` and
the patch cell ``u_mgmt.station_moves_high[6]``: they name the net for
release, but the rule of attempt 3 held it again, since it has ``SE`` pins
of ``SDFHx1``, the cell and pin that stopped attempt 2 (``DRT-1231`` on
``u_mgmt.operand_value[30]$_DFF_P_/SE``, of ``net2185``). That rule could
never let a scan-enable net go, so it now holds only the net that owns a
pin found without access point. ``net2297`` was added by hand to the
released list of attempt 8, as the name that attempt 7's check gave.

Two of the 46 blockages cover shorts on M2 between changed nets and held
ones (``net2178`` with ``net2137``, ``net2179`` with ``net2176``), which
the scratch router should have seen; why it did not was not found.

5. Attempts 8 and 9: Blockages
===============================

Attempt 8: 313 released (``net2297`` among them), 46 blockages. Violations
after each pass 2,329, 1,163, 1,039, 258, 25, 6, 6, 2, ..., 2 at pass 16
(35.5 minutes). Both left were metal spacings between a blockage and a
routed net that had to pass there (``net8963``, ``net18734``). The route
stage now drops such a blockage and releases the kept nets of the
violation that made it (each blockage keeps their names); for attempt 9
the two blockages were dropped and ``_08747_`` and ``net2296`` released by
hand, since the stage's run had stopped before that rule existed.

Attempt 9: 315 released, 44 blockages. Violations after each pass 2,304,
..., 2, 0 (32.2 minutes). Import: 710 nets took wires; 233 released nets
changed their wires. Check: 77 and 108 violations, **33 in both** (31
corner spacings, 2 shorts). None of the 31 lies within 140 nm of an
earlier blockage: each blockage had moved its wire, and the moved wires met
other held wires elsewhere, so blockages converge no faster than releases
did (48, then 33).

The two shorts stood where attempt 7 had put blockages over them. They lie
between the held nets ``net2137`` and ``net2176`` and the ``SE`` pins of
new ``SDFHx1`` flops on the changed nets ``net2178`` and ``net2179``: that
pin has an M2 bar 1 um long (0.211 to 1.229 um in the cell), and a kept M2
wire that crosses it shorts with the pin, which neither the router nor a
blockage can move. A short now releases the kept nets that it names;
``net2137`` and ``net2176`` were released for attempt 10 and their
blockages dropped.

6. Why the Scratch Router Misses Corner Spacings
================================================

A test on attempt 9's database (``check_drc`` over a 4 um box round the
corner spacing between ``net9856``, routed, and ``_32215_``, kept, with the
15 um grid, each case in a fresh session):

======================================  =====================================
``_32215_`` shown as                    Corner spacing reported
======================================  =====================================
its regular wire                        yes (152.987 to 152.990 um, M2)
special wires of the same shapes        no
obstructions of the same shapes         yes, against the obstructions
======================================  =====================================

The router's checker skips the corner spacing against a special net's
wires, which is how the scratch session held every kept net since the
first attempt. From attempt 10 on, the kept nets' shapes in the scratch
session are routing obstructions (a via as one obstruction on each of its
layers), each remembered with its net's name, so that a router violation
against one still names the net to release. The nets stay special, so the
router does not route them.

7. Attempts 10 and 11: Held Wires as Obstructions
==================================================

Attempt 10 (``e88e30c``): 317 released, 73 blockages, 2,159,765 held
shapes as obstructions. Memory rose from 13.8 to 33.5 GB. Violations after
each pass 3,122, 1,215, 1,130, 260, 73, 22, 22, 9, ..., 9 at pass 16 (48.6
minutes): end-of-line keep-outs and a metal spacing of ``net9333`` and
``net9336`` against obstructions, which named four held nets
(``_38898_``, ``_39033_``, ``net10745``, ``net10748``), released for
attempt 11. Since such a violation can be a false one (an obstruction's
end inside a held wire's merged shape), the route step now writes its
wires also when violations remain, and the check on the ECO database
judges them (``0de5215``).

Attempt 11 (``0de5215``): 321 released, 73 blockages, one pin without
access point (``net2185`` held). Violations after each pass 3,314, 1,315,
1,262, 336, 40, 13, 13, **0** (33.3 minutes, 34.4 GB; CI ran beside it for
its first 20 minutes). Import: 716 nets took wires (395 changed, 321
released), 264 released nets changed their wires, 1,774 fill cells placed
again (1.5 minutes). Check: 39 and 75 violations, **0 in both** (3.0
minutes). The stage ended clean and wrote ``7_eco.odb`` and what it
learned (``route/eco1_route_learned.txt``: attempt 11, 321 releases, one
pin without access point, 73 blockages).

8. Final Stage
==============

``make eco1_final`` on attempt 11's database (eight threads, 8 minutes):
setup **-64.5 ps** at the start on the level's own extraction (TNS -689.4
ps; the worst path ends at ``u_mgmt.operand_value[1]``, the read leg of the
patch), hold +3.7 ps, no slew or capacitance miss. 123 data cells took
their SLVT twins, which keeps every wire; the end: setup **+1.4 ps**, TNS 0,
hold **+3.7 ps**, 0 slew and 0 capacitance misses, no buffer added. The
layout picture is ``2026-12-25-eco1-route-closed.png``.

9. Sign-Off of the ECO Level
============================

``make eco1_signoff_run`` (``signoff run signoff/eoib_slice_eco1.toml
--record``) on the final database of section 8, 03:28 to 04:01:
**SIGNOFF PASS eoib_slice_eco1**, 29 passed; not applicable: antenna,
rebuilt, levels, faults, record. Its figures went into ``runs/signoff.csv``.

=================================  ===========================================
Figure                             Value
=================================  ===========================================
Setup, hold (``func``)             +1.437 ps at SS, +3.667 ps at FF
Routing                            0 violations, 0 shorts, 0 of 66,254 open
DRC deck                           0 violations (130 of 648 windows; 96,331
                                   markers in 18 rules that stock blocks break)
LVS (traced)                       0 shorts, 0 of 66,256 nets open
Frozen                             7 of 7; cells added 290, removed 0,
                                   resized 123, moved 0; nets rerouted 659
Goals                              cells_added 290 of 322, nets_rerouted 659
                                   of 822
Power, IR drop                     127.45 mW; 2.02% (14.1 mV)
Clock                              arrival 344.7 ps at SS, skew 75.1 ps, port
                                   register skew 35.3 ps, slew 49.1 ps
Wire length, area                  708,931 um; cell area 9,929.2 um2
=================================  ===========================================

``make eco1_own``: 8 passed, 0 failed (cells, chains, scan shift through
all 16 chains with its spoiled chain caught, four-state simulation with its
failing case, routing layers with its failing case).

``make -j2 eco1_views VIEW_THREADS=3`` wrote the twelve views, one session
a corner, between 03:28 and 03:33. ``make eco1_readback`` (04:01 to 04:06)
compared 600 outputs, both edges, at three corners at a top that holds one
slice: the hold model gives every earliest output change within the limits
(at most +0.001 ps, at least -0.001 ps against the block). Its failing
case, run by the recipe of ``eco1_readback_bad`` since make would have
routed again after the learned state was committed: 1 of 1,200 earliest
output changes missed (``fast eth_rx_tready fall``, +0.95 ps later), as it
must.

10. What Is Open
================

- The ECO level's route came from eleven attempts in one build folder, and
  the stage's rules changed between them (sections 3 to 7). What attempt
  11 started from is committed as ``eco/eco1_route_learned.txt``. A fresh
  run of ``flow/eco1_route.tcl`` from it, in a scratch folder on the same
  ECO layout, first stopped in 0.3 minutes: the file's reader lost the
  backslashes of escaped names (``eth_in_data\[18\]``), fixed in
  ``0e41686``. Run again (04:10 to 04:48, eight threads, beside CI): its
  export gave a byte-identical DEF and guide file, its released nets, pin
  and blockages equalled the build's, and it routed in one attempt with 0
  router violations (3,314, 1,301, 1,240, 316, 42, 23, 23, 0 after each
  pass) and **0 in both grids** of the check (39 and 75). Its wires differ
  from the signed-off route's from the second pass on (1,301 against
  1,315 violations), and 265 released nets changed their wires against
  264. The learned file lists the blockages sorted, while the build's file
  held them in the order the checks wrote them, which may be the cause; it
  was not tested. The fresh route's final stage and sign-off were not run.
- Neither level was built by ``make signoff`` from a clean checkout at one
  commit in this session.
- The route attempts with held wires as obstructions take 33 to 35 GB at
  eight threads (13 to 14 GB with special wires).
- Two shorts on M2 that the router should have seen (section 4) were
  explained as held wires across SE pins (section 5); the router's
  violations against obstructions can be false ones (section 7), which the
  check on the ECO database decides.
- Setup margin on the level is +1.4 ps after 123 flavour swaps.

11. CI in a Clean Clone
=======================

``.ci/run`` at ``a981608`` in a fresh clone with an empty build folder, the
machine's environment and an empty ``HOME``, beside the fresh route of
section 10 (04:08 to 04:56): **12 passed, 0 failed**. The commits after it
change the route stage's reader of the learned file and documents, which
CI does not run.
