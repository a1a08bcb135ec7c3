================================================
EoIB Gateway Forwarding Slice: Integration Notes
================================================

1. Block
========

``eoib_slice`` is a flat hardened block on ASAP7, placed once for each
200 GbE port of the fabric I/O gateway. It connects to the port adapter by
four AXI4-Stream ports on its south edge and takes its clocks, resets and test
signals on its west edge. It has no register bus, since configuration arrives
in-band on the InfiniBand ingress. Its behaviour at the ports is specified in
*EoIB Gateway Forwarding Slice: Interface*, and its budgets in
*EoIB Gateway Forwarding Slice: Specification*.

2. Build and Hand-Off Views
===========================

The block builds from its own checkout with ``make``. The targets that exist
are given in the following table. Products go under ``build/eoib_slice/``.

======================== ==================================================================
Target                   Result
======================== ==================================================================
``make synth``           Netlist ``synth/1_synth.v``, synthesized with the approved cell list
``make floorplan``       ``2_floorplan.odb``: outline, macros, pins, scan flops and power grid
``make place``           ``3_place.odb`` and a layout picture of the placed block
``make check_floorplan`` Floorplan and scan check of the placed block
``make ci``              Function checks, cell checks, placement, floorplan checks, early
                         sign-off and the four-state simulation, each step reported
======================== ==================================================================

The stages after placement are not yet in the Makefile. ``make cts``,
``make route``, ``make finish`` and ``make signoff`` stop with an error, and
``make eco`` and ``make views`` do not exist. The views are planned to be
written by ``make views`` from the final routed database into
``build/eoib_slice/views/``, as the following table gives. None has been built
yet.

====================================== ============================================================
File                                   Content
====================================== ============================================================
``eoib_slice.gds``                     Layout of the block. The 18 SRAMs are the kit's abstract
                                       macros, which have no layout, so their cells are empty
``eoib_slice.lef``                     Abstract with outline, pins, obstructions and the M9 supply
                                       pins
``eoib_slice_slow.lib``,               Timing model of the block at SS, TT and FF
``eoib_slice_typical.lib``,
``eoib_slice_fast.lib``
``eoib_slice_slow.spef`` and the same  Extracted parasitics. The kit has one extraction corner, so
for the other corners                  the three files hold the same values
``eoib_slice.v``                       Final Verilog netlist, scan included, without fill and taps
``eoib_slice_func.sdc``,               Constraints for the modes ``func`` and ``shift``, with the
``eoib_slice_shift.sdc``,              file that both read
``eoib_slice_common.sdc``
====================================== ============================================================

Every timing figure that passes through an SRAM rests on the kit's
typical-only macro model and is an estimate, in the Liberty views too. The
timing models leave out the ports' driving cells, since the chip's own drivers
take their place. The common constraint file takes the mean clock arrival at
the port registers from a procedure of the installed sign-off command, so the
SDC files do not read on their own outside that installation.

3. Pins
=======

The stream pins lie on the south edge, from west to east ``ib_tx_``,
``eth_rx_``, ``eth_tx_`` and ``ib_rx_``, each group in the port adapter's bit
order as the interface specification gives it in section 8. The clocks,
resets and test pins lie on the west edge, and the clock enters at
mid-height. The pin counts and layers are given in the following table. The
south pins are spread evenly between the two buffer columns in the block's
south-west and south-east corners, and the LEF gives each pin's position.

================================== ======= ===== =======
Group                              Edge    Layer Signals
================================== ======= ===== =======
``ib_tx_``                         south   M5    292
``eth_rx_``                        south   M5    313
``eth_tx_``                        south   M5    292
``ib_rx_``                         south   M5    291
Clocks, resets, test, scan         west    M4    38
================================== ======= ===== =======

Signals use M1 to M7 inside the block, and M8 and M9 carry only power.

4. Clocks and Resets
====================

The chip provides the clocks and resets in the following table.

============= ============================================================
Pin           Requirement
============= ============================================================
``clk``       1.0 GHz core clock, shared with the port adapter
``ref_clk``   156.25 MHz, asynchronous to ``clk``, for the aging timer only
``rst_n``     Asynchronous, active low, resets the ``clk`` domain alone
``ref_rst_n`` Asynchronous, active low, resets the ``ref_clk`` domain alone
============= ============================================================

Either reset may be asserted at any time, with the other clock domain
running. The release is synchronized inside the block. If ``ref_clk`` stops,
aging pauses and nothing else is affected.

