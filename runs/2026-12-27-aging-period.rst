==========================================================
Run record: aging period counted in ticks, exact window
==========================================================

1. Runs
=======

A one-line fault in ``rtl/table_engine.v`` (the aging timer's count enable
inverted, so that the period counts clock cycles without a tick instead of
ticks) passed every run of the bench. The bench's ``learn_age`` run now adds
a second exact aging window at ``AGE_PERIOD`` 13, which fails it. The RTL is
unchanged. The runs of this record are given in the following table.

===============================  =============================================================
Run                              What ran
===============================  =============================================================
Fault on the old bench           ``signoff run ... --only bench`` on a copy of the checkout at
                                 ``ff1e5be`` with the fault, and on the same copy without it,
                                 section 2
Fault on the new bench           the same two copies with the bench of ``79b224b``, section 2
Function run                     ``make ci_function`` (``--only lock,design,bench,mutants,
                                 coverage``) at ``79b224b``, section 3
Clean checkout                   ``make signoff`` at ``79b224b`` from an empty ``build/``,
                                 started 09:53, and ``--release`` on that build, section 4
CI                               ``.ci/run`` at ``79b224b`` in a fresh clone with an empty
                                 ``HOME``, section 5
===============================  =============================================================

2. The Fault and the Test
=========================

The fault changes the timer's step condition::

   rtl/table_engine.v, line 423
   old: end else if (tick && init_done) begin
   new: end else if (!(tick && init_done)) begin

The aging step itself still needs a tick (line 430), so the faulty timer
steps at a tick only when its count of the cycles between ticks stands at
``AGE_PERIOD`` - 1.

The bench's only exact count was the window at ``AGE_PERIOD`` 8 at the end
of ``learn_age``. With the bench's clocks (``clk`` 1.0 ns, ``ref_clk``
6.4 ns) the ticks come 102 or 103 cycles apart, five ticks in 512 cycles,
so the faulty count advances 5 or 6 modulo 8 at each tick. Over 40 ticks it
stands at each value modulo 8 five times, so it meets 7 at five ticks in 40,
one step per 8 ticks as the specification's (section 5.5), and only the
spacing of the steps differs. The window of 65 to 67 ticks held 8 steps::

   fault, bench of ff1e5be:
   PASS  bench        16 of 16 items passed, 24 s
   [76346] 8 aging steps from address 28 in 65 to 67 ticks at AGE_PERIOD 8, 8 expected

A period of 13 takes that away: five ticks hold 507 cycles without a tick,
and 13 divides 507, so the faulty count stands at the same five values at
the ticks of every group of five. It meets 12 at one of them in each group
or at none, and a window of 65 to 77 ticks holds 0 or at least 13 steps,
never 5. A model of the faulty timer in Python over 1,024 tick phases,
37 enable cycles and every window length from 65 to 77 ticks gave 0, 13, 14,
15 and 16 steps::

   from fractions import Fraction as F
   counts = set()
   for phase in range(1024):
       ticks = [int(F(512, 5) * k + F(phase, 10)) for k in range(1, 120)]
       tick_set = set(ticks)
       for enable in range(0, 110, 3):
           after = [t for t in ticks if t > enable]
           for window in range(65, 78):
               count = steps = 0
               for c in range(enable + 1, after[window - 1] + 2):
                   if c in tick_set:
                       steps += count + 1 >= 13
                   else:
                       count = 0 if count + 1 >= 13 else count + 1
               counts.add(steps)
   print(sorted(counts))    # [0, 13, 14, 15, 16]

``exact_steps`` now takes the period and the step count, and ``learn_age``
calls it at 8 with 8 steps and then at 13 with 5, each continuing the sweep
where the last stopped. The witnesses reach 2p + 2 addresses past the
start, so that a count up to 28 at period 13 is seen in full rather than cut
at the last witness. The window at 13 needs about 6,900 cycles more.

