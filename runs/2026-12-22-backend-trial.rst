===================================================
Run record: first pass through clock tree and route
===================================================

1. Run
======

The clock tree, routing and finishing stages (``flow/cts.tcl``,
``flow/route.tcl``, ``flow/finish.tcl``) ran for the first time on the
placement of the WAYS 6 netlist from before the placement setup repair,
with six threads. Setup is timed at SS and hold at FF in one session, with
placement parasitics at the tree, global route parasitics at global route
and extracted parasitics after routing. Until the flow SDC bounded
``scan_en`` and ``test_mode`` to the shift period, the run used a copy of it
with those pins on a two-cycle path and the ports of chain 15 on
``ref_clk``. The routed database was then timed with the committed SDC.

2. Banks on the register tree
=============================

With the bank clock pins left on ``clk``, the tree builder gave them a macro
tree of their own together with the 76 clock gates::

   [INFO CTS-0011]  Clock net "clk" for macros has 94 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 1686 sinks.

The mean register arrival at SS rose from 387 to 454 ps and the banks spread
from 407 to 513 ps. The pins are therefore taken off before the tree and
hung on it afterwards. A bank pin sits at the top of the north row, about
90 um above the nearest register leaf that has no clock gate above it, and
loads 25 fF. Hanging the pins on leaf nets directly put eight banks on one
leaf, at up to 968 ps. Each bank now gets a BUFx16f beside its pin, fed from
two levels above the nearest free leaf. The banks' arrivals at SS are
compared with the registers' in the following table.

==========================================  ============  ============
Bank clock                                  Banks (ps)    Registers
==========================================  ============  ============
On the macro tree                           407 to 513    mean 454
On leaf nets directly                       up to 968     mean 387
Own buffer, fed from the leaf's parent      415 to 454    mean 387
Own buffer, fed two levels above the leaf   385 to 457    mean 387
==========================================  ============  ============

3. Flavours on the clock nets
=============================

The tree builder repairs the long wire from ``clk`` to its root with any
buffer and adds dummy loads of any flavour. The first tree had
``BUFx12f_ASAP7_75t_SL`` on ``clk`` and SLVT or RVT inverters among the
dummy loads, so the stage now gives every buffer, inverter and clock gate on
a clock net its LVT twin.

4. scan_en and the ports of chain 15
====================================

With ``set_max_delay 1000 -ignore_clock_latency`` on the test pins, the
input delay of ``scan_en`` carried the mean clock latency once the tree was
built, while the capture side did not::

                      400.0  823.1 v input external delay
                            1436.7   data arrival time
                     1000.0 1000.0   max_delay
                             -486.5   slack (VIOLATED)

That left 127 ps for a tree to 11,000 flops. Setup repair found 11,709
violating endpoints and had not moved the worst slack after 1,100
iterations. The ports of chain 15 were timed against ``clk`` and missed by
636 ps whatever the layout. Both were settled in the SDC, and the later runs
use the committed one.

5. Hold and routing
===================

Hold repair at the tree with a 15 ps margin inserted 11,816 buffers. Without
a margin, 2,451 endpoints missed hold before repair: 1,145 scan inputs,
491 bank inputs and 815 data inputs. The margin is now 5 ps at the tree and
at global route. Global route had no overflow, and detailed route ended
clean::

   [INFO GRT-0018] Total wirelength: 741038 um
   [INFO DRT-0199]   Number of violations = 22080.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 0.         (iteration 6)
   [INFO ANT-0002] Found 0 net violations.

Detailed route took 95 minutes and 27 GB.

The figures of each stage are listed in the following table.

====================  ==========  ==========  ========  ========  =====  =========
Stage                 WNS (ps)    TNS (ps)    Hold      Overflow  DRC    Area (um2)
====================  ==========  ==========  ========  ========  =====  =========
Tree, before repair   -155.4                  -65.1
Tree, after repair    -69.3       -702.5      3.7                        33,504
Global route          -89.3       -660.6      5.2       0                33,521
Routed, extracted     -87.4       -692.5      2.7                 0
====================  ==========  ==========  ========  ========  =====  =========

The routed block holds 67,073 standard cells (taps and banks aside) at 56%
utilization, 5.9% of them SLVT.

6. Failures and fixes
=====================

Fill stopped on a gap that no approved filler fits::

   [ERROR DPL-0002] Could not fill gap of 1 sites (0.05x0.27 um) at (119.72, 2.16) um

The legalizer allows one-site gaps whenever the library holds a one-site
core cell, and ``-disallow_one_site_gaps`` is ignored (DPL-0003). The barred
``FILLERxp5`` cells are now marked as cover cells (``flow/site_gaps.tcl``),
after which legalization leaves no such gap. Odd gaps of three sites or more
take ``TAPCELL_WITH_FILLER``, since every filler and decap is an even number
of sites wide.

``detailed_route -bottom_routing_layer`` is no longer accepted (DRT-0509),
so the layers come from ``set_routing_layers`` alone.

7. Not checked
==============

The routed database of this run was not filled, so no GDS, DRC or sign-off
run was made on it. Its remaining setup misses are the clock gate enables of
the table engine slots, timed in the next run.
