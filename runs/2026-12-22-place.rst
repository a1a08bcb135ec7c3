=====================================
Run record: placement at six ways
=====================================

1. Runs
=======

All runs place the WAYS 6 netlist (18 macros) on the floorplan of
``flow/floorplan.tcl``: a core of 344.52 x 172.26 um in a die of
353.16 x 176.58 um, at 52.0% starting utilization. Timing is at the slow
corner with ideal clocks and placement parasitics, read with the flow SDC
(``constraints/eoib_slice.sdc``). Every run used four threads.

2. scan_en at the core period
=============================

The first placement reported ``worst slack max -396.1`` and
``tns max -551117.9``. The failing endpoints were almost all scan flops::

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_decap_buffer.bad_bits[184]$_DFFE_PP_
                               -335.0   slack (VIOLATED)

The flow SDC bounded ``scan_en`` and ``test_mode`` to one core period, so
the placer and repair chased an 11,000-flop ``scan_en`` tree at 1 GHz. Both
pins are static in mode ``func`` and change only in 100 MHz shift, which the
``shift`` SDC times at 10 ns. The flow bound was raised to the shift period.
A fanout limit of 20 in the placement stage keeps repair from stringing the
``scan_en`` buffers into one chain across the die.

The two remaining large misses were ``scan_out[15]`` (-396 ps) and the
``SI`` pin of the first ``ref_clk`` flop (-305 ps). Chain 15 holds only the
``ref_clk`` flops, but its ports were timed against ``clk``, as a crossing.
They are now timed against the mean ``ref_clk`` arrival.

3. Setup repair before the tree
===============================

With the constraints corrected, the worst paths ran from the table
engine's queue head to the address and enable pins of way 0, the westmost
bank pair, about 25 logic levels and a chain of fanout buffers. Setup repair
(``repair_timing -setup``) was added after electrical repair.

The placement figures are compared in the following table.

========================  ==============  ==============
Figure                    Before repair   After repair
========================  ==============  ==============
WNS                       -54.2 ps        -1.4 ps
TNS                       -1,810 ps       -4.3 ps
Design area (macros in)   32,193 um2      32,194 um2
Utilization               54%             54%
Placed standard cells                     53,355
Tap cells                                 9,468
========================  ==============  ==============

The placed cells are 35% LVT, 57% RVT and 7.5% SLVT. The placement stage
took 14 minutes. The early sign-off run on this database
(``signoff run signoff/eoib_slice.toml --early build/eoib_slice/3_place.odb``)
passed lock, placement (taps), exceptions, constrained and sdc.

4. Not checked
==============

The static drop reported by the placement stage (8.3% worst, 1.5 mV mean)
has no activity data and takes the M9 straps as sources, so it is not the
sign-off figure. Timing at the fast corner and with a built clock tree is
in the clock tree run.

.. image:: 2026-12-22-place.png
