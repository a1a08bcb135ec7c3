================================================
EoIB Gateway Forwarding Slice: Integration Notes
================================================

1. Block
========

``eoib_slice`` is a flat hardened block on ASAP7, placed once for each
200 GbE port of the fabric I/O gateway. It connects to the port adapter by
four AXI4-Stream ports on its south edge and takes its clocks, resets and test
signals on its west edge. It has no register bus, since configuration arrives
in-band on the InfiniBand ingress. The die is 353.16 x 176.58 um. Its behaviour
at the ports is specified in *EoIB Gateway Forwarding Slice: Interface*, and
its budgets in *EoIB Gateway Forwarding Slice: Specification*.

The block is signed off at release 1.4 (*Run record: release 1.4, intake
count on idle input*): setup +1.6 ps at SS, hold +1.5 ps at FF, no data pin
over the slew limit. Release 1.3 added the station-move counter of register
revision 0x01 and the encapsulator intake of section 6 to the RTL, and
release 1.4 repairs the intake's count for idle input cycles. The block was
laid out again from release 1.4's RTL, with a port ECO stage after the
final ECO. The open items are listed in
section 10. Figures elsewhere in these notes that name an earlier run are
that run's. Section 11 gives what changes for the chip against release 1.2.

2. Hand-Off Views
=================

2.1 Files
---------

The views are built from the final database by ``make views`` into
``build/eoib_slice/views/``, after ``make eco_final`` has written the final layout
to ``build/eoib_slice/final/``. Each timing corner and each mode is written in
an OpenROAD session of its own, and the LEF, GDS and netlists in one more. The
files are given in the following table.

============================== ================================================================
File                           Content
============================== ================================================================
``eoib_slice.gds``             Layout, the same file that DRC and LVS read. The 18 SRAMs are
                               the kit's abstract macros, which have no layout, so their
                               cells are empty
``eoib_slice.lef``             Abstract: die outline, signal pins as placed, ``VDD`` and
                               ``VSS`` pins on M8 and M9, obstructions over every used layer
``eoib_slice_slow.lib``,       Timing model at SS, TT and FF, one corner loaded in each
``eoib_slice_typical.lib``,    session, for setup (``read_liberty -max``)
``eoib_slice_fast.lib``
``eoib_slice_slow_early.lib``, Hold model of each corner (``read_liberty -min``). It equals
``eoib_slice_typical_early``   the corner's model except that each output's clock-to-output
``.lib``,                      arcs give the block's own earliest change (section 2.2)
``eoib_slice_fast_early.lib``
``eoib_slice_slow.spef``,      Extracted parasitics. The kit has one extraction corner, so
``eoib_slice_typical.spef``,   the three files hold the same values
``eoib_slice_fast.spef``
``eoib_slice.v``               Final netlist, scan included, without fill, decap and taps
``eoib_slice_physical.v``      Final netlist with fill, decap, taps and supply connections
``eoib_slice_func.sdc``,       Constraints of the modes ``func`` and ``shift``, resolved on the
``eoib_slice_shift.sdc``       final database
============================== ================================================================

The views of release 1.4 were written by ``make views`` in its clean
checkout, from the final database that ``make signoff`` built there,
together with the hold models of section 2.2 (*Run record: release 1.4,
intake count on idle input*).

2.2 Timing Models
-----------------

The models are written by OpenROAD's ``write_timing_model`` from the final
database, its SPEF and the ``func`` constraints. The constraints are read
without the ports' driving cells, because the model would otherwise count the
driving cell of the ``clk`` port into every arc. The chip's own drivers take
their place. Input arcs are setup and hold checks against ``clk``, and output
arcs are clock-to-output delays from ``clk``, both with the clock insertion
delay inside the block.

The arcs carry no on-chip variation. The 5% derates of the block's
constraints, and the 10% on the banks, are left out of both models, so the
chip's own derates apply to the clock-to-output delays. The input setup and
hold checks are not derated at the top, and are optimistic by the derate on
the paths behind them.

``write_timing_model`` gives each output one clock-to-output arc, taken from
its latest path, so the corner's model gives the earliest output change too
late wherever an output also has a shorter path, as the ingress ``tready``
outputs have through their reset gate. The tool has no option for the
earliest path. The session that writes a corner's model therefore also
measures, at the constrained 5 fF load and without derates, the block's own
earliest and latest change at every output and edge, and
``scripts/early_view.py`` writes the hold model from the corner's model by
moving each output's delay tables so that they give the earliest change at
5 fF. Every one of the 600 outputs is driven by a buffer of its own, so the
earliest and the latest path share the stage that depends on the load, and
the tables keep the tool's slope. A chip reads both files at each corner,
the corner's model with ``read_liberty -max`` and the hold model with
``read_liberty -min``.

