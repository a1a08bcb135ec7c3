==============================================
Run record: trial synthesis and choice of WAYS
==============================================

1. Runs
=======

Both runs are ORFS synthesis at the slow corner (``CORNER = WC``) with the
approved cell list, ``ABC_CLOCK_PERIOD_IN_PS = 1000``, four threads (WAYS 8)
and three threads (WAYS 6), on the RTL of commit ``db052a9``. WAYS 6 was set
through ``VERILOG_TOP_PARAMS``. The counts come from ``synth_stat.txt``.

The cell counts are compared in the following table.

======  ========  ============  =========  ===================
WAYS    Cells     Cell area     Macros     Table entries
======  ========  ============  =========  ===================
8       53,246    36,161 um2    22         4,096
6       51,593    30,400 um2    18         3,072
======  ========  ============  =========  ===================

The cell area includes the macros, which take 29,143 um2 at WAYS 8 and
23,525 um2 at WAYS 6.

2. Decision
===========

The ways hold little logic of their own (one bank select, one 56-bit
comparator and the result registers each), so the cell count moves by only
about 830 cells a way pair. Six ways come nearest to the planned 50,000
placed cells, and ``WAYS`` was set to 6 in ``eoib_slice``. The macro count
falls from 22 to 18, and the table holds 3,072 entries. Placement adds
buffers, scan and repair cells to both figures alike, so the order does not
change after placement. The placed count is recorded with the placement run.

3. Not checked
==============

Timing of the WAYS 6 netlist was not run in this record.
