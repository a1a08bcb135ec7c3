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
CI in a clean clone              ``.ci/run`` at ``7c9651b`` and at ``5513c1b``, each in a fresh clone with an empty
                                 build folder, the machine's environment and an empty
                                 ``HOME``, beside the route (section 3)
Station-move ECO route           ``make eco1_route`` at ``7c9651b`` (attempts 1 and 2), at
                                 ``22845a3`` resumed at attempt 3, and its import at
                                 ``7816dc5`` (section 4), eight threads
Station-move ECO final stage     ``make eco1_final`` (section 5)
Station-move ECO sign-off        ``make eco1_signoff_run`` (section 6), and ``signoff run
                                 signoff/eoib_slice_eco1.toml --only frozen,goals`` with the
                                 ``[frozen]`` exceptions corrected
Station-move ECO route repair    ``make eco1_route`` at ``3a76a80`` resumed at the import, then
                                 ``flow/eco1_repair.tcl`` (section 7)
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

CI ran again at ``5513c1b`` in a fresh clone, the same way, beside the
route attempts: **12 passed, 0 failed**, in 50 minutes.

4. Route of the Changed Nets
============================

``flow/eco1_route.tcl`` on the layout of the earlier record
(``eco1.odb``: 290 cells added, 398 nets changed, 395 of them with two
pins or more). Each route attempt is a session of its own, from the DEF
of the ECO database, with every kept net held as special wiring.

=========  ==========================================================  ===========================
Attempt    What happened                                               Time, memory
=========  ==========================================================  ===========================
1          65,792 kept nets held (1,502,258 shapes), 395 nets routed.  39.5 min, 11.2 GB
           Violations after each pass: 1,453, 653, 598, 301, 224,
           180, 165, 156, 142, 141, 124, 117, 110, 105, 104, 103, 93
           (pass 16, the bound). 82 kept nets named in the reports
           of passes 10, 15 and 16 were released
2          65,710 held, 82 released. 1,808 and 749 violations after    19.4 min, 12.4 GB
           passes 0 and 1; in pass 2 the router stopped with
           ``DRT-1231``: pin ``u_mgmt.operand_value[30]$_DFF_P_/SE``
           has no access point. Its net ``net2185``, a released
           scan-enable net, had 20 ``SE`` pins of ``SDFHx1``
3          Every released net with an ``SDFHx1`` ``SE`` pin was held   20.4 min, 12.4 GB
           again (``net2185``, ``net2296``, ``net2297``,
           ``net2302``): 65,714 held, 78 released. Violations
           after each pass: 1,783, 729, 656, 153, 1, 0
Import     473 nets took wires (395 changed, 78 released); 71 of the   1.6 min (first try failed,
           released nets changed their wires, no other kept net        see below)
           changed. 1,774 fill cells placed again
=========  ==========================================================  ===========================

The first import stopped at its first extension point: ``addPoint`` with
four arguments (an extension and a property) is not callable from Tcl. The
import now passes three (``7816dc5``), which a test on the flow's gcd
example showed to give the extension, and it ran on the wires of attempt 3
as they were. The script changes between the attempts (release of the
nets named from pass 10 on, the 16-pass bound, the ``DRT-1231`` rule, the
resume and the import fix) leave an earlier attempt's outcome as it was,
so a run from the start at ``7816dc5`` takes the same course.

5. Final Stage
==============

``make eco1_final``: the release's extraction and final ECO on the level's
folder (``build/eoib_slice_eco1/logs/8_eco_final.log``).

==========================================  ==================================
Figure                                      Value
==========================================  ==================================
Start (extracted)                           setup -60.2 ps, TNS -668.4 ps,
                                            hold +3.1 ps, 0 slew and 0
                                            capacitance misses
Flavour swaps                               133, all for setup; 0 buffers
End (extracted)                             setup +0.5 ps, TNS 0, hold +3.1 ps
==========================================  ==================================