The views are checked by ``make readback`` (``scripts/readback.py``), which
reads the LEF and the models of each corner under a top that holds one
slice and compares them with the block's own timing (the final database and
its SPEF), both from the ``clk`` pin with no delay outside the block. It
compares one input and one output port with the corner's model, and the
earliest change at every output, both edges, with the hold model, and it
fails if the hold model is more than 0.5 ps later or 5.0 ps earlier than
the block at any output. ``make readback_bad`` shows that a hold model with
one table 1 ps late fails.
On release 1.4's views, ``make readback`` passed with the hold model within
0.001 ps of the block at every output, and ``make readback_bad`` failed as it
must (*Run record: release 1.4, intake count on idle input*).

2.3 Constraints
---------------

The SDC views are written by ``write_sdc`` after the mode's constraints are
read on the final database, so they hold plain values and read no other
file. The port budgets count from the mean clock arrival at the port
registers, which the written files give as ``-reference_pin`` on the clock
pin of one register inside the block. The files therefore serve with the
netlist and SPEF, and not with the Liberty models. The written reasons of
the timing exceptions stand in the project's constraint files and are not
repeated in the views.

2.4 Abstract
------------

``write_abstract_lef`` gives the supply pins on M9 alone, since the power
grid makes its pins from the M9 stripes. The M8 stripes of ``VDD`` and ``VSS``
are added as further pins of the same nets in the session that writes the
LEF, from the special wires of each net, so that the abstract carries both
layers. The database is not changed. The obstructions cover every layer from
M1 to M9 over the block's shapes.

3. Pins
=======

The stream pins lie on the south edge, from west to east ``ib_tx_``,
``eth_rx_``, ``eth_tx_`` and ``ib_rx_``, each group in the port adapter's bit
order (*EoIB Gateway Forwarding Slice: Interface*, section 8). The clocks,
resets and test pins lie on the west edge, and ``clk`` enters at mid-height.
Signals use M1 to M7 inside the block, and M8 and M9 carry only power.

The pins are given in the following table, south pins west to east by their
x and west pins bottom to top by their y, at the pin's centre from the die's
lower left corner. A byte lane is one row, its eight ``tdata`` bits and then
its ``tkeep`` bit, and the pins of a row are evenly spaced. The table is
generated by ``scripts/pin_table.tcl`` from the placed database. The
clock-tree database gives the same table, since the pins are placed with
the floorplan and no later stage moves them. The LEF gives each pin's shape.

