# Nahanni-EoIB gateway forwarding slice

`eoib_slice` joins one 200 GbE MAC to the InfiniBand fabric, one slice per port of the fabric I/O gateway. The encapsulator looks up {virtual hub, destination MAC} in an exact-match table emulated in SRAM and sends each Ethernet frame as an InfiniBand UD SEND packet with LRH, optional GRH, BTH, DETH, EoIB header and ICRC. The decapsulator checks ICRC and P_Key, strips the headers and learns the source station. Configuration arrives in-band as packets to a management QP. The block is one flat level on ASAP7 at 1.0 GHz, with 63,897 placed standard cells and 18 SRAM macros (six table ways of two banks, four packet-buffer banks, the age bank and the hub bank).

![Layout of closure round 4](runs/2026-12-23-closure-4.png)

The block is **signed off** at release 1.2. In release 1.3, a clean checkout's `make signoff` (folder `clean`, from an empty `build/`) ended `SIGNOFF PASS` for `eoib_slice` with 28 checks passed and 12 of 12 own checks (`runs/2026-12-25-clean-checkout-2.rst`, section 2: setup +5.8 ps at SS, hold +0.5 ps at FF). The station-move ECO level (`eoib_slice_eco1`, register revision 0x01) ended `SIGNOFF PASS` on an earlier build (`runs/2026-12-25-eco1-route-closed.rst`) but has **no verdict from a clean checkout**; see Release 1.3 for what is still open. Release 1.2's clean checkout of closure round 4 (`runs/2026-12-23-closure-4.rst`) ended `SIGNOFF PASS` with 27 checks passed and 12 of 12 own checks, and 28 passed with `--release`.

## RTL freeze

The RTL was frozen at commit `922e666`, with `WAYS` = 6 (18 macros, 3,072 entries), at 51,425 synthesized cells. Five faults found by a review after the freeze (rows L1 to L5 of the design review) changed the table engine, the decapsulator and the `ib_rx_` packet buffer, each with a directed test that failed on the frozen RTL. Synthesis now gives 54,499 cells (54,481 standard cells and 18 macros). The outline stays fixed at the freeze's: core 344.52 x 172.26 um (59,347 um2), die 353.16 x 176.58 um (62,361 um2), the die area goal of the locked limits, so the starting utilization is 52.8%. A later RTL change needs a reason from a report, a review or a failing test.

## Targets and results

The figures come from the whole sign-off run of `make signoff` in the clean checkout of closure round 3 at commit `53205a3` (`runs/2026-12-23-closure-3.rst`) unless the last column names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, mode `func` | 1.0 GHz, WNS >= 0 | +5.1 ps WNS (bank paths are timed on the typical-only model, an estimate) | round 3, sign-off |
| Hold, mode `func`, fast corner | >= 0 | +2.8 ps | round 3, sign-off |
| Hold, mode `shift` | >= 0 | +10.5 ps at SS, +2.8 ps at FF | round 3, sign-off |
| Encapsulation throughput | <= 3.0 cycles per frame | 3.000 | bench `workload` |
| Decapsulation throughput | <= 3.0 cycles per frame; max(3, n) with a GRH | 3.000; 5.000 for five-beat GRH packets | bench `workload`, `flood` |
| Encapsulation latency | <= 10 cycles | 8 | bench `workload` |
| Learns at full rate | none dropped | none dropped with a new source on every packet and AGE_PERIOD 1 | bench `table_load` |
| Cells | about 50,000 (ceiling 100,000) | 54,481 synthesized standard cells, 63,897 placed with taps, tree, repair and hold buffers | round 3, sign-off |
| Outline | 2:1, die area at most 62,361 um2 | die 353.16 x 176.58 um, 62,361 um2, 52.8% starting utilization | `make floorplan` |
| Approved cell list, every instance | all on the list | synthesized, tree, routed, both ECO and final netlists pass; no SLVT cell on a clock net | `make reports`, round 3 |
| SLVT share | <= 28% | 8.8% of the final standard cells | `make reports`, round 3 |
| Port register skew | <= 50 ps | 38.5 ps | round 3, sign-off |
| Clock slew | <= 60 ps | 43.6 ps at TT | round 3, sign-off |
| Data slew | <= 320 ps | **1 pin over** at every corner, `_72339_/A1`: 371.1 ps at SS, 357.5 at TT, 351.7 at FF | round 3, sign-off |
| Static IR drop per rail | <= 3% | 2.00% (14.0 mV), fed at the bump points of the integration notes | round 3, sign-off |
| Power at the workload | reported | 127.4 mW, 102.9 mW of it the macros' stated power | round 3, sign-off |
| DRC, routing, LVS | clean | 0 DRC, 0 router violations, LVS traced clean (no ASAP7 deck: wires to pins) | round 3, sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | round 3, sign-off |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.4% of branches | round 2, sign-off |
| Signal layers | M1 to M7 | every routed signal and clock wire on M1 to M7 | `scripts/check_routing_layers.tcl`, round 3 |
| Scan chains | 16 chains shift through | all 16 shift their pattern and trace to their ports | `scripts/scan_shift_sim.py`, round 3 |

