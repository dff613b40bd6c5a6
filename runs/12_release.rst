Runs 12 and 13: release 1.0
===========================

Release 1.0 is commit d25ae88. Its RTL, constraints, flow and sign-off
configuration are those of run 11 (commit 2578cde). The commits between the
two change documents, ``tools/README.rst`` and two testbench cases only.

Run 12: make signoff with --record
----------------------------------

``make signoff SIGNOFF_ARGS="-j 4 --record"`` ran on a fresh clone of commit
d25ae88, with ``build`` linked to an empty folder and an empty HOME, on 8
threads for the flow and ``-j 4`` for the sign-off command. The flow rebuilt
synthesis to the GDS in 18 minutes (22:04 to 22:22), and its final DEF is byte
for byte that of run 11. The whole ``make signoff`` took 3 h 1 min and at most
31.2 GB, and exited 0. It took 25 minutes longer than run 11 because
testbench, coverage, mutant, protocol model and synthesis runs shared the
machine during its first hour.

The verdict was SIGNOFF PASS: 27 checks passed, and lock, frozen, antenna,
rebuilt, levels, faults and record had nothing to judge. The lock check finds
the locked files beside a working tree only, not beside a clone elsewhere. The
record check wrote 39 figures to ``runs/signoff.csv``, and the file came out
unchanged from run 11's.

::

  PASS  slack        45 of 45 items passed, 4358 s
  PASS  mutants      2 of 2 items passed, 5316 s
  PASS  sdc          23 of 23 items passed, 8500 s
  PASS  routing      6 of 6 items passed, 9401 s
  N/A   record       39 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ilrx: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  own checks passed: hold-report clock-report cell-report scan-shift fourstate

Every figure of the sign-off report equals run 11's except two. The mutant
check caught 27 of 30 over all modules (26 in run 11), because the bench of
d25ae88 has the case that catches mutant 2, and the bench's simulation took
5.4 s (4.8 s). The own reports are equal to run 11's to the last digit: hold
buffers 2.85% of the standard-cell area, worst hold +16.6 ps at FF, clock
insertion 336.7 ps at SS in shift and 335.9 ps for core_clk in func, skew at
most 24.7 ps, SLVT 0%, utilization 56.54%, 16 of 16 scan chains shifted, and
the four-state reset run passed.

=================================  ===========================================
figure                             run 12
=================================  ===========================================
setup slack, SS / TT / FF (func)   +1.3 / +75.0 / +111.8 ps
setup slack, SS (shift)            +1,414 ps
hold slack, SS / TT / FF (func)    +27.6 / +24.0 / +16.6 ps
hold slack, SS / TT / FF (shift)   +24.7 / +20.7 / +16.6 ps
power at TT                        139.1 mW, SRAMs 87.5 mW, clock 12.2 mW
static IR drop                     1.78% (12.5 mV)
coverage, lines and branches       99.50%, 98.16%
mutants, all and control           90.0% (27 of 30), 80.0% (16 of 20)
gate-level bench                   24 of 24 items
drc markers beyond stock           0 (44,806 in stock rules)
cells                              100,911 synthesized, 118,214 placed
=================================  ===========================================

Views
-----

``make views`` then ran in the same clone on run 12's layout and parasitics
(2.5 minutes, with run 13 beside it) and passed. Its Liberty, LEF and hand-off
constraints equal those built in the working tree from the run 11 layout,
apart from the header line that names the database. The read-back met its
tolerance of 5 ps at SS and FF (largest difference 0.3 ps), and the LEF and
GDS agree on the outline (157.68 by 235.44 um), the pins by edge and layer and
the 29 supply straps on M7.

::

  SS      output deq    setup        -24.9     -25.1        -0.2
  readback: PASS
  lef_gds: PASS
  views: passed

The dequeue outputs miss setup at SS by 24.9 ps with the hand-off
constraints, whose port delays are plain values against the clock at the
block's pins. The sign-off timing, which counts the port delays from the
reference register's clock arrival, meets them by +15.1 ps. The integration
notes give the budget the top must keep.

Run 13: the release run
-----------------------

``signoff run signoff/ilrx.toml --release -j 4 --out build/signoff/release``
ran with an empty HOME in a checkout of d25ae88 that lies beside the locked
limits, with ``build`` linked to run 12's build folder and run 12's
``runs/signoff.csv``. It judged run 12's layout with the release bars, under
which nothing may be open, and compared every recorded figure. It took
2 h 23 min and at most 28.8 GB, and exited 0. ``make function`` and the
gate-level check of later bench cases ran beside it for 35 minutes.

The verdict was SIGNOFF PASS: 29 checks passed, and frozen, antenna, rebuilt,
levels and faults had nothing to judge. The lock check compared the
project's copy of the locked limits with the locked file, and the record
check found all 39 recorded figures within 2% of run 12's.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  mutants      2 of 2 items passed, 4554 s
  PASS  routing      6 of 6 items passed, 8498 s
  PASS  record       41 of 41 items passed, 0 s
  SIGNOFF PASS ilrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure of its report equals run 12's, apart from the bench's
simulation time. The mutant check, which at a release counts the design's
own bench alone (this project has no other), caught 27 of 30 and 16 of 20.
The DRC deck again ran on 77 of the die's 384 windows, the same draw as in
run 12, and found no marker beyond the 44,806 in rules that stock blocks
break too.

What was not run: the deck on the other 307 windows (``--seed`` draws
others), and a release run of a commit later than d25ae88.