=============================================== ========= ===== ===== ===== ========= =======
Pins                                            Direction Edge  Layer Count From (um) To (um)
=============================================== ========= ===== ===== ===== ========= =======
``ib_tx_tdata[7:0]``, ``ib_tx_tkeep[0]``        output    south M5    9     49.884    51.564
``ib_tx_tdata[15:8]``, ``ib_tx_tkeep[1]``       output    south M5    9     51.804    53.484
``ib_tx_tdata[23:16]``, ``ib_tx_tkeep[2]``      output    south M5    9     53.724    55.404
``ib_tx_tdata[31:24]``, ``ib_tx_tkeep[3]``      output    south M5    9     55.644    57.324
``ib_tx_tdata[39:32]``, ``ib_tx_tkeep[4]``      output    south M5    9     57.564    59.244
``ib_tx_tdata[47:40]``, ``ib_tx_tkeep[5]``      output    south M5    9     59.484    61.164
``ib_tx_tdata[55:48]``, ``ib_tx_tkeep[6]``      output    south M5    9     61.404    63.084
``ib_tx_tdata[63:56]``, ``ib_tx_tkeep[7]``      output    south M5    9     63.324    65.004
``ib_tx_tdata[71:64]``, ``ib_tx_tkeep[8]``      output    south M5    9     65.244    66.924
``ib_tx_tdata[79:72]``, ``ib_tx_tkeep[9]``      output    south M5    9     67.164    68.892
``ib_tx_tdata[87:80]``, ``ib_tx_tkeep[10]``     output    south M5    9     69.084    70.812
``ib_tx_tdata[95:88]``, ``ib_tx_tkeep[11]``     output    south M5    9     71.004    72.732
``ib_tx_tdata[103:96]``, ``ib_tx_tkeep[12]``    output    south M5    9     72.924    74.652
``ib_tx_tdata[111:104]``, ``ib_tx_tkeep[13]``   output    south M5    9     74.844    76.572
``ib_tx_tdata[119:112]``, ``ib_tx_tkeep[14]``   output    south M5    9     76.764    78.492
``ib_tx_tdata[127:120]``, ``ib_tx_tkeep[15]``   output    south M5    9     78.684    80.412
``ib_tx_tdata[135:128]``, ``ib_tx_tkeep[16]``   output    south M5    9     80.604    82.332
``ib_tx_tdata[143:136]``, ``ib_tx_tkeep[17]``   output    south M5    9     82.524    84.252
``ib_tx_tdata[151:144]``, ``ib_tx_tkeep[18]``   output    south M5    9     84.444    86.172
``ib_tx_tdata[159:152]``, ``ib_tx_tkeep[19]``   output    south M5    9     86.364    88.092
``ib_tx_tdata[167:160]``, ``ib_tx_tkeep[20]``   output    south M5    9     88.284    90.012
``ib_tx_tdata[175:168]``, ``ib_tx_tkeep[21]``   output    south M5    9     90.204    91.932
``ib_tx_tdata[183:176]``, ``ib_tx_tkeep[22]``   output    south M5    9     92.124    93.852
``ib_tx_tdata[191:184]``, ``ib_tx_tkeep[23]``   output    south M5    9     94.044    95.772
``ib_tx_tdata[199:192]``, ``ib_tx_tkeep[24]``   output    south M5    9     95.964    97.692
``ib_tx_tdata[207:200]``, ``ib_tx_tkeep[25]``   output    south M5    9     97.884    99.612
``ib_tx_tdata[215:208]``, ``ib_tx_tkeep[26]``   output    south M5    9     99.804    101.532
``ib_tx_tdata[223:216]``, ``ib_tx_tkeep[27]``   output    south M5    9     101.724   103.452
``ib_tx_tdata[231:224]``, ``ib_tx_tkeep[28]``   output    south M5    9     103.692   105.372
``ib_tx_tdata[239:232]``, ``ib_tx_tkeep[29]``   output    south M5    9     105.612   107.292
``ib_tx_tdata[247:240]``, ``ib_tx_tkeep[30]``   output    south M5    9     107.532   109.212
``ib_tx_tdata[255:248]``, ``ib_tx_tkeep[31]``   output    south M5    9     109.452   111.132
``ib_tx_tlast``                                 output    south M5    1     111.372   111.372
``ib_tx_tuser[0]``                              output    south M5    1     111.564   111.564
``ib_tx_tvalid``                                output    south M5    1     111.804   111.804
``ib_tx_tready``                                input     south M5    1     111.996   111.996
``eth_rx_tdata[7:0]``, ``eth_rx_tkeep[0]``      input     south M5    9     112.188   113.916
``eth_rx_tdata[15:8]``, ``eth_rx_tkeep[1]``     input     south M5    9     114.108   115.836
``eth_rx_tdata[23:16]``, ``eth_rx_tkeep[2]``    input     south M5    9     116.076   117.756
``eth_rx_tdata[31:24]``, ``eth_rx_tkeep[3]``    input     south M5    9     117.996   119.676
``eth_rx_tdata[39:32]``, ``eth_rx_tkeep[4]``    input     south M5    9     119.916   121.596
``eth_rx_tdata[47:40]``, ``eth_rx_tkeep[5]``    input     south M5    9     121.836   123.516
``eth_rx_tdata[55:48]``, ``eth_rx_tkeep[6]``    input     south M5    9     123.756   125.436
``eth_rx_tdata[63:56]``, ``eth_rx_tkeep[7]``    input     south M5    9     125.676   127.356
``eth_rx_tdata[71:64]``, ``eth_rx_tkeep[8]``    input     south M5    9     127.596   129.276
``eth_rx_tdata[79:72]``, ``eth_rx_tkeep[9]``    input     south M5    9     129.516   131.196
``eth_rx_tdata[87:80]``, ``eth_rx_tkeep[10]``   input     south M5    9     131.436   133.116
``eth_rx_tdata[95:88]``, ``eth_rx_tkeep[11]``   input     south M5    9     133.356   135.036
``eth_rx_tdata[103:96]``, ``eth_rx_tkeep[12]``  input     south M5    9     135.276   136.956
``eth_rx_tdata[111:104]``, ``eth_rx_tkeep[13]`` input     south M5    9     137.196   138.876
``eth_rx_tdata[119:112]``, ``eth_rx_tkeep[14]`` input     south M5    9     139.116   140.796
``eth_rx_tdata[127:120]``, ``eth_rx_tkeep[15]`` input     south M5    9     141.036   142.716
``eth_rx_tdata[135:128]``, ``eth_rx_tkeep[16]`` input     south M5    9     142.956   144.684
``eth_rx_tdata[143:136]``, ``eth_rx_tkeep[17]`` input     south M5    9     144.876   146.604
``eth_rx_tdata[151:144]``, ``eth_rx_tkeep[18]`` input     south M5    9     146.796   148.524
``eth_rx_tdata[159:152]``, ``eth_rx_tkeep[19]`` input     south M5    9     148.716   150.444
``eth_rx_tdata[167:160]``, ``eth_rx_tkeep[20]`` input     south M5    9     150.636   152.364
``eth_rx_tdata[175:168]``, ``eth_rx_tkeep[21]`` input     south M5    9     152.556   154.284
``eth_rx_tdata[183:176]``, ``eth_rx_tkeep[22]`` input     south M5    9     154.476   156.204
``eth_rx_tdata[191:184]``, ``eth_rx_tkeep[23]`` input     south M5    9     156.396   158.124
``eth_rx_tdata[199:192]``, ``eth_rx_tkeep[24]`` input     south M5    9     158.316   160.044
``eth_rx_tdata[207:200]``, ``eth_rx_tkeep[25]`` input     south M5    9     160.236   161.964
``eth_rx_tdata[215:208]``, ``eth_rx_tkeep[26]`` input     south M5    9     162.156   163.884
``eth_rx_tdata[223:216]``, ``eth_rx_tkeep[27]`` input     south M5    9     164.076   165.804
``eth_rx_tdata[231:224]``, ``eth_rx_tkeep[28]`` input     south M5    9     165.996   167.724
``eth_rx_tdata[239:232]``, ``eth_rx_tkeep[29]`` input     south M5    9     167.916   169.644
``eth_rx_tdata[247:240]``, ``eth_rx_tkeep[30]`` input     south M5    9     169.836   171.564
``eth_rx_tdata[255:248]``, ``eth_rx_tkeep[31]`` input     south M5    9     171.756   173.484
``eth_rx_tlast``                                input     south M5    1     173.676   173.676
``eth_rx_tuser[0]`` to ``eth_rx_tuser[21]``     input     south M5    22    173.916   178.380
``eth_rx_tvalid``                               input     south M5    1     178.620   178.620
``eth_rx_tready``                               output    south M5    1     178.812   178.812
``eth_tx_tdata[7:0]``, ``eth_tx_tkeep[0]``      output    south M5    9     179.052   180.732
``eth_tx_tdata[15:8]``, ``eth_tx_tkeep[1]``     output    south M5    9     180.972   182.652
``eth_tx_tdata[23:16]``, ``eth_tx_tkeep[2]``    output    south M5    9     182.892   184.572
``eth_tx_tdata[31:24]``, ``eth_tx_tkeep[3]``    output    south M5    9     184.812   186.492
``eth_tx_tdata[39:32]``, ``eth_tx_tkeep[4]``    output    south M5    9     186.732   188.412
``eth_tx_tdata[47:40]``, ``eth_tx_tkeep[5]``    output    south M5    9     188.652   190.332
``eth_tx_tdata[55:48]``, ``eth_tx_tkeep[6]``    output    south M5    9     190.572   192.252
``eth_tx_tdata[63:56]``, ``eth_tx_tkeep[7]``    output    south M5    9     192.492   194.172
``eth_tx_tdata[71:64]``, ``eth_tx_tkeep[8]``    output    south M5    9     194.412   196.092
``eth_tx_tdata[79:72]``, ``eth_tx_tkeep[9]``    output    south M5    9     196.332   198.060
``eth_tx_tdata[87:80]``, ``eth_tx_tkeep[10]``   output    south M5    9     198.252   199.980
``eth_tx_tdata[95:88]``, ``eth_tx_tkeep[11]``   output    south M5    9     200.172   201.900
``eth_tx_tdata[103:96]``, ``eth_tx_tkeep[12]``  output    south M5    9     202.092   203.820
``eth_tx_tdata[111:104]``, ``eth_tx_tkeep[13]`` output    south M5    9     204.012   205.740
``eth_tx_tdata[119:112]``, ``eth_tx_tkeep[14]`` output    south M5    9     205.932   207.660
``eth_tx_tdata[127:120]``, ``eth_tx_tkeep[15]`` output    south M5    9     207.852   209.580
``eth_tx_tdata[135:128]``, ``eth_tx_tkeep[16]`` output    south M5    9     209.772   211.500
``eth_tx_tdata[143:136]``, ``eth_tx_tkeep[17]`` output    south M5    9     211.692   213.420
``eth_tx_tdata[151:144]``, ``eth_tx_tkeep[18]`` output    south M5    9     213.612   215.340
``eth_tx_tdata[159:152]``, ``eth_tx_tkeep[19]`` output    south M5    9     215.532   217.260
``eth_tx_tdata[167:160]``, ``eth_tx_tkeep[20]`` output    south M5    9     217.452   219.180
``eth_tx_tdata[175:168]``, ``eth_tx_tkeep[21]`` output    south M5    9     219.372   221.100
``eth_tx_tdata[183:176]``, ``eth_tx_tkeep[22]`` output    south M5    9     221.292   223.020
``eth_tx_tdata[191:184]``, ``eth_tx_tkeep[23]`` output    south M5    9     223.212   224.940
``eth_tx_tdata[199:192]``, ``eth_tx_tkeep[24]`` output    south M5    9     225.132   226.860
``eth_tx_tdata[207:200]``, ``eth_tx_tkeep[25]`` output    south M5    9     227.052   228.780
``eth_tx_tdata[215:208]``, ``eth_tx_tkeep[26]`` output    south M5    9     228.972   230.700
``eth_tx_tdata[223:216]``, ``eth_tx_tkeep[27]`` output    south M5    9     230.940   232.620
``eth_tx_tdata[231:224]``, ``eth_tx_tkeep[28]`` output    south M5    9     232.860   234.540
``eth_tx_tdata[239:232]``, ``eth_tx_tkeep[29]`` output    south M5    9     234.780   236.460
``eth_tx_tdata[247:240]``, ``eth_tx_tkeep[30]`` output    south M5    9     236.700   238.380
``eth_tx_tdata[255:248]``, ``eth_tx_tkeep[31]`` output    south M5    9     238.620   240.300
``eth_tx_tlast``                                output    south M5    1     240.540   240.540
``eth_tx_tuser[0]``                             output    south M5    1     240.732   240.732
``eth_tx_tvalid``                               output    south M5    1     240.972   240.972
``eth_tx_tready``                               input     south M5    1     241.164   241.164
``ib_rx_tdata[7:0]``, ``ib_rx_tkeep[0]``        input     south M5    9     241.356   243.084
``ib_rx_tdata[15:8]``, ``ib_rx_tkeep[1]``       input     south M5    9     243.276   245.004
``ib_rx_tdata[23:16]``, ``ib_rx_tkeep[2]``      input     south M5    9     245.244   246.924
``ib_rx_tdata[31:24]``, ``ib_rx_tkeep[3]``      input     south M5    9     247.164   248.844
``ib_rx_tdata[39:32]``, ``ib_rx_tkeep[4]``      input     south M5    9     249.084   250.764
``ib_rx_tdata[47:40]``, ``ib_rx_tkeep[5]``      input     south M5    9     251.004   252.684
``ib_rx_tdata[55:48]``, ``ib_rx_tkeep[6]``      input     south M5    9     252.924   254.604
``ib_rx_tdata[63:56]``, ``ib_rx_tkeep[7]``      input     south M5    9     254.844   256.524
``ib_rx_tdata[71:64]``, ``ib_rx_tkeep[8]``      input     south M5    9     256.764   258.444
``ib_rx_tdata[79:72]``, ``ib_rx_tkeep[9]``      input     south M5    9     258.684   260.364
``ib_rx_tdata[87:80]``, ``ib_rx_tkeep[10]``     input     south M5    9     260.604   262.284
``ib_rx_tdata[95:88]``, ``ib_rx_tkeep[11]``     input     south M5    9     262.524   264.204
``ib_rx_tdata[103:96]``, ``ib_rx_tkeep[12]``    input     south M5    9     264.444   266.124
``ib_rx_tdata[111:104]``, ``ib_rx_tkeep[13]``   input     south M5    9     266.364   268.044
``ib_rx_tdata[119:112]``, ``ib_rx_tkeep[14]``   input     south M5    9     268.284   269.964
``ib_rx_tdata[127:120]``, ``ib_rx_tkeep[15]``   input     south M5    9     270.204   271.932
``ib_rx_tdata[135:128]``, ``ib_rx_tkeep[16]``   input     south M5    9     272.124   273.852
``ib_rx_tdata[143:136]``, ``ib_rx_tkeep[17]``   input     south M5    9     274.044   275.772
``ib_rx_tdata[151:144]``, ``ib_rx_tkeep[18]``   input     south M5    9     275.964   277.692
``ib_rx_tdata[159:152]``, ``ib_rx_tkeep[19]``   input     south M5    9     277.884   279.612
``ib_rx_tdata[167:160]``, ``ib_rx_tkeep[20]``   input     south M5    9     279.804   281.532
``ib_rx_tdata[175:168]``, ``ib_rx_tkeep[21]``   input     south M5    9     281.724   283.452
``ib_rx_tdata[183:176]``, ``ib_rx_tkeep[22]``   input     south M5    9     283.644   285.372
``ib_rx_tdata[191:184]``, ``ib_rx_tkeep[23]``   input     south M5    9     285.564   287.292
``ib_rx_tdata[199:192]``, ``ib_rx_tkeep[24]``   input     south M5    9     287.484   289.212
``ib_rx_tdata[207:200]``, ``ib_rx_tkeep[25]``   input     south M5    9     289.404   291.132
``ib_rx_tdata[215:208]``, ``ib_rx_tkeep[26]``   input     south M5    9     291.324   293.052
``ib_rx_tdata[223:216]``, ``ib_rx_tkeep[27]``   input     south M5    9     293.244   294.972
``ib_rx_tdata[231:224]``, ``ib_rx_tkeep[28]``   input     south M5    9     295.164   296.892
``ib_rx_tdata[239:232]``, ``ib_rx_tkeep[29]``   input     south M5    9     297.084   298.812
``ib_rx_tdata[247:240]``, ``ib_rx_tkeep[30]``   input     south M5    9     299.004   300.732
``ib_rx_tdata[255:248]``, ``ib_rx_tkeep[31]``   input     south M5    9     300.924   302.652
``ib_rx_tlast``                                 input     south M5    1     302.844   302.844
``ib_rx_tvalid``                                input     south M5    1     303.084   303.084
``ib_rx_tready``                                output    south M5    1     303.276   303.276
``clk``                                         input     west  M4    1     88.284    88.284
``rst_n``                                       input     west  M4    1     89.244    89.244
``ref_clk``                                     input     west  M4    1     90.204    90.204
``ref_rst_n``                                   input     west  M4    1     91.164    91.164
``test_mode``                                   input     west  M4    1     92.124    92.124
``scan_en``                                     input     west  M4    1     93.084    93.084
``scan_in[0]`` to ``scan_in[15]``               input     west  M4    16    94.044    108.444
``scan_out[0]`` to ``scan_out[15]``             output    west  M4    16    109.404   123.804
=============================================== ========= ===== ===== ===== ========= =======