## Tools

The project needs the installed `signoff` command, which is its sign-off: `signoff run signoff/eoib_slice.toml` judges the design, and only its SIGNOFF PASS signs the block off. It also needs OpenROAD-flow-scripts (for synthesis) with its ASAP7 platform, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and Python 3. All are on the chip machine image; `.ci/run` checks for them and installs the Debian packages that the scripts call.

## Build and test

| Command | Result |
|---|---|
| `make ci` | The test command: function checks (lock, design, bench, mutants, coverage), cell checks with their failing case, placement, floorplan and scan checks with their failing cases, early sign-off on the placed database, the four-state simulation and the scan shift simulation, each with its failing case, and the station-move level's lock, design and bench. The steps run in chains side by side, and each step's log (under `build/ci/logs/`) is printed in order at the end. Its last line counts passed and failed steps |
| `make synth` | ORFS synthesis at the slow corner into `build/eoib_slice/synth/1_synth.v` |
| `make floorplan`, `make place` | The project's floorplan and placement stages, each saving a database under `build/eoib_slice/` |
| `make check-cells` | The approved-cell check and Vt mix of the synthesized netlist |
| `make check_floorplan` | Holds the placed design to the floorplan and scan targets |
| `make cts`, `make route`, `make finish` | Clock tree with two-corner repair, global and detailed route, then fill, final database, netlist, DEF, GDS and SPEF under `build/eoib_slice/final/` |
| `make eco` | The scripted ECO on the routed database: port buffers, the clock pin over the slew bound moved to a nearer leaf, repair on the extracted parasitics with 12 ps of setup and 3 ps of hold margin and slew to 80% of its limit, every wire routed again from the guides, fill, and the final files written again |
| `make eco_final` | The final ECO on the ECO's routed database and its own extraction: drivers of pins over 300 ps of slew and data cells on setup paths under 5 ps take their SLVT twins, which keeps every wire, while hold stays at its floor; for a pin still over 315 ps a buffer for its far loads is planned and reported but not added (`add_slew_buffers` is 0), so such a pin stays open; the final files are written again |
| `make views` | Hand-off views from the final database: GDS, LEF, Liberty at SS, TT and FF, SPEF, netlists with and without the physical-only cells, and resolved SDC by mode, one OpenROAD session each; the release's (`make release_views`) and then the station-move ECO level's (`make eco1_views`) |
| `make reports` | The approved-cell check of every netlist that the build writes and the Vt mix at sign-off, into `build/eoib_slice/reports/cells_vt.rpt`; a netlist with three barred cells must fail |
| `make signoff` | Rebuilds to GDS, runs both ECO stages, the whole sign-off (its figures recorded in `runs/signoff.csv`) and then the own checks (`make own`, the cell report among them); then the same for the station-move ECO level (`make eco1_signoff`). Fails on a failed ECO stage, a FAIL verdict or a missed own check at either level |
| `make eco1_rtl eco1_tb` | The patched copies of the RTL and testbench of the station-move ECO, from `eco/eoib_slice_eco1.rtl.patch` and `eco/eoib_slice_eco1.tb.patch`, in `build/eoib_slice_eco1/` |
| `make eco1_layout` | The gate patch (`eco/station_moves_patch.v`) imported into a copy of the release's final database by `flow/eco1.tcl`: taps found and checked by function, new flops into the chains, repair and hold buffers on placement estimates |
| `make eco1_route`, `make eco1_final` | Detailed route of the nets that the patch changed in a scratch database where every other net's wires are routing obstructions (`flow/eco1_route.tcl`); the router's own check (`check_drc`) then judges the ECO database round the routed nets with two grids. What an attempt learns goes into the next (kept nets to release, pins without access point, routing blockages; ten attempts at most). A fresh run on the layout that `eco/eco1_route_learned.txt` names (by the MD5 hash of its export DEF) starts from that file's attempt; on another layout its first attempt takes the file's released nets that synthesis named and that lie in the changed nets' area, and its pins without access point. Then the release's extraction and final ECO on the level's folder, which write `build/eoib_slice_eco1/final/` |
| `make eco1_reference` | The level's equivalence reference: the release's synthesis with the gate patch spliced in at the layout's taps (`eco/eco1_reference.tcl`) |
| `make eco1_signoff` | The level's stages, its sign-off run (`signoff/eoib_slice_eco1.toml`) and its own checks |

