====================================================
Run record: closure round 2, ECO on the routed block
====================================================

1. Runs
=======

Round 2 changes only the ECO stage (``flow/eco.tcl``, commit ``4655427``).
The stages before it are those of round 1, whose scripts are unchanged, so
the clean checkout rebuilt the same databases: the tree stage wrote the same
scan chains file, byte for byte, and the same slack (+3.8 ps setup, +2.1 ps
hold after repair). Timing in the ECO is at SS for setup and FF for hold
with the flow SDC. Before routing it is read on the finish stage's extracted
parasitics, with the nets that the ECO changes estimated from placement, and
after routing on the ECO's own extraction.

The runs are given in the following table.

===============================  =============================================================
Run                              What ran
===============================  =============================================================
Trial, before routing            ``flow/eco.tcl`` on the round 1 final database, under a
                                 wrapper outside the repository that stops at
                                 ``detailed_route``; eight threads
Trial, whole ECO                 The same ECO on the same database, to the end; stopped by the
                                 out-of-memory killer 41 minutes in, during the router's
                                 second pass, when the clean checkout's route stage ran beside
                                 it (see section 4)
Clean checkout, first ECO        ``make finish`` and then ``make signoff`` in a fresh clone
                                 with an empty ``build/``, at ``85c0ecd`` (ECO of
                                 ``4655427``)
Clean checkout, second ECO       ``make signoff`` in the same clone at ``c689700``, which
                                 changes only the ECO script and the pending list, so the
                                 stages before the ECO were taken as built
===============================  =============================================================

2. ECO: Diagnosis
=================

2.1 Router
----------

In round 1 the ECO rerouted the nets of the cells that it had added, resized
or moved, and the nets of their neighbours. Its router stopped twice with
DRT-1231 on ``u_table_engine.slot[0].payload[61]/SE``, a scan enable pin of
a flop that sits between two other flops and that no edit had moved. Its
retry in the same session started from the aborted pass's 6,351 violations
and reached 31,089 after one pass. Round 2 takes the second way that the
sign-off tool's notes give for this error: every wire is destroyed after the
edits and the whole block is routed again from the global route's guides, as
the route stage routed it. The pin access of every instance is then found
again on an empty block. The cost is the route stage's detailed route, about
an hour at eight threads, against about 15 minutes for the incremental one.

2.2 Port buffers
----------------

Round 1 legalized the 16 new port buffers with a full
``detailed_placement``. It moved only 16.4 um in all (1.2 um at most), so it
was not the cause of the router's violations, as the round 1 record
supposed. Round 2 locks every other cell around that legalization all the
same, so that only the new buffers can move.

2.3 Clock slew
--------------

The one register clock pin over the limit, ``u_mgmt.state[3]/CLK``, is the
far sink of ``clknet_leaf_89_clk_regs``: 28 um west and 11 um south of the
leaf buffer, whose other ten sinks lie within 5 um of it. The router took
that wire down to y = 25 um and back along M2 and M3, about 90 um in all.
The net has 4.5 kOhm and 19 fF in the finish stage's SPEF, and the pin reads
91.4 ps of slew at SS in the flow's timing, against 49.0 ps for the next
register clock pin. The tree stage's split bound (50 ps at SS on placement
estimates) did not see it, since the detour came with routing. The ECO
now moves any register clock pin over 55 ps at SS to the nearest other leaf
net of the free register tree. It found this pin alone and moved it to
``clknet_leaf_10_clk_regs``, whose buffer is 5.3 um away.

3. ECO: Result
==============

3.1 Repair
----------

The ECO read the finish stage's parasitics with the same figures as the
sign-off run of round 1 (-39.0 ps setup, -3.0 ps hold, 58 slew and
capacitance misses). With margins of 5 ps for setup and 3 ps for hold it
made the following repairs (trial before routing, eight threads)::

   [INFO RSZ-0034] Found 37 slew violations.
   [INFO RSZ-0039] Resized 12 instances.
   [INFO RSZ-0038] Inserted 17 buffers in 26 nets.
       final |  0 |  16 |  0 |  0 |  1 | +0.0% |  5.027 | ... |  0 | u_decap_parse.u_skid_gate_0.u_cell/ENA
   [INFO RSZ-0051] Resized 16 instances: 5 up, 0 up match, 0 down, 11 VT
   [INFO RSZ-0043] Swapped pins on 1 instances.
       final |  0 |  16 |  0 | +0.0% |  3.001 |  0.000 | u_mac_table.u_hub_bank.u_macro/wd_in[27]
   [INFO RSZ-0032] Inserted 16 hold buffers.
   ECO: 49 cells added, 16 resized or moved, 1 clock pins moved, 65457 nets to route again

So before routing setup stands at +5.0 ps and hold at +3.0 ps. The 49 new
cells are 16 port buffers, 17 slew buffers and 16 hold buffers.