4. Clocks and Resets
====================

4.1 Clocks
----------

The chip provides the clocks in the following table. Both are timed with 30
ps of setup and 8 ps of hold uncertainty.

============= ============== ============================================================
Pin           Period         Use
============= ============== ============================================================
``clk``       1.0 ns         Core clock, shared with the port adapter. 10 ns in shift
``ref_clk``   6.4 ns         156.25 MHz, asynchronous to ``clk``, for the aging timer only.
                             10 ns in shift
============= ============== ============================================================

If ``ref_clk`` stops, aging pauses and nothing else is affected. The mean
clock insertion delay from each clock pin to its port registers is given in
the following table for release 1.4, from its whole sign-off run (*Run
record: release 1.4, intake count on idle input*). The Liberty views include
the insertion delay in their arcs.

============================ ========= ========= =========
Figure                       SS        TT        FF
============================ ========= ========= =========
``clk`` mean arrival         365.0 ps  280.0 ps  233.0 ps
``ref_clk`` mean arrival     62.3 ps   46.0 ps   37.1 ps
============================ ========= ========= =========

In the same run the port registers of ``clk`` lie within 38.9 ps of the
mean, against the specification's 50 ps, and the clock slew is 52.1 ps at
most, against 60 ps.

4.2 Resets
----------