A stage is redone when the content of its inputs changes. `build/` may be a link to a cache folder.

## Checks written by the project

`signoff` does not cover these, so the project's own scripts do, run by `make own` within `make signoff`. Each has been seen to fail on a bad input in `tests/cases/` or a spoiled copy:

- `scripts/check_cells.py`: every instance on the approved list, no SLVT on a clock net, the Vt mix, on the synthesized netlist and the final layout.
- `scripts/check_floorplan.tcl`: starting utilization against 52%, the 2:1 outline, keep-outs, pin sides and order, macro orientation, scan chains, routing layer settings.
- `scripts/check_routing_layers.tcl`: every routed signal and clock wire on M1 to M7 (a copy with an M8 segment fails).
- `scripts/four_state_sim.py`: in Icarus, no control output is unknown after reset.
- `scripts/scan_shift_sim.py`: in Icarus, a pattern shifts through all 16 chains and leaves each after exactly its length (781 or 782 flops, 7 on `ref_clk`), with the inversion of the QN-only scan flops; run on the placed netlist in CI and on the final netlist in `make signoff`.
- `scripts/vt_mix_report.py` (`make reports`): the cell check on every netlist that the build writes (synthesized, after the tree, routed, final, after each ECO stage) and the Vt mix at sign-off, with the count of cells on clock nets by Vt; a missing netlist fails it.
- `scripts/bump_sources.tcl` generates the IR feed points (`signoff/eoib_slice.sources.toml`) from the final database; it is a generator, not a check.

## Approved cell list

The fab's list is derived at build time by `scripts/approved_cells.py` from the installed ASAP7 platform. It reads the SS Liberty of each threshold flavour (LVT, RVT, SLVT) and each family (AO, OA, INVBUF, SIMPLE, SEQ), and stops unless exactly one file of each is found and every cell carries its flavour's suffix. The physical-only cells (fill, decap, tap) come from the three standard-cell LEFs. It bars every cell with a fractional drive (`xp` in its name, which takes in the HB hold buffers, the four-input NAND and NOR and FILLERxp5), every AND-OR and OR-AND cell with more than six inputs, every SLVT cell with a clock pin (flip-flops and clock gates), and DFFHQx4, which has no scan twin. Other SLVT cells are approved for data nets only. Of 636 cells read, 376 are approved and 260 barred. The script writes `build/cells/dont_use.txt`, which synthesis and every OpenROAD stage read, and the list of LVT clock-tree cells.

## Hand-off

`make views`, run in the clean checkout of closure round 3 after its `make signoff`, wrote all twelve views from its final database in 1 min 26 s (integration notes, section 2). The read-back at a trivial top was not run again on these views; the one recorded ran on round 2's views (`runs/2026-12-23-closure-2.rst`, section 6), whose layout differs from round 3's by the ECO's repairs and the final ECO's five swaps.

