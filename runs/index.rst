==========
Runs Table
==========

Every run that decided something is listed in the following table, failed
ones too. Timing is at the slow corner (setup) and the fast corner (hold)
where both were run. A blank cell was not measured in that run.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC count
     - Area (um2)
     - Record
   * - Synthesis, WAYS 8
     - Synthesis
     - 
     - 
     - 
     - 
     - 
     - 36,161
     - ``2026-12-22-synth-ways.rst``
   * - Synthesis, WAYS 6
     - Synthesis
     - 
     - 
     - 
     - 
     - 
     - 30,400
     - ``2026-12-22-synth-ways.rst``
   * - Placement, 8-way trial
     - Placement
     - -2,799
     - -15,405,993
     - 
     - 
     - 
     - 38,382
     - ``2026-12-22-place.rst``
   * - Placement, scan_en at the core period
     - Placement
     - -396.1
     - -551,118
     - 
     - 
     - 
     - 32,123
     - ``2026-12-22-place.rst``
   * - Placement, constraints corrected
     - Placement
     - -54.2
     - -1,810
     - 
     - 0.25% of tiles (estimate)
     - 
     - 32,193
     - ``2026-12-22-place.rst``
   * - Placement, setup repair
     - Placement
     - -1.4
     - -4.3
     - 
     - 0.31% of tiles (estimate)
     - 
     - 32,194
     - ``2026-12-22-place.rst``
   * - Clock tree, back-end trial on the placement before setup repair
     - Clock tree
     - -69.3
     - -702.5
     - 3.7
     - 
     - 
     - 
     - 
   * - Global route, same trial
     - Global route
     - -89.3
     - -660.6
     - 5.2
     - 0
     - 
     - 
     - 
   * - Detailed route, same trial
     - Detailed route
     - 
     - 
     - 
     - 0
     - 0 (router)
     - 
     - 
   * - Whole sign-off run, no routed database
     - Synthesis
     - 
     - 
     - 
     - 
     - 
     - 
     - ``2026-12-22-signoff-first.rst``
   * - Clock tree, first pass (gate leveling tried on a copy, not kept)
     - Clock tree
     - -30.5
     - -330.4
     - -4.9
     - 
     - 
     - 33,194
     - ``2026-12-22-first-pass.rst``
   * - Global route, first pass
     - Global route
     - -78.1
     - -900.7
     - -13.8
     - 0
     - 
     - 33,303
     - ``2026-12-22-first-pass.rst``
   * - Detailed route, fill and GDS, first pass
     - GDS
     - 
     - 
     - 
     - 0
     - 0 (router)
     - 34,140
     - ``2026-12-22-first-pass.rst``
   * - Whole sign-off run on the first pass
     - Sign-off
     - -69.5
     - -1,068
     - -41.1 (shift), -6.1 (func)
     - 
     - 0
     - 62,361 (die)
     - ``2026-12-22-first-pass.rst``
   * - ECO on a copy of the first pass
     - Stopped (EST-0104)
     - 
     - 
     - 
     - 
     - 
     - 
     - ``2026-12-22-first-pass.rst``
   * - Clock tree trials on the first-pass placement: delay buffers off the register tree, leaf nets split
     - Clock tree (before repair)
     - -115.1
     - -12,404
     - -55.5
     - 
     - 
     - 
     - ``2026-12-22-closure-1.rst``
   * - Closure round 1: review fixes, clock tree after repair
     - Clock tree
     - 3.8
     - 0
     - 2.1
     - 
     - 
     - 33,447
     - ``2026-12-22-closure-1.rst``
   * - Closure round 1, global route after repair
     - Global route
     - -1.7
     - -2.5
     - 2.2
     - 0
     - 
     - 33,595
     - ``2026-12-22-closure-1.rst``
   * - Closure round 1, detailed route and fill
     - GDS
     - -39.0 (flow SPEF)
     - -391.2
     - -3.0
     - 0
     - 0 (router)
     - 
     - ``2026-12-22-closure-1.rst``
   * - Whole sign-off run on closure round 1
     - Sign-off
     - -39.0
     - -391
     - -3.0 (func), +5.8 (shift)
     - 
     - 0
     - 62,361 (die)
     - ``2026-12-22-closure-1.rst``
   * - ECO on closure round 1, five tries
     - Stopped in detailed route
     - +1.9 (after repair)
     - 0
     - 0.0
     - 
     - 31,089 (router, try 5)
     - 
     - ``2026-12-22-closure-1.rst``
   * - Closure round 2: ECO before routing, trial on the round 1 database
     - ECO, before detailed route
     - 5.0
     - 0
     - 3.0
     - 
     - 
     - 
     - ``2026-12-23-closure-2.rst``
   * - Closure round 2: whole ECO, trial on the round 1 database
     - Stopped (out of memory beside the clean checkout's route)
     - 
     - 
     - 
     - 
     - 
     - 
     - ``2026-12-23-closure-2.rst``
   * - Closure round 2, clean checkout: route stage
     - Detailed route
     - 
     - 
     - 
     - 0
     - 0 (router)
     - 
     - ``2026-12-23-closure-2.rst``
   * - Closure round 2, clean checkout: first ECO (full reroute)
     - GDS
     - -2.0 (flow SPEF)
     - -2.0
     - 2.2
     - 0
     - 0 (router)
     - 
     - ``2026-12-23-closure-2.rst``
   * - Whole sign-off run on the first ECO
     - Sign-off (FAIL: port buffer nets, setup, slew)
     - -2.0
     - -2.0
     - 2.2 (func and shift)
     - 
     - 0
     - 62,361 (die)
     - ``2026-12-23-closure-2.rst``
   * - Closure round 2, clean checkout: second ECO (port nets named, setup margin 12 ps)
     - GDS
     - -3.6 (flow SPEF)
     - -4.9
     - 1.8
     - 0
     - 0 (router)
     - 
     - ``2026-12-23-closure-2.rst``
   * - Whole sign-off run of the clean checkout's ``make signoff``
     - Sign-off (OPEN with setup and slew pending)
     - -3.6
     - -4.9
     - 1.8 (func and shift)
     - 
     - 0
     - 62,361 (die)
     - ``2026-12-23-closure-2.rst``
   * - Views and read-back of the clean checkout
     - Views
     - 
     - 
     - 
     - 
     - 
     - 
     - ``2026-12-23-closure-2.rst``
   * - Closure round 3: final ECO trial with buffers, on round 2's ECO database (stopped in its second route pass)
     - Route (stopped)
     - 6.3 (before routing)
     - 0.0
     - 1.8
     - 
     - 906 (first pass)
     - 
     - ``2026-12-23-closure-3.rst``
   * - Closure round 3: final ECO trial by flavour only, on round 2's ECO database
     - GDS
     - 6.3 (flow SPEF)
     - 0.0
     - 1.8
     - 
     - 0 (no routing)
     - 
     - ``2026-12-23-closure-3.rst``
   * - Closure round 3, clean checkout: ECO with slew repaired to 80% of the limit
     - GDS
     - 1.0 (flow SPEF)
     - 0.0
     - 2.8
     - 0
     - 0 (router)
     - 
     - ``2026-12-23-closure-3.rst``
   * - Closure round 3, clean checkout: final ECO with one buffer (route stopped in its fourth pass)
     - Route (stopped)
     - 5.1 (before routing)
     - 0.0
     - 2.8
     - 
     - 525 (third pass)
     - 
     - ``2026-12-23-closure-3.rst``
   * - Closure round 3, clean checkout: final ECO by flavour (5 swaps)
     - GDS
     - 5.1 (flow SPEF)
     - 0.0
     - 2.8
     - 
     - 0 (no routing)
     - 
     - ``2026-12-23-closure-3.rst``
   * - Whole sign-off run of the clean checkout's ``make signoff``
     - Sign-off (OPEN with electrical pending)
     - 5.1
     - 0.0
     - 2.8 (func and shift)
     - 
     - 0
     - 62,361 (die)
     - ``2026-12-23-closure-3.rst``
   * - Closure round 4, clean checkout: ECO with branches bounded at 90 um, final ECO, whole sign-off and ``--release``
     - Sign-off (PASS)
     - 5.0
     - 0.0
     - 0.7 (func and shift)
     - 
     - 0
     - 62,361 (die)
     - ``2026-12-23-closure-4.rst``
   * - Release rebuild from an empty ``build/`` at ``43186ca``, stopped as the ECO stage began
     - Finish
     - -49.7 (finish SPEF)
     - 
     - -2.6
     - 
     - 0 (router)
     - 62,361 (die)
     - ``2026-12-24-eco1-trial.rst``
   * - Station-move ECO trial on the rebuild's finish database: layout stage
     - ECO layout
     - -49.7 (estimates; new paths +21.7)
     - 
     - -2.6 (new paths +5.1)
     - 
     - 
     - 
     - ``2026-12-24-eco1-trial.rst``
   * - Station-move ECO trial: route of the changed nets, every net guided (four threads)
     - Route (stopped)
     - 
     - 
     - 
     - 
     - 1,894 (first pass, 60%)
     - 
     - ``2026-12-24-eco1-trial.rst``
   * - Station-move ECO trial: route of the changed nets, kept nets without guides (eight threads)
     - Route (stopped)
     - 
     - 
     - 
     - 
     - 3,627 (first pass)
     - 
     - ``2026-12-24-eco1-trial.rst``
   * - Release ECO from the rebuild's finish database, first try: setup repair stopped (GRT-0703)
     - ECO (stopped)
     - 
     - 
     - 
     - 
     - 
     - 
     - ``2026-12-24-release-eco-rebuild.rst``
   * - Release ECO, second try (setup repair without pin swaps and buffer removal): full reroute
     - ECO
     - -17.8
     - 
     - 3.7
     - 
     - 0 (router)
     - 
     - ``2026-12-24-release-eco-rebuild.rst``
   * - Release final ECO and sign-off run (SIGNOFF PASS eoib_slice)
     - Sign-off
     - 5.1
     - 0.0
     - 3.7
     - 
     - 0 (router)
     - 62,361 (die)
     - ``2026-12-24-release-eco-rebuild.rst``
   * - Station-move ECO route in a scratch database with kept nets held, on the trial database (killed, memory)
     - Route (stopped)
     - 
     - 
     - 
     - 
     - 89 (pass 13)
     - 
     - ``2026-12-24-release-eco-rebuild.rst``
   * - Station-move ECO on the release database: layout stage
     - ECO layout
     - 5.1 (estimates; new paths +26.0)
     - 
     - 3.7 (new paths +6.2)
     - 
     - 
     - 
     - ``2026-12-24-release-eco-rebuild.rst``
   * - Station-move ECO on the release database: route of the changed nets, first attempt
     - Route (first attempt, stopped at pass 22)
     - 
     - 
     - 
     - 
     - 119 (pass 22; 93 at pass 16)
     - 
     - ``2026-12-24-release-eco-rebuild.rst``
   * - Release views and read-back, release rebuild database
     - Views
     - 
     - 
     - 
     - 
     - 
     - 
     - ``2026-12-24-eco1-route.rst``
   * - CI in a clean clone at ``7c9651b`` (12 of 12, 55 min) and ``5513c1b`` (12 of 12, 50 min)
     - Placement
     - 
     - 
     - 
     - 
     - 
     - 
     - ``2026-12-24-eco1-route.rst``
   * - Station-move ECO route, attempts 1 to 3 (DRT-1231 in attempt 2)
     - Route of the changed nets
     - 
     - 
     - 
     - 
     - 0 (attempt 3)
     - 
     - ``2026-12-24-eco1-route.rst``
   * - Station-move ECO final stage on that route
     - Final ECO
     - +0.5 (-60.2 before 133 swaps)
     - 0.0
     - +3.1
     - 
     - 
     - 
     - ``2026-12-24-eco1-route.rst``
   * - Station-move ECO sign-off run: SIGNOFF FAIL (frozen, routing, drc, lvs)
     - Sign-off
     - +0.467
     - 
     - +2.473
     - 
     - 126 M2 shorts, 115 corner spacings, 64 deck markers, 37 LVS shorts
     - 9,929.2
     - ``2026-12-24-eco1-route.rst``
   * - Station-move ECO: route of the ECO database itself (stopped, a full reroute)
     - Route, 20% of pass 0
     - 
     - 
     - 
     - 
     - 
     - 
     - ``2026-12-24-eco1-route.rst``
   * - Station-move ECO: check_drc after attempt 3, attempt 4
     - Route of the changed nets
     - 
     - 
     - 
     - 
     - 270 (check), 9 (attempt 4)
     - 
     - ``2026-12-24-eco1-route.rst``
   * - Station-move ECO: route attempt 5 and its check, attempt 6 (stopped)
     - Route of the changed nets
     - 
     - 
     - 
     - 
     - 0 (attempt 5), 146 (check)
     - 
     - ``2026-12-24-eco1-route.rst``
   * - Station-move ECO: check with two grids (trials on the release and attempt 3)
     - Route of the changed nets
     - 
     - 
     - 
     - 
     - 0 on the release, 256 on attempt 3 (sign-off's 232 pairs)
     - 
     - ``2026-12-25-eco1-route-closed.rst``
   * - Station-move ECO: route attempts 6 to 9 (special wiring, blockages)
     - Route of the changed nets
     - 
     - 
     - 
     - 
     - 1 (attempt 6), 48 (check 7), 2 (attempt 8), 33 (check 9)
     - 
     - ``2026-12-25-eco1-route-closed.rst``
   * - Station-move ECO: route attempt 10 (held wires as obstructions)
     - Route of the changed nets
     - 
     - 
     - 
     - 
     - 9 (router, 16 passes)
     - 
     - ``2026-12-25-eco1-route-closed.rst``
   * - Station-move ECO: route attempt 11 and final stage
     - Final ECO
     - +1.4
     - 0.0
     - +3.7
     - 
     - 0 (router), 0 (check)
     - 
     - ``2026-12-25-eco1-route-closed.rst``
   * - Station-move ECO: sign-off run, SIGNOFF PASS eoib_slice_eco1
     - Sign-off
     - +1.437
     - 
     - +3.667
     - 
     - 0
     - 9,929.2
     - ``2026-12-25-eco1-route-closed.rst``
   * - Station-move ECO: fresh route stage from the learned state (scratch folder)
     - Route of the changed nets
     - 
     - 
     - 
     - 
     - 0 (router), 0 (check)
     - 
     - ``2026-12-25-eco1-route-closed.rst``
   * - Clean checkout at ``0242215``: release stages to the finish database (stopped in the release's ECO stage)
     - Finish (route 0 violations)
     - -13.6 (global route, after repair)
     - -79.3
     - +0.8
     - 
     - 0 (router)
     - 
     - ``2026-12-25-clean-checkout.rst``
   * - Placement repeated on an equal netlist in another folder
     - Placement (equal to the clean checkout's, byte for byte)
     - 
     - 
     - 
     - 
     - 
     - 
     - ``2026-12-25-clean-checkout.rst``
   * - CI in chains at ``5483958``, 12 passed, 36.1 min
     - Placement
     - 
     - 
     - 
     - 
     - 
     - 
     - ``2026-12-25-clean-checkout.rst``
   * - Clean checkout (``7621d62`` to ``d31f0d7``): release ECO, final ECO and sign-off, ``SIGNOFF PASS``, own checks 12 of 12
     - Sign-off
     - +5.8
     - 0.0
     - +0.5
     - 
     - 0 (router), 0 (deck)
     - 9,918.6
     - ``2026-12-25-clean-checkout-2.rst``
   * - Clean checkout: ECO level's layout stage, stopped on a chain without a gap
     - ECO layout (failed)
     - 
     - 
     - 
     - 
     - 
     - 
     - ``2026-12-25-clean-checkout-2.rst``
   * - ECO layout trials on the clean checkout's release: 103, 103 and 23 hold buffers
     - ECO layout
     - +0.6 (estimates)
     - 
     - -0.3 (estimates)
     - 
     - 
     - 
     - ``2026-12-25-clean-checkout-2.rst``
   * - CI at ``d31f0d7``, 12 passed, 42.9 min (at ``6c5cd7f`` the stamp race failed a step)
     - Placement
     - 
     - 
     - 
     - 
     - 
     - 
     - ``2026-12-25-clean-checkout-2.rst``
   * - Clean checkout at ``1d9ac16`` from an empty build folder: finish database, stopped in the release's ECO stage
     - Release ECO (stopped)
     - -57.9 (ECO start)
     - 
     - +0.2 (ECO start)
     - 
     - 0 (router, route stage)
     - 
     - ``2026-12-25-clean-checkout-3.rst``
   * - Placement stage run twice on one floorplan database: 22,407 and 22,408 cells mirrored
     - Placement
     - 
     - 
     - 
     - 
     - 
     - 
     - ``2026-12-25-clean-checkout-3.rst``
   * - CI at ``50940cd``, 12 passed, 26.5 min
     - Placement
     - 
     - 
     - 
     - 
     - 
     - 
     - ``2026-12-25-clean-checkout-3.rst``
   * - Placement, station-move RTL at ``f598fb2``
     - Placement
     - +11.4
     - 0
     - 
     - 
     - 
     - 32,648
     - ``2026-12-26-intake.rst``
   * - Placement, first intake repair
     - Placement
     - +15.3
     - 0
     - 
     - 
     - 
     - 32,966
     - ``2026-12-26-intake.rst``
   * - Function run at ``fe08ffd``, 16 of 16 bench items
     - RTL
     - 
     - 
     - 
     - 
     - 
     - 
     - ``2026-12-26-intake.rst``
   * - CI at ``c4dceab``, 11 passed, 17.2 min
     - Placement
     - 
     - 
     - 
     - 
     - 
     - 
     - ``2026-12-26-intake.rst``
   * - Clean checkout ``fe08ffd``, tree stage with banks on ``ref_clk``
     - Tree (stopped in route)
     - -599.6
     - -103,007.9
     - -131.9
     - 
     - 
     - 
     - ``2026-12-26-intake.rst``
   * - Clean checkout ``35cb3b9``, tree stage
     - Tree
     - +4.3
     - 0
     - +1.4
     - 
     - 
     - 
     - ``2026-12-26-intake.rst``
   * - Clean checkout ``35cb3b9``, route stage
     - Route
     - -8.4 (global route)
     - 
     - 
     - 
     - 0
     - 
     - ``2026-12-26-intake.rst``
   * - Clean checkout ``35cb3b9``, release 1.3 sign-off, ``SIGNOFF PASS``, own 12 of 12
     - Sign-off
     - +6.9
     - 0
     - +1.4
     - 
     - 0
     - 62,361
     - ``2026-12-26-intake.rst``
   * - Release 1.3 ``--release``, ``SIGNOFF PASS``, 29 passed
     - Sign-off
     - +6.9
     - 0
     - +1.4
     - 
     - 0
     - 62,361
     - ``2026-12-26-intake.rst``
   * - CI at ``46adca8``, 11 passed, 18.6 min
     - Placement
     - 
     - 
     - 
     - 
     - 
     - 
     - ``2026-12-26-intake.rst``
   * - Function run at ``81eee07`` with the stall case, 16 of 16 bench items
     - Function
     - 
     - 
     - 
     - 
     - 
     - 
     - ``2026-12-26-stall-count.rst``
   * - CI at ``4c2a89e``, 11 passed, 17.5 min
     - Placement
     - 
     - 
     - 
     - 
     - 
     - 
     - ``2026-12-26-stall-count.rst``
   * - Clean checkout ``81eee07``, route stage after global route
     - Global route
     - -18.9
     - -29.3
     - +3.3
     - 0
     - 
     - 62,361
     - ``2026-12-26-stall-count.rst``
   * - Clean checkout ``81eee07``, sign-off, ``SIGNOFF FAIL`` (slack, clocks)
     - Sign-off
     - +5.3
     - 0
     - -8.1
     - 
     - 0
     - 62,361
     - ``2026-12-26-stall-count.rst``
   * - CI at ``2c894fc``, 11 passed, 18.5 min
     - Placement
     - 
     - 
     - 
     - 
     - 
     - 
     - ``2026-12-26-stall-count.rst``
   * - Clean checkout ``ebbadbb``, port ECO stage and release 1.4 sign-off, ``SIGNOFF PASS``
     - Sign-off
     - +1.6
     - 0
     - +1.5
     - 
     - 0
     - 62,361
     - ``2026-12-26-stall-count.rst``
   * - Release 1.4 ``--release``, ``SIGNOFF PASS``, 29 passed
     - Sign-off
     - +1.6
     - 0
     - +1.5
     - 
     - 0
     - 62,361
     - ``2026-12-26-stall-count.rst``
   * - CI at ``37807c7``, 11 passed, 16.7 min
     - Placement
     - 
     - 
     - 
     - 
     - 
     - 
     - ``2026-12-26-stall-count.rst``
   * - Clean checkout at ``79b224b``, one run, ``SIGNOFF PASS``, 28 passed
     - Sign-off
     - +1.6
     - 0
     - +1.5
     - 
     - 0
     - 62,361
     - ``2026-12-27-aging-period.rst``
   * - ``79b224b`` ``--release``, ``SIGNOFF PASS``, 29 passed
     - Sign-off
     - +1.6
     - 0
     - +1.5
     - 
     - 0
     - 62,361
     - ``2026-12-27-aging-period.rst``
   * - CI at ``79b224b``, 11 passed, 21.2 min
     - Placement
     - 
     - 
     - 
     - 
     - 
     - 
     - ``2026-12-27-aging-period.rst``