``rst_n`` and ``ref_rst_n`` are asynchronous and active low, and each resets
its own clock domain alone. Either can be asserted at any time while the
other domain runs. The release is synchronized inside the block. Counting the
first rising edge of ``clk`` after ``rst_n`` falls as edge 1, the ingress
``tready`` is low after edge 2, and beats taken at edges 1 and 2 are lost
with the frame that the reset cuts. The edges after the release of
``rst_n`` at which each port can make its first transfer are given in the
following table, counting the first rising edge of ``clk`` after ``rst_n``
rises as edge 1 (*EoIB Gateway Forwarding Slice: Interface*, section 7).

============ ============ ================ ===============================================
Port         ``func``     ``test_mode``    First transfer
============ ============ ================ ===============================================
``eth_rx_``  262          260              First beat of a frame, after table clearing
``ib_rx_``   262          260              First beat of a packet, after table clearing
``eth_tx_``  6            4                Closing beat, with ``tready`` high
``ib_tx_``   6            4                Closing beat, with ``tready`` high
============ ============ ================ ===============================================

The egress edges were read from an Icarus simulation of the RTL with both
sinks ready. ``ref_rst_n`` acts on the time base alone, so no port waits for
it. It stops aging, and one extra tick can follow its release.

5. Port Budgets
===============

