# Nahanni-EoIB gateway forwarding slice

`eoib_slice` joins one 200 GbE MAC to the InfiniBand fabric, one slice per port of the fabric I/O gateway. The encapsulator looks up {virtual hub, destination MAC} in an exact-match table emulated in SRAM and sends each Ethernet frame as an InfiniBand UD SEND packet with LRH, optional GRH, BTH, DETH, EoIB header and ICRC. The decapsulator checks ICRC and P_Key, strips the headers and learns the source station. Configuration arrives in-band as packets to a management QP. The block is one flat level on ASAP7 at 1.0 GHz, with 63,757 placed standard cells and 18 SRAM macros (six table ways of two banks, four packet-buffer banks, the age bank and the hub bank).

![Layout of closure round 1](runs/2026-12-22-closure-1.png)

The block is **not signed off**. The whole sign-off run on the layout of closure round 1 (`runs/2026-12-22-closure-1.rst`) ends `SIGNOFF OPEN`: 24 checks pass, and slack, clocks and electrical stand in `signoff/pending` with their figures. Setup misses by 39.0 ps at SS on 35 endpoints and hold by 3.0 ps at FF on 2, one register clock pin is over the clock slew limit, and 58 data pins are over the slew limit at SS. The scripted ECO repairs the timing misses on the same parasitics (+1.9 ps setup, +0.02 ps hold), but its router has not yet finished on this layout, so no ECO has changed it. `make signoff` from a clean checkout has not been run on this commit.

## RTL freeze

The RTL was frozen at commit `922e666`, with `WAYS` = 6 (18 macros, 3,072 entries), at 51,425 synthesized cells. Five faults found by a review after the freeze (rows L1 to L5 of the design review) changed the table engine, the decapsulator and the `ib_rx_` packet buffer, each with a directed test that failed on the frozen RTL. Synthesis now gives 54,499 cells. The outline stays fixed at the freeze's: core 344.52 x 172.26 um (59,347 um2), die 353.16 x 176.58 um (62,361 um2), the die area goal of the locked limits, so the starting utilization is 52.8%. A later RTL change needs a reason from a report, a review or a failing test.

## Targets and results

The figures come from the whole sign-off run on closure round 1 (`runs/2026-12-22-closure-1.rst`, stages of commit `aa530cb` with the finish stage of `3de070f`, figures in `runs/signoff.csv`) unless the last column names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, mode `func` | 1.0 GHz, WNS >= 0 | **-39.0 ps** WNS, 35 of 25,868 endpoints, 391 ps TNS (fakeram timing is an estimate) | round 1, sign-off |
| Hold, mode `func`, fast corner | >= 0 | **-3.0 ps**, 2 endpoints into the age bank | round 1, sign-off |
| Hold, mode `shift` | >= 0 | +5.8 ps at SS, -3.0 ps at FF (the same two endpoints) | round 1, sign-off |
| Encapsulation throughput | <= 3.0 cycles per frame | 3.000 | bench `workload` |
| Decapsulation throughput | <= 3.0 cycles per frame; max(3, n) with a GRH | 3.000; 5.000 for five-beat GRH packets | bench `workload`, `flood` |
| Encapsulation latency | <= 10 cycles | 8 | bench `workload` |
| Learns at full rate | none dropped | none dropped with a new source on every packet and AGE_PERIOD 1 | bench `table_load` |
| Cells | about 50,000 (ceiling 100,000) | 54,499 synthesized, 63,757 placed with taps, tree and hold buffers | round 1, sign-off |
| Outline | 2:1, die area at most 62,361 um2 | die 353.16 x 176.58 um, 62,361 um2, 52.8% starting utilization | `make floorplan` |
| Approved cell list, every instance | all on the list | synthesized, tree, routed and final netlists pass; no SLVT cell on a clock net | `make reports`, round 1 |
| SLVT share | <= 28% | 8.8% of the final standard cells | `make reports`, round 1 |
| Port register skew | <= 50 ps | 38.0 ps | round 1, sign-off |
| Clock slew | <= 60 ps | **85.9 ps** at TT on 1 of 11,736 register clock pins | round 1, sign-off |
| Data slew | <= 320 ps | **58 pins over** at SS, worst 395 ps; 1 pin over capacitance at FF | round 1, sign-off |
| Static IR drop per rail | <= 3% | 2.00% (14.0 mV), fed at the bump points of the integration notes | round 1, sign-off |
| Power at the workload | reported | 127.4 mW, 102.9 mW of it the macros' stated power | round 1, sign-off |
| DRC, routing, LVS | clean | 0 DRC, 0 router violations, LVS traced clean (no ASAP7 deck: wires to pins) | round 1, sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | round 1, sign-off |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.4% of branches | round 1, sign-off |
| Signal layers | M1 to M7 | every routed signal and clock wire on M1 to M7 | `scripts/check_routing_layers.tcl`, round 1 |
| Scan chains | 16 chains shift through | all 16 shift their pattern, but the structural trace **fails** on `scan_out[11]`, `[13]` and `[15]` (no port buffer) | `scripts/scan_shift_sim.py`, round 1 |