3.2 Routing
-----------

The first pass of the full route left 24,478 violations, against 24,575 in
the route stage's first pass on the same block. It converged as the route
stage did, to 0 violations, in 66 minutes (peak 33 GB). On the ECO's own extraction
setup read -2.0 ps and hold +2.2 ps, so the reroute took 7.0 ps of setup and
0.8 ps of hold. Of the 58 slew misses at SS, 17 were left, the worst again
``_72339_/A1`` (392.8 ps): the far load of ``net9363``, a BUFx5 net of 13
loads whose routed wire detours on M2 and M3 like the clock wire of
section 2.3. Repair estimates such a net from its Steiner tree and does not
see the detour.

3.3 Sign-off of the first ECO
-----------------------------

The whole sign-off run of the clean checkout (``make signoff`` at
``85c0ecd``) ended ``SIGNOFF FAIL``:

==============================  ==============================================================
Check                           Result
==============================  ==============================================================
clocks                          Pass: clock slew 43.2 ps at most (was 85.9 ps), port register
                                skew 39.0 ps
slack                           Setup -1.955 ps at SS on one endpoint
                                (``u_table_engine.head[5]`` to a table bank's ``wd_in[9]``);
                                hold +2.2 ps at FF
electrical                      17 pins over 320 ps at SS, 3 at TT, 1 at FF
structure, equiv, rtl           13 combinational loops and 13 nets with two drivers, through
                                the new port buffers of ``scan_out``; 1 output, 27 registers
                                and 13 bank inputs differ from the synthesized netlist
gatesim, power, ir              Every gate-level test stops at cycle 20,279 with no response
                                to a management request, so the activity run, and with it
                                power and IR, could not run
DRC, LVS, routing, grid         Pass
==============================  ==============================================================

The loops came from net names, not from the database's connections. The
ECO gave each port buffer's output a new net named ``port_net_...``. For 13
of the 16 scan outputs the old net bore the port's own name, and the written
netlist treats a net of that name as the port. The old driver, the port
buffer's input and the port were then one net, driven twice. The ECO now
renames such a net before it creates the port's net, and gives the port's
net the port's name. It also makes the port buffers BUFx6f (one, upsized to
BUFx3 by repair, drove the wire to its pin at 344 ps of slew) and raises
the setup margin to 12 ps, since the reroute took 7 ps.

3.4 Second ECO
--------------

The second ECO ran in the same clone at ``c689700``. Its stamp showed only
the ECO's inputs changed, so the stages before it were taken as built. With
the 12 ps margin it made these repairs::

   [INFO RSZ-0034] Found 24 slew violations.
   [INFO RSZ-0038] Inserted 17 buffers in 25 nets.
   [INFO RSZ-0094] Found 118 endpoints with setup violations.
       final |  1 |  20 |  0 |  0 |  1 | -0.0% | 12.843 | ... |  0 | u_mac_table.way[0].u_way.u_bank0.u_macro/addr_in[6]
   [INFO RSZ-0051] Resized 20 instances: 8 up, 0 up match, 0 down, 12 VT
   [INFO RSZ-0032] Inserted 16 hold buffers.
   ECO: 49 cells added, 20 resized or moved, 1 clock pins moved, 65460 nets to route again
   ECO: 0 violations after detailed route
   ECO: after routing, setup -3.6 ps and hold 1.8 ps on the extracted parasitics

The full route took 74 minutes (peak 33 GB) and ended with 0 violations.
This time the reroute took 16.4 ps of setup, against 7.0 ps in the first
ECO. The margin bought nothing: the worst path after routing is the one of
the first ECO. Both ECOs left 17 slew misses at SS, on the same nets.

4. Memory
=========

The trial of the whole ECO and the clean checkout's route stage ran at the
same time. A script outside the repository was to stop the clean
checkout's route stage until the trial had routed, but it stopped only the
shell wrapper of ``openroad``, and the router under it went on. With two
detailed routes of about 31 GB each on 48 GB, the kernel stopped the trial.
The route stage's own router ran on to its end, and its database was kept.
The make that had started it had ended on the stopped wrapper, so a second
``make`` continued the clean checkout from the route database.

5. Sign-off of the clean checkout
=================================

The whole sign-off run of ``make signoff`` at ``c689700`` gave the following
figures (``runs/signoff.csv``).

==============================  ==============================================================
Check                           Result
==============================  ==============================================================
slack                           Setup -3.6 ps at SS in ``func`` on 2 of 25,868 endpoints, 4.9
                                ps in all, ``u_table_engine.head[5]`` to the way 0 bank's
                                ``wd_in[9]`` (a bank path, timed on the typical-only model);
                                hold +1.8 ps at FF; shift +8.0 ps hold at SS
electrical                      17 pins over 320 ps at SS (worst ``_72339_/A1``, 368.7 ps),
                                7 at TT, 3 at FF