The block is closed to the port budgets in the following table. Each counts
from the mean arrival of the port's clock at the block's port registers, and
the chip side of each stream has the stated share of the cycle. Minimum
delays are 0. Inputs are driven as by a ``BUFx4_ASAP7_75t_R``, and each
output has 5 fF of load.

====================================== ======= ========================== ==========================
Ports                                  Mode    Input delay (max)          Output delay (max)
====================================== ======= ========================== ==========================
``eth_rx_*``, ``eth_tx_*``             func    400 ps                     400 ps
``ib_rx_*``, ``ib_tx_*``               func    450 ps                     450 ps
``scan_in[14:0]``, ``scan_out[14:0]``, func    400 ps                     400 ps
``scan_en``, ``test_mode``
``scan_in[15]``, ``scan_out[15]``      func    2.56 ns, from ``ref_clk``  2.56 ns, from ``ref_clk``
Every port but the clocks              shift   4.0 ns                     4.0 ns
====================================== ======= ========================== ==========================

In ``func`` the resets are asynchronous. They are bounded to 1.0 ns from the
pin to their synchronizers and have no hold check. In ``shift`` they are timed
as synchronous inputs of their own clock. ``scan_en`` and ``test_mode`` are held
by case analysis in each mode.

6. Port Adapter
===============