The worst path at the start ran from ``u_mgmt.operand_head[2]`` to
``u_mgmt.operand_value[1]``: the release's read mux, then the patch's read
leg (``eco1_leg_1_plain_u_gate``, AO22x1, 32.6 ps) ahead of the register.
On the release database the same endpoint had +23.6 ps (a path through
``operand_head[0]``), and the AND5x1 ``_72285_`` on it drove 6.9 fF there
and 7.4 fF after the route. The layout stage's estimate for the patch's
new paths was +26.0 ps, so the route and extraction cost about 60 ps more
on the read legs than the placement estimate gave.

6. Sign-Off Run
===============

``signoff run signoff/eoib_slice_eco1.toml --record`` on that final
database: **SIGNOFF FAIL eoib_slice_eco1**, 25 passed; failed frozen,
routing, drc and lvs; antenna, rebuilt, levels, faults and record not
applicable. Setup +0.467 ps, hold +2.473 ps, 127.45 mW, wire length
708,850 um, cell area 9,929.2 um2. The failures:

- frozen: the exceptions ``FILLER*`` and ``DECAP*`` match no change, since
  the check does not count fill. Without them (``3a76a80``), ``--only
  frozen,goals`` passed frozen 7 of 7, with cells added 290, removed 0,
  resized 133 (the flavour swaps), moved 0, and nets rerouted 466, within
  the goals of 322 and 822.
- routing: 126 M2 shorts, most between a kept net and a cell of the patch
  (``_00018_`` and ``u_mgmt.station_moves_low[2]$_SDFF_PP0_``), 28 M2,
  86 M3 and 1 M4 corner spacings, 15 M2 end-of-line keep-outs, and 53
  shorts between nets. All lie within x 141 to 157 um, y 32 to 48 um, the
  patch's area.
- drc: 16 M2.S.6 and 48 M3.S.6 (corner-to-corner spacing) in the same area.
- lvs: 37 shorts, kept nets joined through the inside of the patch's
  flops.

The cause: the layout stage placed the patch's cells where fill had been,
under kept M2 wires, and the SDFHx1 flops have M2 shapes inside. In the
scratch route those kept wires were special wiring, which the router does
not judge against cells or against each other, and it did not judge the
corner spacing between a new wire and a held one either. So its 0
violations left these unseen. The figures that ``--record`` wrote for this
run were taken out of ``runs/signoff.csv`` again, since the run failed.

7. Route of the ECO Database Itself
===================================

``flow/eco1_repair.tcl`` (``3a76a80``) read the imported ECO database,
took out the fill, and ran ``detailed_route`` on it, with the aim that the
router would keep the imported wires and rip up only where it found a
violation. It did not: its track assignment took every net's guides
(304,671 vertical and 231,404 horizontal wires), and its first pass
followed the release's full reroute step for step (0 violations at 10%
after 2.2 minutes, 25.2 GB at 20% after 8.3 minutes, against 2.4 minutes
and 21.8 GB at 20% after 6.3 minutes there). That is a whole-block route
of about 135 minutes, which the ECO's plan rules out (design review, row
E2) and which would miss the ``nets_rerouted`` goal. It was stopped at 20%
of its first pass, and the stage was taken out of the flow again.

8. Check After the Route
========================

The router's own checker (``check_drc``) on the sign-off-failing final
database, in a box of 30 x 30 um over the patch's area (38 seconds), found
107 corner spacings, 128 shorts, 41 end-of-line keep-outs, 6 metal
spacings, 1 minimum width and 3 end-of-line spacings: the faults that
sign-off found, which the scratch route did not see. So the route stage
now imports a clean route into the ECO database and runs ``check_drc``
round the routed nets (every cell on a routed net, 5 um round it); the
kept nets that its violations name are released for another attempt.

- Over the whole area at once (85.5 to 246.4 um in x, -1.5 to 97.9 um in
  y) ``check_drc`` was killed by the memory limit at 48 GB after 3.7
  minutes. It now runs in tiles of 30 um with 2 um overlap, and each
  violation is kept in the tile of its centre.
- In tiles, it found 798 violations after attempt 3, most of them on one
  kept wire alone (325 end-of-line keep-outs, 78 metal spacings, 51
  end-of-line spacings, 15 minimum widths) or between two kept wires,
  all over the area, on wires that the release's route and sign-off
  passed. Releasing every net they named (380) was stopped. Now only a
  violation that names a routed net or a cell on a changed net counts.
