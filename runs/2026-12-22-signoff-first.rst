=====================================================
Run record: first whole sign-off run, before routing
=====================================================

1. Run
======

``signoff run signoff/eoib_slice.toml`` ran on the synthesized netlist of
the WAYS 6 design, with no routed database, GDS or final netlist. Every
check that needs them could not run, and a check that cannot run fails.

2. Result
=========

The first attempt ended ``SIGNOFF FAIL``, since sdc, constrained and
exceptions had no pending rows::

   ERROR sdc          0 of 1 items passed, 0 s
           error run: files.odb: there is no file build/eoib_slice/final/eoib_slice.odb

Those three pass in the early run on the placed database, so they were
listed in ``signoff/pending`` beside the other checks that wait for the
routed database. The second attempt ended::

   SIGNOFF OPEN eoib_slice (not signed off): 7 passed; open: gatesim, equiv,
   rtl, structure, crossings, placement, macros, grid, routing, antenna,
   power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
   constrained, exceptions, record; not applicable: frozen, rebuilt, levels,
   faults

Lock, design, bench, coverage, mutants, size and goals passed. Gate
simulation passed every run on the synthesized netlist (11 of its 12 items,
the twelfth being the missing final netlist).

3. Not checked
==============

Timing with a built clock tree and extracted parasitics, layout, decks, power
and IR drop were not judged. They wait for the routed database.