A beat is transferred at a ``clk`` edge at which ``tvalid`` and ``tready`` are
both high. On the egress ports the block holds the beat and ``tvalid`` until
``tready`` is seen high. On ``eth_rx_`` the frame length and hub number must
be valid on ``tuser`` with the first beat, and ``tkeep`` is ignored on both
ingress ports.

An ingress ``tready`` can be low in any cycle, and the adapter holds its beat
until it is taken. At full rate the encapsulator takes at most one frame every
three cycles, and fewer when a packet needs more beats
(*EoIB Gateway Forwarding Slice: Specification*, section 4). It also holds
``eth_rx_tready`` low while a frame taken then could not start on ``ib_tx_``
within 10 cycles, and while the ``ib_tx_`` buffer drains after
backpressure. The ``ib_rx_``
side starts at most one packet every three cycles, so a stream of two-beat
packets also sees ``tready`` low part of the time. ``tready`` is also low while
a buffer is full or draining, while the ``clk`` domain is in reset, and during
the table initialization after it.

A reset cuts any frame in progress. The adapter must end a frame that the
reset cut off on its own side and restart at a frame boundary, because the
first beat accepted after the reset starts a frame. After ``rst_n`` each
egress sends one closing beat before its first frame. It carries one byte
(``tkeep`` 0x00000001) with ``tlast`` and ``tuser[0]`` set. The adapter passes
it on as the end of a bad frame, so that a frame cut off by the reset ends as
bad downstream. ``tuser[0]`` with ``tlast`` marks a bad frame on both egress
ports at all other times as well.

7. Power
========

7.1 Supply Pins
---------------

The block has one supply, ``VDD`` and ``VSS``. Its supply pins are the M8 and
M9 stripes of its top mesh, a ``VDD`` and a ``VSS`` stripe in every 10.8 um on
each layer, 1.6 um wide. The chip connects to the M9 stripes from above.

7.2 Feed Points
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

7.3 IR Drop and Power
---------------------

The static drop is analysed at TT, where 3% of 0.7 V is 21 mV, with every
macro active (3 mW for each 256x128 bank and 2 mW for each smaller macro) and
the standard cells at the activity of the ``workload`` run. The drop of the
chip's grid from its bumps to the feed points adds to the block's, so the
3% is shared between the two levels. The figures in the following table come
from the whole sign-off runs of the first pass (*Run record: first pass from
placement to GDS*), of closure round 1 (*Run record: closure round 1,
review fixes and clock tree*), of the clean checkout of closure round 2
(*Run record: closure round 2, ECO on the routed block*) and of the clean
checkout of closure round 4 (*Run record: closure round 4, long branches
bounded*), which is release 1.2, of release 1.3's clean checkout (*Run
record: release 1.3, encapsulator intake repair*) and of release 1.4's
(*Run record: release 1.4, intake count on idle input*).

=========================== =============== =============== =============== =============== =============== ===============
Figure                      First pass      Round 1         Round 2         Round 4         Release 1.3     Release 1.4
=========================== =============== =============== =============== =============== =============== ===============
Block drop, worst rail      1.90% (13.3 mV) 2.00% (14.0 mV) 2.00% (14.0 mV) 2.06% (14.4 mV) 2.40% (16.8 mV) 1.89% (13.2 mV)
Left to the chip's grid     1.10% (7.7 mV)  1.00% (7.0 mV)  1.00% (7.0 mV)  0.94% (6.6 mV)  0.60% (4.2 mV)  1.11% (7.8 mV)
Power at the workload       127.4 mW        127.4 mW        127.4 mW        127.5 mW        125.2 mW        125.2 mW
Of it in the banks          102.9 mW        102.9 mW        102.9 mW        102.9 mW        102.9 mW        102.9 mW
=========================== =============== =============== =============== =============== =============== ===============

The banks' share is the macros' stated power, the same in every run.