## Release 1.3

Release 1.3 adds the station-move ECO: register `STATION_MOVES` at 0x1D and register revision 0x01 (`ID` reads 0xE01B0601), made as a gate patch on the release database and signed off as the level `eoib_slice_eco1` (`signoff/eoib_slice_eco1.toml`, with the block's locked limits, a `[frozen]` table against the release's final database and goals on cells added and nets rerouted). Release 1.3 has no commit yet: its commit is the one at which a clean checkout's `make signoff` signs off both levels, and that run has not ended. The ECO level's sign-off on the earlier build is commit `a8fb6eb` (`8e8eda8` is the same flow; `a8fb6eb` adds the route's learned state, `eco/eco1_route_learned.txt`, which that run wrote).

| Level | Verdict | Run |
|---|---|---|
| `eoib_slice`, clean checkout (`7621d62`; moved to `d31f0d7` during its ECO stage, with no change to a release stage's input) | `SIGNOFF PASS`, 28 passed; 12 of 12 own checks | `runs/2026-12-25-clean-checkout-2.rst`, section 2 |
| `eoib_slice_eco1`, clean checkout | **no verdict**: the layout stage stopped on a chain without a gap (fixed in `1d9ac16`), and its rerun was cut off in the route by a machine shutdown that took the build folder | same record, sections 3 and 4 |
| `eoib_slice_eco1`, earlier build (release database of `953cc26`) | `SIGNOFF PASS`, 29 passed; 8 of 8 own checks | `runs/2026-12-25-eco1-route-closed.rst`, sections 7 to 9 |

The ECO's figures on the earlier build, from its sign-off run and the final stage's log:

| Figure | Value |
|---|---|
| Cells added, removed, resized, moved | 290, 0, 123 (SLVT twins), 0 (goal: at most 322 added) |
| Nets rerouted | 659 (goal: at most 822) |
| Setup at SS, before and after the final stage | -64.5 ps on the routed patch, +1.4 ps after the swaps; sign-off +1.437 ps |
| Hold at FF | +3.7 ps; sign-off +3.667 ps (the release: +3.7 ps) |
| Routing, DRC, LVS | 0 violations, 0 deck markers, 0 shorts and 0 opens |
| Power at the workload | 127.45 mW |

On the clean checkout's release, the layout stage (`1d9ac16`) added 267 cells with 23 hold buffers; setup +0.6 ps and hold -0.3 ps on placement estimates (`u_mgmt.max_frame[6]/D`, from `u_reset.rst`, whose net the patch changes). No route, extraction or sign-off of that layout has ended.

What is closed:

- The RTL and testbench change is a patch in `eco/` applied to copies. The patched bench passes 16 of 16 runs (`ci_eco1_function` in CI), and the release bench keeps its own 16, with the clear window of the interface specification, section 5.2, on both. The window holds a clear that meets an event to the specification's outcome for seven counters on both levels and for `STATION_MOVES`, and places reads like the clears, so that a clear that drops its cycle's event fails; the patched bench takes `STATION_MOVES` across 2^16 (design review, limits of the bench).
- The counting cases that can be misread are settled in the interface specification, section 4.2, and tested (design review, rows E1 to E9).
- The level's equivalence reference is the release's synthesis with the gate patch spliced in at the layout's taps (`make eco1_reference`); the rtl check compares the layout with the patched RTL itself.
- The route of the changed nets (design review, rows E2 and E10): the kept nets' wires are routing obstructions in a scratch session, and the router's own check judges the ECO database with two grids after each attempt. On the earlier build the eleventh attempt ended clean. On another layout the first attempt is seeded with the learned file's released nets that synthesis named and that lie near the patch (`ebd4fde`).
- New flops take a chain only where it has a gap for their clock-arrival bin, and join clock leaves near the arrival of the registers that launch into them (design review, rows E11 and E12).
- Stage stamps no longer race when CI's chains judge one stamp side by side (`d31f0d7`).
- `make views` writes both levels' views. The ECO level's read-back at a top passed at three corners on the earlier build, and its failing case failed as it must (`runs/2026-12-25-eco1-route-closed.rst`, section 9).

What is open:

- The ECO level has no `SIGNOFF PASS` from a clean checkout at one commit. A third clean-checkout `make signoff` from an empty build folder at `1d9ac16` reached the finish database in 3 h 41 min and was stopped in the release's ECO stage (`runs/2026-12-25-clean-checkout-3.rst`). A whole rebuild of both levels takes about eight and a half hours at eleven backend threads, two detailed routes of the release taking 4 h 40 min of it, so it ends only where the build folder survives between sessions of the machine.
- A build does not repeat its layout. Placement repeats up to the detailed placer's mirroring step (`optimize_mirroring`), which does not: two runs of the placement stage on one floorplan database on this machine left five cells in other orientations (22,408 and 22,407 cells mirrored), with equal global placement (`runs/2026-12-25-clean-checkout-3.rst`, section 2). The tree stage mirrors again. The earlier finding that the layout follows the checkout's folder name (the netlist's source attributes) rested on one pair of runs that happened to agree. So each build gives a release layout of its own, and the ECO route uses its learned state only as a seed. Leaving out the mirroring step would change the release flow, so it is not done in release 1.3.
- Setup margin on the ECO level is small: +1.4 ps on the earlier build after 123 swaps, +0.6 ps on estimates on the clean checkout's layout; the patch's read legs are its worst paths.
- The bench cannot make the decapsulator counters or `LEARN_DROPS` meet a clear, and does not take a counter across 2^32; a mutant of `sync_bit` survives (design review).
- CI took 26.5 minutes at `50940cd` (12 passed, 0 failed) and 40 to 45 minutes beside a detailed route, above its 20-minute aim; placement is 16 minutes of it.

## Release 1.2

Release 1.2 is commit `bf0ae30` for the layout and sign-off, with the views of `0c87404` (whose flow stages up to sign-off equal `bf0ae30`'s). Its verdict is `SIGNOFF PASS` in `make signoff` and in `--release` (closure round 4). `make views` wrote the views with a hold model for each corner (`eoib_slice_CORNER_early.lib`), and `make readback` passed on them. The figures of the table above are round 3's where they name round 3; round 4's are in its record. `runs/signoff.csv` now holds the figures of the sign-off run on the release rebuild of `953cc26` (`runs/2026-12-24-release-eco-rebuild.rst`, section 4: `SIGNOFF PASS`, setup +5.1 ps, hold +3.7 ps).

## Release 1.1

Release 1.1 is commit `729bb27`. It hands off the block as built by `make signoff` in the clean checkout of closure round 3; the commits after `53205a3` change only documents and `runs/`. The verdict of that run is `SIGNOFF OPEN`: **the block is not signed off**. `signoff run signoff/eoib_slice.toml --release` bars any open item, so it was not run. The open item is:

- Data slew: 1 pin over 320 ps, `_72339_/A1` (371.1 ps at SS, 357.5 ps at TT, 351.7 ps at FF), the far load of `net9363`, 100 um from its BUFx5 driver on a wire that detours on M2 and M3. Three attempts missed it (section 4.3 of the record).

Release 1.0 (commit `a14b33d`, closure round 2) had setup open as well.

The views are the GDS, a LEF abstract, Liberty at SS, TT and FF, SPEF, the final netlist with and without the physical-only cells, and SDC by mode; the integration notes say what each carries and what rests on the banks' typical-only models.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | Reference model and self-checking testbench |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's SDC |
| `flow/` | Synthesis settings and the project's Tcl stages |
| `scripts/` | Cell list, cell check, floorplan check, routing layer check, four-state and scan shift simulations, feed points, layout picture |
| `signoff/` | Sign-off configuration, locked limits and pending items |
| `doc/` | Specification, interface, microarchitecture, design review, integration notes |
| `runs/` | Runs table and run records |
| `tests/` | Test inputs written by the project |