On the bench of ``79b224b``::

   without the fault:
   PASS  bench        16 of 16 items passed, 22 s
   [76396] 8 aging steps from address 28 in 65 to 67 ticks at AGE_PERIOD 8, 8 expected
   [84041] 5 aging steps from address 30 in 67 to 68 ticks at AGE_PERIOD 13, 5 expected

   with the fault:
   FAIL  bench        15 of 16 items passed, 23 s
   [76396] 8 aging steps from address 28 in 65 to 67 ticks at AGE_PERIOD 8, 8 expected
   [84041] 13 aging steps from address 30 in 67 to 68 ticks at AGE_PERIOD 13, 5 expected
   BENCH FAIL learn_age at 84041.8 ns (cycle 84041): 13 aging steps from address 30,
     expected exactly 5 from 30

The fault was run only in the checkout copies of this section; it is not in
the project's RTL, and the sign-off's own mutant draw does not hold it.

3. Function Run
===============

``make ci_function`` at ``79b224b`` in ``/work/main``::

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed, 26 s
   PASS  coverage     5 of 5 items passed
     lines 99.75 % (at least 90), 1198 of 1201 covered
     branches 99.399 % (at least 90), 662 of 666 covered
   PASS  mutants      2 of 2 items passed, 89 s
     note: survivor 23 (all): rtl/sync_bit.v:16: u_timebase.u_toggle_sync.rst_n stuck at 1

The draw gave 29 of 30 caught and 20 of 20 in control (one control mutant
proved equivalent and replaced), as at ``81eee07``. The bench's figures are
unchanged: 3 cycles per frame both ways, 10 cycles of encapsulation latency,
5 cycles per five-beat GRH packet.

4. Clean Checkout
=================

``make signoff`` in a clean checkout at ``79b224b`` (folder ``/work/clean``)
from an empty build folder ran every stage from synthesis to the port ECO
and then the whole sign-off, from 09:53 to 14:54 (5 h 1 min) for the
sign-off verdict: route database at 11:53, final ECO at 13:18, port ECO at
14:36.
The flow's inputs are those of ``ebbadbb``; only the bench and documents
differ. The detailed route took 59 minutes, the ECO stage started at
-36.9 ps of setup and -2.7 ps of hold, as in release 1.4's first build, and
the port ECO stage moved the same 12 registers and inserted 122 hold
buffers (27,364 violations after its route's first pass, 0 at the end)::

   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS eoib_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup/func/SS | 0.001591 ns, u_table_engine.head[2]$_SDFFE_PP0P_/QN to
     u_mac_table.way[2].u_way.u_bank0.u_macro/wd_in[92]
   hold/func/FF | 0.001492 ns, eth_rx_tdata[100] to u_eth_rx.port_beat[100]$_DFF_P_/D
   port_skew/func/SS/clk | 0.038903 ns (at most 0.05), 0 of 1133 port registers over

``gatesim`` ran every run of the new bench, the window at ``AGE_PERIOD`` 13
among them, on the synthesized and the final netlist. The 18 figures that
the run wrote to ``runs/signoff.csv`` are equal to release 1.4's, and so
are the clock slew (52.1 ps at TT), the worst data slew (305.2 ps at SS),
the IR drop (1.89%, 13.2 mV) and the 68,168 placed cells. The databases of
the two builds were not compared, since release 1.4's build folder is gone.

The own checks that follow in ``make signoff`` passed 12 of 12 (``own: 12
passed, 0 failed``), and the make ended at 15:04. ``signoff run
signoff/eoib_slice.toml --release`` on the same build, with its own output
folder, ended ``SIGNOFF PASS`` with 29 passed at 15:11, its record check
comparing the 20 figures of ``runs/signoff.csv``. ``make views`` and the
read-back were not run on this build.

5. CI
=====

``.ci/run`` in a fresh clone at ``79b224b`` with an empty ``HOME``, at
``nice 19`` beside the clean checkout's placement and route, ended with 11
passed and 0 failed in 21.2 minutes (1,273 s). Its function step gave the
same verdicts as section 3, with the lock check not applicable as the
clone has no lock to compare.
