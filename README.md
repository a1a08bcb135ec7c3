# Nahanni-EoIB gateway forwarding slice

`eoib_slice` joins one 200 GbE MAC to the InfiniBand fabric, one slice per port of the fabric I/O gateway. The encapsulator looks up {virtual hub, destination MAC} in an exact-match table emulated in SRAM and sends each Ethernet frame as an InfiniBand UD SEND packet with LRH, optional GRH, BTH, DETH, EoIB header and ICRC. The decapsulator checks ICRC and P_Key, strips the headers and learns the source station. Configuration arrives in-band as packets to a management QP. The block is one flat level on ASAP7 at 1.0 GHz, with 67,473 standard cells at sign-off and 18 SRAM macros (six table ways of two banks, four packet-buffer banks, the age bank and the hub bank).

![Layout of release 1.4](runs/2026-12-26-release-1-4.png)

The block is **signed off** at release 1.4: a clean checkout's `make signoff` ended `SIGNOFF PASS` with 28 checks passed and 12 of 12 own checks, at setup +1.6 ps at SS and hold +1.5 ps at FF, and 29 passed with `--release` (`runs/2026-12-26-stall-count.rst`, section 4). Release 1.4 repairs the intake's count of cycles in which the encapsulator waits for a payload beat (design review, row I6), and adds a port ECO stage that times the ports as sign-off does (rows F2 and F3). Release 1.3 (`runs/2026-12-26-intake.rst`) was signed off with 28 checks passed at setup +6.9 ps and hold +1.4 ps. A clean checkout at `79b224b`, whose bench adds an exact aging window at `AGE_PERIOD` 13, was built in one run from an empty build folder and signed off with the same figures (`runs/2026-12-27-aging-period.rst`, section 4).

## RTL freeze

The RTL was frozen at commit `922e666`, with `WAYS` = 6 (18 macros, 3,072 entries), at 51,425 synthesized cells. Five faults found by a review after the freeze (rows L1 to L5 of the design review) changed the table engine, the decapsulator and the `ib_rx_` packet buffer, each with a directed test that failed on the frozen RTL. Release 1.3 adds the station-move counter and the encapsulator intake of the design review's rows I1 to I5, and release 1.4 the intake count of row I6, each with checks that failed on the RTL before the repair. Synthesis of release 1.4 gives 56,769 cells (56,751 standard cells, 8,150 um2, and 18 macros; `runs/2026-12-26-stall-count.rst`, section 4). The outline stays fixed at the freeze's: core 344.52 x 172.26 um (59,347 um2), die 353.16 x 176.58 um (62,361 um2), the die area goal of the locked limits. It was sized at 52.0% from the freeze's 7,359 um2 of cells, and release 1.4's netlist fills it to 53.4%. A later RTL change needs a reason from a report, a review or a failing test.

## Targets and results