## Tools

The project needs the installed `signoff` command, which is its sign-off: `signoff run signoff/eoib_slice.toml` judges the design, and only its SIGNOFF PASS signs the block off. It also needs OpenROAD-flow-scripts (for synthesis) with its ASAP7 platform, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and Python 3. All are on the chip machine image; `.ci/run` checks for them and installs the Debian packages that the scripts call.

## Build and test

| Command | Result |
|---|---|
| `make ci` | The test command: function checks (lock, design, bench, mutants, coverage), cell checks with their failing case, placement, floorplan and scan checks with their failing cases, early sign-off on the placed database, the four-state simulation and the scan shift simulation, each with its failing case. Its last line counts passed and failed steps |
| `make synth` | ORFS synthesis at the slow corner into `build/eoib_slice/synth/1_synth.v` |
| `make floorplan`, `make place` | The project's floorplan and placement stages, each saving a database under `build/eoib_slice/` |
| `make check-cells` | The approved-cell check and Vt mix of the synthesized netlist |
| `make check_floorplan` | Holds the placed design to the floorplan and scan targets |
| `make cts`, `make route`, `make finish` | Clock tree with two-corner repair, global and detailed route, then fill, final database, netlist, DEF, GDS and SPEF under `build/eoib_slice/final/` |
| `make eco` | The scripted ECO on the routed database: port buffers, the clock pin over the slew bound moved to a nearer leaf, repair on the extracted parasitics with 5 ps of setup and 3 ps of hold margin, every wire routed again from the guides, fill, and the final files written again |
| `make views` | Hand-off views from the final database: GDS, LEF, Liberty at SS, TT and FF, SPEF, netlists with and without the physical-only cells, and resolved SDC by mode, one OpenROAD session each |
| `make reports` | The approved-cell check of every netlist that the build writes and the Vt mix at sign-off, into `build/eoib_slice/reports/cells_vt.rpt`; a netlist with three barred cells must fail |
| `make signoff` | Rebuilds to GDS, runs the ECO, the whole sign-off (its figures recorded in `runs/signoff.csv`) and then the own checks (`make own`, the cell report among them); fails on a failed ECO, a FAIL verdict or a missed own check |

A stage is redone when the content of its inputs changes. `build/` may be a link to a cache folder.

## Checks written by the project

`signoff` does not cover these, so the project's own scripts do, run by `make own` within `make signoff`. Each has been seen to fail on a bad input in `tests/cases/` or a spoiled copy:

- `scripts/check_cells.py`: every instance on the approved list, no SLVT on a clock net, the Vt mix, on the synthesized netlist and the final layout.
- `scripts/check_floorplan.tcl`: starting utilization against 52%, the 2:1 outline, keep-outs, pin sides and order, macro orientation, scan chains, routing layer settings.
- `scripts/check_routing_layers.tcl`: every routed signal and clock wire on M1 to M7 (a copy with an M8 segment fails).
- `scripts/four_state_sim.py`: in Icarus, no control output is unknown after reset.
- `scripts/scan_shift_sim.py`: in Icarus, a pattern shifts through all 16 chains and leaves each after exactly its length (732 or 733 flops, 7 on `ref_clk`), with the inversion of the QN-only scan flops; run on the placed netlist in CI and on the final netlist in `make signoff`.
- `scripts/vt_mix_report.py` (`make reports`): the cell check on every netlist that the build writes (synthesized, after the tree, routed, final, after the ECO) and the Vt mix at sign-off, with the count of cells on clock nets by Vt; a missing netlist fails it.
- `scripts/bump_sources.tcl` generates the IR feed points (`signoff/eoib_slice.sources.toml`) from the final database; it is a generator, not a check.

## Approved cell list

The fab's list is derived at build time by `scripts/approved_cells.py` from the installed ASAP7 platform. It reads the SS Liberty of each threshold flavour (LVT, RVT, SLVT) and each family (AO, OA, INVBUF, SIMPLE, SEQ), and stops unless exactly one file of each is found and every cell carries its flavour's suffix. The physical-only cells (fill, decap, tap) come from the three standard-cell LEFs. It bars every cell with a fractional drive (`xp` in its name, which takes in the HB hold buffers, the four-input NAND and NOR and FILLERxp5), every AND-OR and OR-AND cell with more than six inputs, every SLVT cell with a clock pin (flip-flops and clock gates), and DFFHQx4, which has no scan twin. Other SLVT cells are approved for data nets only. Of 636 cells read, 376 are approved and 260 barred. The script writes `build/cells/dont_use.txt`, which synthesis and every OpenROAD stage read, and the list of LVT clock-tree cells.

## Hand-off

`make views` wrote all twelve views from the layout of closure round 1 (`runs/2026-12-22-closure-1.rst`). They have not been built from a clean checkout, and the read-back at a trivial top has run only on a trial database after the clock tree (integration notes, section 2). No release has been made: the block is not signed off, and `make signoff` from a clean checkout has not been run.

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
