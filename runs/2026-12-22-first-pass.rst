==================================================
Run record: first pass from placement to GDS
==================================================

1. Run
======

``make route`` and ``make finish`` at commit ``922e666`` (flow scripts as
committed there, eight threads), from the placement of
``runs/2026-12-22-place.rst``. The whole sign-off run followed at commit
``922e666`` with the feed points of ``signoff/eoib_slice.sources.toml``:
``signoff run signoff/eoib_slice.toml --record``. Timing in the stages is at
SS for setup and FF for hold, with the flow SDC.

2. Stages
=========

==============================  ========  =========  =========  =========  ========  ===========  ==========
Stage                           WNS (ps)  TNS (ps)   Hold (ps)  Hold TNS   Overflow  DRC          Area (um2)
==============================  ========  =========  =========  =========  ========  ===========  ==========
Tree, before repair             -179.8               -114.7
Tree, after repair              -30.5     -330.4     -4.9       -15.5                             33,194
Global route, before repair     -197.0               -17.2                 0
Global route, after repair      -78.1     -900.7     -13.8      -53.8      0                      33,303
Detailed route                                                                       0 (router)
Fill and final database                                                                           34,140
Sign-off, SS func / FF func     -69.5     -1,068     -6.1       -13.2                0            see below
==============================  ========  =========  =========  =========  ========  ===========  ==========

The tree stage inserted 4,664 hold buffers for 3,177 endpoints, and global
route 1,065 more for 1,021. Detailed route took 51 minutes at eight threads
and 31 GB at its peak, from 22,045 violations at the first iteration to none
at the seventh. check_antennas found nothing (ASAP7 has no antenna rules).
Fill placed 120,524 filler and decap cells.

A variant of the tree stage that put buffers ahead of every clock gate,
until the gated registers' median arrival met the free ones' (from 58.9 ps
ahead to 6.9), ran on a copy of the same placement. Its setup repair reached
-2.1 ps, but hold repair then faced 4,294 endpoints at up to -67.2 ps and had
brought the worst only to -48.1 ps after 1,580 iterations when the machine
stopped the run. It was not kept, and has not been run again.

3. Sign-off
===========

The whole run ended ``SIGNOFF FAIL`` because 19 checks passed while still
named in ``signoff/pending``; with those rows removed, the open checks are
slack, clocks and electrical. Its figures::

   setup_slack_func_SS_ns  -0.069486   92 of 24,390 endpoints
   hold_slack_func_FF_ns   -0.006083   5 endpoints, scan inputs
   hold_slack_shift_SS_ns  -0.04106    rst_n to u_reset.rst_stage
   port_skew_ns             0.0604     against 0.050
   clock_slew_ps            90.2       at TT, against 60
   clock_skew_ns            0.146
   drc_violations           0
   router_violations        0
   ir_drop_pct              1.90       13.3 mV
   power_mw               127.4       macros 102.9, clock 6.5, leakage 2.4
   placed_cells          64,117
   utilisation_pct         57.5
   die_area_um2        62,361

The crossings check failed on one entry of the configuration, a shift-mode
entry for the reset pins that matched no crossing, since the shift SDC times
them as synchronous inputs. The entry was removed, and ``signoff run
--only crossings`` then passed.

4. Own checks on the final layout
=================================

- ``scripts/scan_shift_sim.py`` on the final netlist: all 16 chains shift
  their pattern out after exactly their length; the spoiled copy fails.
- ``scripts/check_routing_layers.tcl`` on the routed database: every signal
  and clock wire on M1 to M7 (65,900 nets); a copy with an M8 segment added
  fails.
- ``scripts/check_cells.py`` on the final DEF: **fails**. Eight clock
  buffers are SLVT (``clkbuf_0_clk``, ``clkbuf_1_1_0_clk``, two leaf
  buffers, three ``delaybuf`` cells and ``wire14989``). The tree stage gives
  every clock cell its LVT twin, and setup repair after it swaps them back.
  The Vt mix is 32.5% LVT, 60.0% RVT and 7.5% SLVT. Its DEF reader first
  read no instance at all, since a ``NONDEFAULTRULES`` section ended in the
  same statement as the start of ``COMPONENTS``; it failed on the missing
  clock port, and now reads every section end.

5. ECO stage
============

``flow/eco.tcl`` ran on a copy of the final database. It gives the eight
clock buffers their LVT twins again, and then stops in ``repair_timing``
with ``EST-0104 inconsistent parasitics state``: first with the extracted
SPEF read over global route estimates, then with the estimates alone. On
the routed database the global route estimates read setup -109.5 ps and hold
-55.5 ps, against -45.2 ps and -5.3 ps with the extracted parasitics in the
flow's own timing. So no ECO has changed this layout, and the final views
were not written.

6. Layout
=========

``2026-12-22-final.png`` shows the final layout: macros in blue, flip-flops
in orange and the other standard cells and fill in green. The six ways of
two banks stand along the north edge, the four buffer banks two at each end
of the south half, and the hub and age banks in the middle of the logic.

7. Not checked
==============

The hand-off views (``make views``) were not written. The IR analysis
assumes the bump grid of the integration notes, section 6.2.