The port budgets count from the mean arrival of ``clk`` at the block's port
registers, and the Liberty view includes the clock insertion delay to
them. The chip side of each stream has the share of the 1.0 ns cycle in the
following table, with inputs driven as by a ``BUFx4_ASAP7_75t_R`` and at most
5 fF on each output.

============================ ======================= =======================
Ports                        Input delay (max)       Output delay (max)
============================ ======================= =======================
``eth_rx_*``, ``eth_tx_*``   400 ps                  400 ps
``ib_rx_*``, ``ib_tx_*``     450 ps                  450 ps
============================ ======================= =======================

5. Port Adapter
===============

A beat is transferred at a ``clk`` edge at which ``tvalid`` and ``tready`` are
both high. On the egress ports the block holds the beat and ``tvalid`` until
``tready`` is seen high. On ``eth_rx_`` the frame length and hub number must
be valid on ``tuser`` with the first beat, and ``tkeep`` is ignored on both
ingress ports.

An ingress ``tready`` can be low in any cycle, and the adapter holds its beat
until it is taken. At full rate the encapsulator takes at most one frame every
three cycles, and fewer when a packet needs more beats (specification, section
4). The ``ib_rx_`` side starts at most one packet every three cycles, so a
stream of two-beat packets also sees ``tready`` low part of the time.
``tready`` is also low while a buffer is full or draining, while the ``clk``
domain is in reset, and during the table initialization after it.

A reset cuts any frame in progress. Counting the first rising edge of ``clk``
after ``rst_n`` falls as edge 1, beats transferred at edges 1 and 2 are lost
with the frame, and ``tready`` is low from then on. After ``rst_n`` rises the
first transfer can take place at the 262nd edge, or the 260th with
``test_mode`` set. The adapter must therefore end a frame that the reset cut
off on its own side and restart at a frame boundary, because the first beat
accepted after the reset starts a frame.

After ``rst_n`` each egress sends one closing beat before its first frame. It
carries one byte (``tkeep`` 0x00000001) with ``tlast`` and ``tuser[0]`` set.
The adapter passes it on as the end of a bad frame, so that a frame cut off by
the reset ends as bad downstream. ``tuser[0]`` with ``tlast`` marks a bad frame
on both egress ports at all other times as well.

6. Power
========

6.1 Supply Pins
---------------

The block has one supply, ``VDD`` and ``VSS``. Its supply pins are the M9
stripes of its top mesh, a ``VDD`` and a ``VSS`` stripe in every 10.8 um, and
the chip connects them to its bumps from above.

6.2 Feed Points
---------------

The IR analysis feeds the block at the points under the chip's bumps. The
bumps over the block stand on a 44 um grid, in a checkerboard of ``VDD`` and
``VSS``, with the first row and the first column 22 um in from the die's
lower left corner: 8 columns by 4 rows, 16 bumps of each rail. Each bump has
a 16 um square pad. A rail is fed on every M9 stripe of its net that passes
under one of its pads, at four heights 4 um apart across the pad, which is
120 points for ``VDD`` and 96 for ``VSS``. The points are generated from
the final database by ``scripts/bump_sources.tcl`` into the sign-off
configuration's feed-point file. The chip must place its bumps on this grid,
or the block's drop must be analysed again with the chip's own points.

6.3 IR Budget
-------------

The block holds its static drop within 3% of the supply on each rail,
measured from its feed points, with every macro active (3 mW for each 256x128
bank and 2 mW for each smaller macro) and the standard cells at the activity of
the ``workload`` run. The drop of the chip's grid from its bumps to those
points adds to the block's. The chip therefore holds its own drop at the
block's feed points to its total limit less the 3% taken by the block. The
block's power at that workload comes from the sign-off power analysis.

7. Scan
=======

The block has full mux-D scan with 16 chains, on ``scan_in[15:0]`` and
``scan_out[15:0]``, shifted at 100 MHz with both clocks at that rate. One
chain holds only the ``ref_clk`` flip-flops, so no chain mixes clocks. The
test pins are used as given in the following table.

============= ====================== ==========================================
Pin           Functional operation   Test
============= ====================== ==========================================
``test_mode`` Held low               High. Each reset acts from its pin
                                     through plain flip-flops
``scan_en``   Held low               High to shift. Also opens every clock gate
``scan_in``   Held low               Chain inputs
``scan_out``  Not used               Chain outputs
============= ====================== ==========================================

Which chain carries ``ref_clk``, and the length of each chain, come from the
scan insertion run.