The block's sign-off holds its own drop to 3%, so the chip must budget its
grid from the measured figure and not from that limit.

8. Scan
=======

The block has full mux-D scan with 16 chains, chain ``i`` from ``scan_in[i]``
to ``scan_out[i]``, shifted at 100 MHz with both clocks at that rate. The
chains are given in the following table, as written by the placement stage
into ``build/eoib_slice/scan_chains.txt`` and reordered by clock arrival in
the tree stage into ``build/eoib_slice/4_scan_chains.txt``, with the same
lengths. The lengths are release 1.3's, from the placement stage of the
clean checkout at ``fe08ffd``. Each ``scan_out`` pin is driven by a buffer of its own. No chain mixes clocks, so no chain
needs a lockup latch.

============= =========== ==================================
Chains        Clock       Length (flip-flops)
============= =========== ==================================
0 to 14       ``clk``     820 (chains 0, 3, 6, 9, 12),
                          821 (chains 1, 2, 4, 5, 7, 8,
                          10, 11, 13, 14)
15            ``ref_clk`` 7
============= =========== ==================================

The scan flip-flops have only an inverted output, so a chain can invert the
data it shifts. The scan shift simulation traces the polarity of each chain
from the netlist and passes a pattern through all 16. The flip-flops of the
reset and tick synchronizers have no scan version in the kit and stay off the
chains. The test pins are used as given in the following table.

============= ====================== ==========================================
Pin           Functional operation   Test
============= ====================== ==========================================
``test_mode`` Held low               High. Each reset acts from its pin
                                     through plain flip-flops
``scan_en``   Held low               High to shift, low to capture. Also opens
                                     every clock gate
``scan_in``   Held low               Chain inputs
``scan_out``  Not used               Chain outputs
============= ====================== ==========================================

To shift, ``test_mode`` and ``scan_en`` are set, ``rst_n`` and ``ref_rst_n``
are held high, and both clocks run at 100 MHz. A chain's pattern leaves on
``scan_out`` after as many clock edges as the chain is long.

9. Estimates
============

The kit gives the SRAM banks a single typical model and no layout. Every
timing path through a bank, the one-cycle tag compare included, is timed at
SS and FF with the typical model under a 10% derate, and is an estimate. So
is the share of the block's power in the banks. The IR analysis takes the
banks' power from the specification (3 mW for each 256x128 bank and 2 mW for
each smaller macro) rather than from the model. The banks are empty cells in
the GDS, so DRC and LVS see only their pins and obstructions. No port arc of the Liberty views passes
through a bank, since every stream port is registered beside the pins.

10. Open at Release
===================

The following are open at release:

- The Liberty views carry no on-chip variation (section 2.2).
- The SDC views name a register pin inside the block as the reference of the
  port budgets (section 2.3).
- The banks have typical-only models and no layout (section 9). LVS is traced
  to the pins, since the kit has no LVS deck.

11. Release 1.3
===============

Release 1.3 counts station moves in a new register, and ``ID`` gives register
revision 0x01 (*EoIB Gateway Forwarding Slice: Interface*, sections 4.2 and
5.2). Its encapsulator takes a frame only when the frame's packet can start
on ``ib_tx_`` within 10 cycles (section 6). Both changes are in the RTL, and
the block is synthesized, placed and routed again from it with the same
outline, floorplan and pin scripts. What changes for the chip is given in
the following table.

============================ ============================== ====================================
Item                         Release 1.2                    Release 1.3
============================ ============================== ====================================
``ID`` (0x00)                0xE01B0600                     0xE01B0601
Register 0x1D                Not listed, status 2           ``STATION_MOVES``, read and clear
``eth_rx_tready``            Section 6, first rule only     Also low while a frame could not
                                                            start on ``ib_tx_`` in 10 cycles,
                                                            and while ``ib_tx_`` drains
Ports and pin order          Section 3                      Unchanged
Outline                      Die 353.16 x 176.58 um         Unchanged
``clk`` scan chains          781 or 782 flip-flops          820 or 821 flip-flops (section 8)
Views                        Section 2.1                    Written again from the new final
                                                            database
============================ ============================== ====================================

Software tells the two releases apart by ``ID`` bits 7:0. No port is added or
removed. The test program must shift the new chain lengths.

Release 1.4 keeps ``ID``, the registers, the ports and the outline of
release 1.3. After an ``ib_tx_`` stall that meets idle cycles between the
beats of a frame on ``eth_rx_``, ``eth_rx_tready`` can stay low for a cycle
longer than in release 1.3, so that every frame starts on ``ib_tx_`` within
10 cycles (section 6). Every view is written again by ``make views`` from
release 1.4's final database, and the chip must read them in place of the
earlier releases'.
