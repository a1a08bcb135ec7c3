# Nahanni-EoIB gateway forwarding slice

`eoib_slice` joins one 200 GbE MAC to the InfiniBand fabric, one slice per port of the fabric I/O gateway. The encapsulator looks up {virtual hub, destination MAC} in an exact-match table emulated in SRAM and sends each Ethernet frame as an InfiniBand UD SEND packet with LRH, optional GRH, BTH, DETH, EoIB header and ICRC. The decapsulator checks ICRC and P_Key, strips the headers and learns the source station. Configuration arrives in-band as packets to a management QP. The block is one flat level on ASAP7 at 1.0 GHz, with 53,355 placed standard cells and 18 SRAM macros (six table ways of two banks, four packet-buffer banks, the age bank and the hub bank).

![Final layout of the slice](runs/2026-12-22-final.png)

The block is **not signed off**. The first pass runs from RTL to a routed, filled GDS with no router or DRC violation. The whole `signoff run signoff/eoib_slice.toml` on it passes every check except slack, clocks and electrical, which stand in `signoff/pending` with their figures (`runs/2026-12-22-first-pass.rst`). The project's own cell check fails on the final layout: eight clock buffers are SLVT. The scripted ECO stage stops with EST-0104, so no ECO has changed the layout, and the hand-off views have not been written.

## RTL freeze

The RTL is frozen at commit `922e666`, with `WAYS` = 6 (18 macros, 3,072 entries). Synthesis gives 51,425 cells, and the final layout holds 64,117 placed cells (taps included, fill excluded). At 52% starting utilization the core is 344.52 x 172.26 um (59,347 um2) and the die 353.16 x 176.58 um (62,361 um2). The die area is a goal of the locked limits. A later RTL change needs a reason from a report, a review or a failing test.

## Targets and results

The figures come from the whole sign-off run of `runs/2026-12-22-first-pass.rst` (commit `922e666`) unless the last column names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, mode `func` | 1.0 GHz, WNS >= 0 | -69.5 ps WNS, 92 of 24,390 endpoints, 1.07 ns TNS (fakeram timing is an estimate) | first pass, sign-off |
| Hold, mode `func`, fast corner | >= 0 | -6.1 ps, 5 endpoints | first pass, sign-off |
| Hold, mode `shift` | >= 0 | -41.1 ps, rst_n to the reset synchronizer | first pass, sign-off |
| Encapsulation throughput | <= 3.0 cycles per frame | 3.000 | bench `workload` |
| Decapsulation throughput | <= 3.0 cycles per frame | 3.000 | bench `workload` |
| Encapsulation latency | <= 10 cycles | 8 (9 under sustained two-way traffic) | bench `workload` |
| Cells | about 50,000 (ceiling 100,000) | 51,425 synthesized, 64,117 placed with taps, tree and hold buffers | first pass, sign-off |
| Outline | 2:1 at 52% starting utilization | core 344.52 x 172.26 um, die 353.16 x 176.58 um, 52.0% | `make floorplan` |
| Approved cell list, every instance | all on the list | synthesized netlist passes; final layout **fails**: 8 SLVT clock buffers | `make check-cells`, first pass |
| SLVT share | <= 28% | 7.5% of the final standard cells | first pass |
| Port register skew | <= 50 ps | 60.4 ps (58 of 1,135 port registers over) | first pass, sign-off |
| Clock slew | <= 60 ps | 90.2 ps at TT on 64 of 10,999 register clock pins | first pass, sign-off |
| Data slew | <= 320 ps | 41 pins over at SS, worst 567 ps | first pass, sign-off |
| Static IR drop per rail | <= 3% | 1.90% (13.3 mV), fed at the bump points of the integration notes | first pass, sign-off |
| Power at the workload | reported | 127.4 mW, 102.9 mW of it the macros' stated power | first pass, sign-off |
| DRC, routing, LVS | clean | 0 DRC, 0 router violations, LVS traced clean (no ASAP7 deck: wires to pins) | first pass, sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | CI |
| Coverage | 90% of lines and branches | 100% of lines, 99.8% of branches | CI |
| Signal layers | M1 to M7 | every routed signal and clock wire on M1 to M7 | `scripts/check_routing_layers.tcl`, first pass |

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
| `make eco` | The scripted ECO on the routed database (stops with EST-0104 in the first pass) |
| `make views` | Hand-off timing views, one session a corner |
| `make signoff` | Rebuilds to GDS, tries the ECO, runs the whole sign-off and then the own checks (`make own`); fails on a failed ECO, a FAIL verdict or a missed own check |

A stage is redone when the content of its inputs changes. `build/` may be a link to a cache folder.

## Checks written by the project

`signoff` does not cover these, so the project's own scripts do, run by `make own` within `make signoff`. Each has been seen to fail on a bad input in `tests/cases/` or a spoiled copy:

- `scripts/check_cells.py`: every instance on the approved list, no SLVT on a clock net, the Vt mix, on the synthesized netlist and the final layout.
- `scripts/check_floorplan.tcl`: starting utilization against 52%, the 2:1 outline, keep-outs, pin sides and order, macro orientation, scan chains, routing layer settings.
- `scripts/check_routing_layers.tcl`: every routed signal and clock wire on M1 to M7 (a copy with an M8 segment fails).
- `scripts/four_state_sim.py`: in Icarus, no control output is unknown after reset.
- `scripts/scan_shift_sim.py`: in Icarus, a pattern shifts through all 16 chains and leaves each after exactly its length (732 or 733 flops, 7 on `ref_clk`), with the inversion of the QN-only scan flops; run on the placed netlist in CI and on the final netlist in `make signoff`.
- `scripts/bump_sources.tcl` generates the IR feed points (`signoff/eoib_slice.sources.toml`) from the final database; it is a generator, not a check.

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