- With that rule, the check after attempt 3 counted 270 violations (590
  between kept wires alone not counted) in 9.9 minutes at 8.2 GB, and
  named 176 kept nets, which attempt 4 releases (254 in all).

9. Route Attempts After the Check
=================================

=========  ==========================================================  ===========================
Attempt    What happened                                               Time, memory
=========  ==========================================================  ===========================
4          The 176 named nets joined the 78 released; seven of them,   33.5 min
           scan-enable nets with ``SDFHx1`` ``SE`` pins, were held
           again by the rule of attempt 3: 65,545 held, 247 released.
           Violations after pass 1: 255, then 21, 11, 11 and 9 from
           the 6th pass to the 16th (the bound). 3 kept nets named:
           ``_01511_``, ``net9474``, ``net9857``
5          65,542 held, 250 released. Violations after each pass:      25.8 min
           2,208, 1,067, then 225, 10, 3, 3 and 0. The step then
           stopped while it wrote the wires: a released net,
           ``clknet_0_u_mac_table.way[2].u_way.data_clk``, the root
           net of a clock tree, has a non-default rule, which the
           wire writer refused. The router's wires were lost with
           the session
5, again   At ``5c347fe``: the writer gives each path its rule and     see section 10
           each junction its layer, and the import opens the path
           with the rule's layer rule. Resumed at attempt 5
=========  ==========================================================  ===========================

The rule's round trip was tried on the flow's gcd example, with its clock
net (rule ``CTS_NDR_0``) released: the route step routed it with 0
violations and wrote four paths with their rule, and the import took the
wires of all eight nets without error. The example then stopped in the fill
step (``DPL-0002``), which the example's cells cause and the design's do
not, so the import's later checks were not reached there.

10. Attempt 5 Again, and Attempt 6
==================================

Attempt 5, resumed at ``5c347fe``, took the same course as before (2,208,
1,067, 990, ..., 0 violations; 26.0 minutes, 13.0 GB) and this time wrote
its wires. The import gave 645 nets wires (395 changed, 250 released); 195
of the released nets changed their wires, and 1,774 fill cells were placed
again (2.1 minutes).

The check round the routed nets (9.4 minutes, 7.9 GB) counted **146
violations**, against 270 after attempt 3: about 78 corner spacings, 46
end-of-line keep-outs, 10 end-of-line spacings, 8 metal spacings and 4
shorts (128 shorts after attempt 3); 578 between kept wires alone were not
counted. It named 74 kept nets. Attempt 6, the last that the stage allows,
began with them at 21:50 and was stopped unfinished (2,157 violations after its first pass, at 22:10), so the
route stage has no clean outcome.

Of the nets that the checks named, scan-enable nets with ``SDFHx1`` ``SE``
pins are held again by the rule of attempt 3 (13 in attempt 6, which
released 311), so a
violation that names one of them cannot be mended by a release. Whether
the loop ends clean within six attempts is not known.

11. What Is Open
================

- The ECO level is not signed off. Its route stage has not ended clean
  under the check; its final stage, sign-off run, own checks and views
  have not run on a route that the check passed.
- The route with the check costs about 35 minutes an attempt (route 20 to
  35 minutes, import 2, check 9 to 10), so the loop needs a session of its
  own before the final stage and the sign-off run (45 minutes).
- Pins without access point: a released scan-enable net with ``SDFHx1``
  ``SE`` pins stops the scratch router (``DRT-1231``). The cause was not
  found; the stage holds such nets instead, which may leave a violation
  that no release can mend.
- ``check_drc`` finds violations on kept wires alone (578 to 590 in the
  area) that the release's route and sign-off passed; they are not
  counted. Why it finds them was not looked into.
- A held net with a non-default rule keeps its rule's width but not its
  spacing in the scratch route (seen on gcd). The design's clock root nets
  have such a rule, which corrects "Run record: release ECO stages rebuilt,
  station-move ECO on the result", section 7, where the design was said to
  give no net one.
- The figures of the failed sign-off run (setup +0.467 ps at SS, a margin
  of half a picosecond after 133 swaps) show that the patch's read legs
  leave little setup slack once routed; a new route may need more swaps or
  a buffer.
