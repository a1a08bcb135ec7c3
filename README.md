# Nahanni-EoIB gateway forwarding slice

`eoib_slice` joins one 200 GbE MAC to the InfiniBand fabric, one slice per port of the fabric I/O gateway. The encapsulator looks up {virtual hub, destination MAC} in an exact-match table emulated in SRAM and sends each Ethernet frame as an InfiniBand UD SEND packet with LRH, optional GRH, BTH, DETH, EoIB header and ICRC. The decapsulator checks ICRC and P_Key, strips the headers and learns the source station. Configuration arrives in-band as packets to a management QP. The block is one flat level on ASAP7 at 1.0 GHz, with 53,355 placed standard cells and 18 SRAM macros (six table ways of two banks, four packet-buffer banks, the age bank and the hub bank).

![Placement of the slice](runs/2026-12-22-place.png)

The block is **not signed off**. The project's stages take it through placement; a back-end trial on an earlier placement has built the clock tree and routed it with no router violation, but the fill, GDS and final views are not finished, and no whole `signoff` run with a layout has been made. The open items stand in `signoff/pending`. The RTL is not yet frozen.

## Targets and results

The figures come from commit `d8c5697` and the runs named in the last column.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, mode `func` | 1.0 GHz, WNS >= 0 | -1.4 ps WNS, -4.3 ps TNS after placement, ideal clocks (estimate: abstract SRAM timing) | `runs/2026-12-22-place.rst` |
| Hold at the fast corner | >= 0 | not yet measured on the project's flow | open |
| Encapsulation throughput | <= 3.0 cycles per frame | 3.000 | bench `workload` |
| Decapsulation throughput | <= 3.0 cycles per frame | 3.000 | bench `workload` |
| Encapsulation latency | <= 10 cycles | 8 (9 under sustained two-way traffic) | bench `workload` |
| Cells | about 50,000 (ceiling 100,000) | 51,443 synthesized, 53,355 placed | `make synth`, `runs/2026-12-22-place.rst` |
| Outline | 2:1 at 52% starting utilization | core 344.52 x 172.26 um, die 353.16 x 176.58 um, 52.0% | `make floorplan` |
| Approved cell list, every instance | all on the list | synthesized netlist passes | `make check-cells` |
| SLVT share, none on clock nets | <= 28% | 7.5% of placed cells, 14.1% of synthesized | `runs/2026-12-22-place.rst`, `make check-cells` |
| Static IR drop per rail | <= 3% | not measured at sign-off (8.3% placement estimate without activity) | open |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | CI |
| Coverage | 90% of lines and branches | 100% of lines, 99.8% of branches | CI |
| Port budgets | 400 ps Ethernet, 450 ps InfiniBand | constrained, `sdc` and `constrained` pass early | CI early sign-off |
| Signal layers | M1 to M7 | floorplan check passes | `make check_floorplan` |

Closed: the bench with all eleven runs, mutants, coverage, the cell-list check, placement within 5% of the period, the floorplan and scan targets at placement, the scan shift simulation on the placed netlist, and the four-state simulation. Open: clock tree, routing, GDS, the whole sign-off run, IR drop and RTL freeze.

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

A stage is redone when the content of its inputs changes. `build/` may be a link to a cache folder.

## Checks written by the project

`signoff` does not cover these, so the project's own scripts do. Each has been seen to fail on a bad input in `tests/cases/` or a spoiled copy:

- `scripts/check_cells.py`: every instance on the approved list, no SLVT on a clock net, the Vt mix.
- `scripts/check_floorplan.tcl`: utilization, outline, keep-outs, pin sides and order, macro orientation, scan chains, routing layers.
- `scripts/four_state_sim.py`: in Icarus, no control output is unknown after reset.
- `scripts/scan_shift_sim.py`: in Icarus, a pattern shifts through all 16 chains of the placed netlist and leaves each after exactly its length (732 or 733 flops, 7 on `ref_clk`), with the inversion of the QN-only scan flops.

The scan shift simulation runs on the placed netlist, before the clock tree. It has not been run on a routed netlist.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | Reference model and self-checking testbench |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's SDC |
| `flow/` | Synthesis settings and the project's Tcl stages |
| `scripts/` | Cell list, cell check, floorplan check, four-state simulation, layout picture |
| `signoff/` | Sign-off configuration, locked limits and pending items |
| `doc/` | Specification, interface, microarchitecture, design review, integration notes |
| `runs/` | Runs table and run records |
| `tests/` | Test inputs written by the project |