The figures come from the whole sign-off run of `make signoff` in the clean checkout of release 1.4 at commit `ebbadbb` (`runs/2026-12-26-stall-count.rst`, section 4) unless the last column names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, mode `func` | 1.0 GHz, WNS >= 0 | +1.6 ps WNS (bank paths are timed on the typical-only model, an estimate) | sign-off |
| Hold, mode `func`, fast corner | >= 0 | +1.5 ps | sign-off |
| Hold, mode `shift` | >= 0 | +16.7 ps at SS, +1.5 ps at FF | sign-off |
| Encapsulation throughput | <= 3.0 cycles per frame | 3.000 | bench `workload` |
| Decapsulation throughput | <= 3.0 cycles per frame; max(3, n) with a GRH | 3.000; 5.000 for five-beat GRH packets | bench `workload`, `flood` |
| Encapsulation latency | <= 10 cycles | 10, the worst over the 670 frames of `workload` (back-to-back flooded frames); 8 for an isolated frame. Every run holds each frame to 10 when `ib_tx_tready` is high from the second edge before its first beat | bench, every run |
| Cycles per frame at every length | max(3, n) for an n-beat packet | exactly max(3, n) at 11 lengths from 14 to 4,092, unicast and flooded; first beats at least 3 cycles apart | bench `sizes`, `workload` |
| Learns at full rate | none dropped | none dropped with a new source on every packet and AGE_PERIOD 1; management answers in 26 cycles at most against 45 | bench `table_load` |
| Cells | about 50,000 (ceiling 100,000) | 56,751 synthesized standard cells, 68,168 at sign-off with taps, tree, repair and hold buffers | sign-off, `make reports` |
| Outline | 2:1 at 52% starting utilization, fixed at RTL freeze; die area at most 62,361 um2 | die 353.16 x 176.58 um, 62,361 um2; 52.0% at the freeze, 53.4% with release 1.4's netlist | `make floorplan`, `make check_floorplan` |
| Approved cell list, every instance | all on the list | synthesized, tree, routed, both ECO and final netlists pass; no SLVT cell on a clock net | `make reports` |
| SLVT share | <= 28% | 9.7% of the final standard cells | `make reports` |
| Port register skew | <= 50 ps | 38.9 ps at SS | sign-off |
| Clock slew | <= 60 ps | 52.1 ps at TT | sign-off |
| Data slew | <= 320 ps | 0 pins over; worst 305.2 ps at SS (`_56113_/A2`) | sign-off |
| Static IR drop per rail | <= 3% | 1.89% (13.2 mV) on VSS, 1.64% on VDD, fed at the bump points of the integration notes | sign-off |
| Power at the workload | reported | 125.2 mW at TT (the macros' stated power an estimate) | sign-off |
| DRC, routing, LVS | clean | 0 DRC in the judged rules, 0 router violations, 0 shorts and 0 opens, LVS traced clean (no ASAP7 deck: wires to pins) | sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 (survivor: the reset pin of the first `sync_bit` flop) | sign-off |
| Coverage | 90% of lines and branches | 99.75% of lines, 99.40% of branches | sign-off |
| Signal layers | M1 to M7 | every routed signal and clock wire on M1 to M7 | `scripts/check_routing_layers.tcl` |
| Scan chains | 16 chains shift through | all 16 shift their pattern and trace to their ports | `scripts/scan_shift_sim.py` |

## Tools

The project needs the installed `signoff` command, which is its sign-off: `signoff run signoff/eoib_slice.toml` judges the design, and only its SIGNOFF PASS signs the block off. It also needs OpenROAD-flow-scripts (for synthesis) with its ASAP7 platform, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and Python 3. All are on the chip machine image; `.ci/run` checks for them and installs the Debian packages that the scripts call.

## Build and test

| Command | Result |
|---|---|
| `make ci` | The test command: function checks (lock, design, bench, mutants, coverage), cell checks with their failing case, placement, floorplan and scan checks with their failing cases, early sign-off on the placed database, the four-state simulation and the scan shift simulation, each with its failing case. The steps run in chains side by side, and each step's log (under `build/ci/logs/`) is printed in order at the end. Its last line counts passed and failed steps |
| `make synth` | ORFS synthesis at the slow corner into `build/eoib_slice/synth/1_synth.v` |
| `make floorplan`, `make place` | The project's floorplan and placement stages, each saving a database under `build/eoib_slice/` |
| `make check-cells` | The approved-cell check and Vt mix of the synthesized netlist |
| `make check_floorplan` | Holds the placed design to the floorplan and scan targets |
| `make cts`, `make route`, `make finish` | Clock tree with two-corner repair, global and detailed route, then fill, final database, netlist, DEF, GDS and SPEF under `build/eoib_slice/final/` |
| `make eco` | The scripted ECO on the routed database: port buffers, the clock pin over the slew bound moved to a nearer leaf, repair on the extracted parasitics with 12 ps of setup and 3 ps of hold margin and slew to 80% of its limit, every wire routed again from the guides, fill, and the final files written again |
| `make eco_final` | The final ECO on the ECO's routed database and its own extraction: drivers of pins over 300 ps of slew and data cells on setup paths under 5 ps take their SLVT twins, which keeps every wire, while hold stays at its floor; for a pin still over 315 ps a buffer for its far loads is planned and reported but not added (`add_slew_buffers` is 0), so such a pin stays open; the final files are written again |
| `make eco_port` | The port ECO on the final ECO's database and its own extraction, timed at FF alone in mode `func` with the parasitics read ahead of the SDC, as sign-off times it: registers on port paths more than 31 ps from the mean clock arrival get clock buffers ahead of their clock pin (early) or move to their leaf buffer's input net (late), hold is repaired with a 3 ps margin, every wire is routed again from the guides, and the final files are written again |
| `make views` | Hand-off views from the final database: GDS, LEF, Liberty at SS, TT and FF, SPEF, netlists with and without the physical-only cells, and resolved SDC by mode, one OpenROAD session each |
| `make reports` | The approved-cell check of every netlist that the build writes and the Vt mix at sign-off, into `build/eoib_slice/reports/cells_vt.rpt`; a netlist with three barred cells must fail |
| `make signoff` | Rebuilds to GDS, runs the three ECO stages, the whole sign-off (its figures recorded in `runs/signoff.csv`) and then the own checks (`make own`, the cell report among them). Fails on a failed ECO stage, a FAIL verdict or a missed own check |

A stage is redone when the content of its inputs changes. `build/` may be a link to a cache folder. `.ci/run` in a fresh clone with an empty `HOME` ended with 11 passed and 0 failed at `4c2a89e` in 17.5 minutes, at `2c894fc` in 18.5 minutes and at `37807c7` in 16.7 minutes, beside layout runs (`runs/2026-12-26-stall-count.rst`, section 5), and at `79b224b` in 21.2 minutes beside a clean checkout's placement and route (`runs/2026-12-27-aging-period.rst`, section 5).

## Checks written by the project

`signoff` does not cover these, so the project's own scripts do, run by `make own` within `make signoff`. Each has been seen to fail on a bad input in `tests/cases/` or a spoiled copy:

- `scripts/check_cells.py`: every instance on the approved list, no SLVT on a clock net, the Vt mix, on the synthesized netlist and the final layout.
- `scripts/check_floorplan.tcl`: the outline's utilization against 52% on the freeze's cells (and the current netlist's reported), the 2:1 outline, keep-outs, pin sides and order, macro orientation, scan chains, routing layer settings.
- `scripts/check_routing_layers.tcl`: every routed signal and clock wire on M1 to M7 (a copy with an M8 segment fails).
- `scripts/four_state_sim.py`: in Icarus, no control output is unknown after reset.
- `scripts/scan_shift_sim.py`: in Icarus, a pattern shifts through all 16 chains and leaves each after exactly its length (820 or 821 flops at release 1.3, 7 on `ref_clk`), with the inversion of the QN-only scan flops; run on the placed netlist in CI and on the final netlist in `make signoff`.
- `scripts/vt_mix_report.py` (`make reports`): the cell check on every netlist that the build writes (synthesized, after the tree, routed, final, after each ECO stage) and the Vt mix at sign-off, with the count of cells on clock nets by Vt; a missing netlist fails it.
- `scripts/bump_sources.tcl` generates the IR feed points (`signoff/eoib_slice.sources.toml`) from the final database; it is a generator, not a check.

## Approved cell list

The fab's list is derived at build time by `scripts/approved_cells.py` from the installed ASAP7 platform. It reads the SS Liberty of each threshold flavour (LVT, RVT, SLVT) and each family (AO, OA, INVBUF, SIMPLE, SEQ), and stops unless exactly one file of each is found and every cell carries its flavour's suffix. The physical-only cells (fill, decap, tap) come from the three standard-cell LEFs. It bars every cell with a fractional drive (`xp` in its name, which takes in the HB hold buffers, the four-input NAND and NOR and FILLERxp5), every AND-OR and OR-AND cell with more than six inputs, every SLVT cell with a clock pin (flip-flops and clock gates), and DFFHQx4, which has no scan twin. Other SLVT cells are approved for data nets only. Of 636 cells read, 376 are approved and 260 barred. The script writes `build/cells/dont_use.txt`, which synthesis and every OpenROAD stage read, and the list of LVT clock-tree cells.

## Hand-off

`make views`, run in release 1.4's clean checkout after its `make signoff`, wrote all fifteen files of the views from its final database in 4 min 41 s beside the `--release` run (integration notes, section 2). `make readback` then read them under a top that holds one slice: at 3 corners the hold model gives each of the 600 outputs' earliest change within +0.001 ps and -0.001 ps of the block, and `make readback_bad` failed its one spoiled table as it must (`runs/2026-12-26-stall-count.rst`, section 4).

## Release 1.4

Release 1.4 holds the intake's backlog count in every cycle in which `encap_align` waits for a payload beat that has not yet crossed `eth_rx_`, as it already did for a stall of the `ib_tx_` buffer (design review, row I6). Before the repair a frame taken after an `ib_tx_` stall that met idle input cycles could start on `ib_tx_` 11 cycles after its take. The `backpressure` run holds that case and 40 random stretches of stalls and idle cycles to the bound; it failed on release 1.3's RTL and passes on release 1.4's (`runs/2026-12-26-stall-count.rst`, sections 2 and 3). Its verdicts are given in the following table.

| Run | Verdict | Record |
|---|---|---|
| Function run at `81eee07` with the new bench | lock, design, bench 16 of 16, coverage 99.75% and 99.40%, mutants 29 of 30 and 20 of 20 | `runs/2026-12-26-stall-count.rst`, section 3 |
| `make signoff` in a clean checkout at `81eee07` from an empty build folder | `SIGNOFF FAIL`, 26 passed; failed: slack (hold -8.1 ps at FF on port paths) and clocks (port skew 67.7 ps at SS); 12 of 12 own checks | same record, section 4 |
| `make signoff` in the same checkout at `e62bfdd`, from the port ECO stage on | stopped in the port ECO stage's detailed route (DRT-1231 on two untouched pins) | same record, section 4 |
| `make signoff` in the same checkout at `ebbadbb`, from the port ECO stage on (stages 1 to 8 as built at `81eee07`, whose inputs are the same) | `SIGNOFF PASS`, 28 passed; 12 of 12 own checks; setup +1.6 ps, hold +1.5 ps, port skew 38.9 ps | same record, section 4 |
| `signoff run signoff/eoib_slice.toml --release` on that build | `SIGNOFF PASS`, 29 passed (the record check compares the 20 figures of `runs/signoff.csv`) | same record, section 4 |

Release 1.4 is commit `ebbadbb` for the layout and sign-off.

After release 1.4 the bench's `learn_age` run holds a second exact aging window, at `AGE_PERIOD` 13, which shows that the aging period counts ticks and not the clock cycles between them (design review, limits of the bench). A timer that counted cycles stepped 13 times in it for 5, where the window at `AGE_PERIOD` 8 passed it (`runs/2026-12-27-aging-period.rst`, section 2). The RTL is unchanged. A clean checkout at `79b224b` with this bench was built from an empty build folder in one run and signed off, and its figures equal release 1.4's:

| Run | Verdict | Record |
|---|---|---|
| Function run at `79b224b` | lock, design, bench 16 of 16, coverage 99.75% and 99.40%, mutants 29 of 30 and 20 of 20 | `runs/2026-12-27-aging-period.rst`, section 3 |
| `make signoff` in a clean checkout at `79b224b` from an empty build folder, every stage in one run | `SIGNOFF PASS`, 28 passed (gatesim 24 of 24 with the new window); 12 of 12 own checks; setup +1.6 ps, hold +1.5 ps, port skew 38.9 ps | same record, section 4 |
| `signoff run signoff/eoib_slice.toml --release` on that build | `SIGNOFF PASS`, 29 passed (the record check compares the 20 figures of `runs/signoff.csv`) | same record, section 4 |

What is open in release 1.4, besides the items of release 1.3 below:

- Setup at SS is +1.6 ps, against +5.3 ps before the port ECO stage, whose clock buffers and 122 hold buffers cost the rest.
- The layout was built in two runs of one checkout: stages 1 to 8 at `81eee07` and the port ECO stage at `ebbadbb`. The one-run build from an empty folder at `79b224b`, whose flow inputs are `ebbadbb`'s, gave the same sign-off figures; the two builds' databases were not compared.
- The earlier stages read the SDC before the parasitics and time both corners in one session, so their port hold is an estimate that can differ from sign-off's by several picoseconds (row F2). Only the port ECO stage times ports as sign-off does.
- The port ECO stage finds 1,140 port registers where sign-off counts 1,143, and holds them to 31 ps at FF as a stand-in for 50 ps at SS and TT (1.38 times the FF offset in the first build).
- The random stretches of `backpressure` put idle input cycles only inside an `ib_tx_` stall; idle cycles after a stall come only from the older random traffic.

## Release 1.3

Release 1.3 adds register `STATION_MOVES` at 0x1D with register revision 0x01 (`ID` reads 0xE01B0601), and the repair of the encapsulator intake (design review, rows I1 to I5). Both are in the RTL, and the block is laid out again from it by `make signoff` with release 1.2's flow, outline, floorplan and pin scripts, and the tree stage's fix of row F1. Release 1.3 is commit `35cb3b9` for the layout and sign-off. Its verdicts are given in the following table.

| Run | Verdict | Record |
|---|---|---|
| `make signoff` in a clean checkout from an empty build folder: synthesis, floorplan and placement at `fe08ffd`, the later stages at `35cb3b9` (the earlier stages' inputs are the same at both) | `SIGNOFF PASS`, 28 passed; 12 of 12 own checks; setup +6.9 ps, hold +1.4 ps | `runs/2026-12-26-intake.rst`, section 4 |
| `signoff run signoff/eoib_slice.toml --release` on that build | `SIGNOFF PASS`, 29 passed (the record check compares the 20 figures of `runs/signoff.csv`) | same record, section 4 |
| Function run at `fe08ffd` | lock, design, bench 16 of 16, coverage and mutants passed | same record, section 3 |

The intake takes a frame only when its packet can start on `ib_tx_` within 10 cycles, one first beat in each three-cycle slot, and stays shut while the `ib_tx_` buffer drains after backpressure or a management response waits (interface specification, section 3; specification, sections 3 and 4.1). Its decision is made two edges ahead of the transfer, so the latency bound holds when `ib_tx_tready` is high from the second edge before a frame's first beat to its packet's first beat. The bench holds every frame of every run to that bound, and the steady streams of `sizes` to exactly max(3, n) cycles per packet. Before the repair all twelve runs failed these checks (worst latency 14 in `workload`, 16 in `sizes`, 32 in `backpressure`; first beats 1 cycle apart; length 98 at 6.000 cycles per packet).

The station-move change was first made as a gate patch on release 1.2's routed database, the level `eoib_slice_eco1`, which ended `SIGNOFF PASS` on an earlier build (`runs/2026-12-25-eco1-route-closed.rst`) and never from a clean checkout. Release 1.3 no longer needs that level. Its scripts and patches (`eco/`, `flow/eco1.tcl`, `flow/eco1_route.tcl`, `signoff/eoib_slice_eco1.toml` and its limits) stay in the tree outside the build and CI, and run at commit `0b2f760`, where `make eco1_signoff` builds the level from release 1.2's final database.

What stays open, none of it a sign-off item:

- A whole `make signoff` from an empty build folder took 3 h 18 min on this run (13 minutes to placement, then 3 h 5 min from the tree stage, with two detailed routes of about 1.5 hours each at eleven threads), and up to twice as long earlier on a machine with other work.
- A frame taken while `ib_tx_` is stalled, or within two edges after a stall, waits for the buffer's drain and can leave much later than 10 cycles (up to 50 cycles in twenty seeds of the bench with the window starting one edge before the transfer). With the bench's window starting at the transfer itself, 12 frames of `sizes`, `backpressure` and `reset_core` missed the bound, up to 18 cycles.
- A management response waits for the frames that the intake took before it. The answer bound of the specification, section 5.4 (45 cycles, 26 measured), does not derive that wait.
- The 200-source burst of `learn_queue` no longer fills the learn queue, so its case of a delete behind a full queue is not reached; the run's burst of station moves fills it instead (design review, limits of the bench).
- The starting utilization on the frozen outline is 53.4%, 1.4 points above the 52% at which the outline was sized at RTL freeze.
- A build does not repeat its layout: placement repeats up to the detailed placer's mirroring step (`optimize_mirroring`), which does not (`runs/2026-12-25-clean-checkout-3.rst`, section 2).
- The bench cannot make the decapsulator counters or `LEARN_DROPS` meet a clear, and does not take a counter across 2^32; a mutant of `sync_bit` survives (design review).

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