clocks                          Pass: clock slew 44.4 ps at most, port register skew 38.7 ps
structure, equiv, rtl, gatesim  Pass: the port buffers' nets are right, and every gate-level
                                test passes on the final netlist
power, ir                       Pass: 127.4 mW at the workload, 2.00% (14.0 mV) of drop
DRC, LVS, routing, grid         Pass
==============================  ==============================================================

The run ended ``SIGNOFF FAIL``, since setup was not on the pending list,
which held electrical alone. With setup added to the list, the same
sign-off run on the same build gives ``SIGNOFF OPEN``: 25 checks pass, and
slack and electrical are open (section 8).

Every own check of ``make own`` passed on the final layout (section 7).

6. Views and read-back
======================

``make views -j2`` in the same clone wrote the twelve views in 2 minutes 11
seconds, one OpenROAD session for each corner and mode and one for the
abstract. ``scripts/readback.py`` then read the LEF and each Liberty back
under a trivial top, one corner a session, and compared one input and one
output with the block's own timing on the final database::

   corner   port             figure                block (ps)  view (ps)  difference
   slow     eth_rx_tvalid    hold                       247.2      225.5       -21.7
   slow     eth_rx_tvalid    setup                      112.8       90.4       -22.4
   slow     ib_tx_tvalid     clock_to_output_max        548.4      521.6       -26.8
   slow     ib_tx_tvalid     clock_to_output_min        468.9      512.4        43.5
   typical  eth_rx_tvalid    hold                       203.8      187.2       -16.6
   typical  eth_rx_tvalid    setup                       51.4       35.2       -16.2
   typical  ib_tx_tvalid     clock_to_output_max        405.5      385.6       -19.9
   typical  ib_tx_tvalid     clock_to_output_min        352.0      384.0        32.0
   fast     eth_rx_tvalid    hold                       180.5      166.8       -13.7
   fast     eth_rx_tvalid    setup                       20.1        7.4       -12.7
   fast     ib_tx_tvalid     clock_to_output_max        324.9      308.8       -16.1
   fast     ib_tx_tvalid     clock_to_output_min        283.1      308.2        25.1

The models carry no on-chip variation and one clock-to-output arc for each
output, from its latest path, which explains the late earliest change.

7. Own checks, cell list and Vt mix
===================================

``make own``, run by ``make signoff`` after the sign-off run, passed 12 of
12 steps: the cell check on the synthesized netlist and on the final
layout, each bad input failing as it must; the scan shift simulation on the
final netlist (all 16 chains shift their pattern out after exactly their
length, 781 or 782 flops on ``clk`` and 7 on ``ref_clk``) and its spoiled
copy failing; the four-state simulation and its spoiled case; the floorplan
check and its cases; the routing layer check and its spoiled copy; and the
cell report. The cell report of that run (``make reports``, written by
``scripts/vt_mix_report.py`` into ``build/eoib_slice/reports/cells_vt.rpt``)
is::

   Approved-cell check and Vt mix of eoib_slice

   Cell list: build/cells/cells.json, derived by scripts/approved_cells.py from the installed libraries

   Netlists under build/eoib_slice
   netlist  file                      instances  result
   synth    synth/1_synth.v               54499  PASS
   cts      4_cts.odb                     71407  PASS
   route    5_route.odb                   73243  PASS
   final    final/eoib_slice.odb         195065  PASS
   eco      7_eco.odb                    195065  PASS

   Vt mix at sign-off (final/eoib_slice.odb), 63805 standard cells
   Vt        cells    share
   LVT       21377    33.5 %
   RVT       36825    57.7 %
   SLVT       5603     8.8 %
   SLVT share 8.8 % against at most 28 %: PASS

   Cells on clock nets, 14182 (buffers, gates, register and macro clock pins)
   LVT       14138
   RVT          26
   SLVT          0
   macro        18

   REPORT PASS

8. Verdict
==========

With the setup row added to ``signoff/pending`` (commit ``e1ce095``),
``signoff run signoff/eoib_slice.toml --record`` on the same build gave::

   OPEN  electrical   7 of 13 items passed, 137 s
   OPEN  slack        41 of 42 items passed, 140 s
   SIGNOFF OPEN eoib_slice (not signed off): 25 passed; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures are in ``runs/signoff.csv``. The block is not signed off. Setup
and data slew stay pending. Each has had two completed ECO attempts in this
round:

======================  ==========================  ==========================
Class                   First ECO                   Second ECO
======================  ==========================  ==========================
Setup, SS               +5.0 ps before routing,     +12.8 ps before routing,
                        -2.0 ps after               -3.6 ps after
Data slew, SS           17 pins over                17 pins over
======================  ==========================  ==========================

A third attempt would repair on the ECO's own extraction after the reroute
without new wires, for example with Vt swaps alone, since a swap of flavour
keeps every wire. It would also give the far loads of the detoured nets a
buffer of their own.

