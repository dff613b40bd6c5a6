Run 16: make signoff of release 1.1
===================================

Release 1.1 is commit de0a33c: release 1.0's RTL, constraints and testbench,
with the pins placed after the first global placement, three buffer stages at
the sw_clk root, one buffer before each leaf of the 16 ``deq_ready``
registers, the dequeue output paths left out of the router's hold repairs
(run 15e), the hand-off constraints counted from the reference without
derates (run 14), shift-mode timing models, and the port report among the own
checks.

``make signoff SIGNOFF_ARGS="-j 4 --record"`` ran on a fresh clone of
de0a33c, with ``build`` linked to an empty folder and an empty HOME, on 8
threads for the flow and ``-j 4`` for the sign-off command. The flow rebuilt
synthesis to the GDS, and its final DEF is byte for byte that of run 15e.
The whole ``make signoff`` took 2 h 56 min and at most 31.7 GB, and exited 0.

The verdict was SIGNOFF PASS: 27 checks passed in both modes at SS, TT and FF,
and lock, frozen, antenna, rebuilt, levels, faults and record had nothing to
judge (the lock check finds the locked files beside a working tree only). The
record check wrote 39 figures to ``runs/signoff.csv``. Every own check passed,
the port report among them.

::

  PASS  slack        45 of 45 items passed, 3528 s
  PASS  clocks       16 of 16 items passed, 7806 s
  PASS  mutants      2 of 2 items passed, 5190 s
  N/A   record       39 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ilrx: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  own checks passed: hold-report clock-report cell-report port-report scan-shift fourstate

Against run 12 the csv changes in five figures: setup slack 0.001302 to
0.004001 ns, hold slack 0.016564 to 0.004176 ns, power 139.128 to 139.059 mW,
cell area 17,068.8 to 17,024.5 um2 and wire length 808,606 to 801,301 um.
``make views`` in the same checkout then wrote the views of this layout and
passed, its read-back in both modes among them.

Before and after
----------------

Release 1.0 is run 12 (its views as corrected in run 14), release 1.1 is run
16 with ``make views`` on its layout. Slacks in ps.

=========================================  ====================  ====================
figure                                     release 1.0           release 1.1
=========================================  ====================  ====================
views, outputs setup, SS func (flat/model)  -5.3 / -5.5           +21.5 / +21.4
views, inputs setup, SS func                +38.4 / +38.3         +44.1 / +44.1
views, outputs hold, FF func                +56.9 / +56.8         +29.9 / +29.9
views, inputs hold, FF func                 +37.2 / +37.2         +41.7 / +41.7
views, outputs hold, FF shift               +31.0 / +30.9         +24.7 / +24.6
views, inputs hold, FF shift                +61.4 / +61.4         +45.3 / +45.3
sign-off, worst setup (SS func)             +1.3, ``deq_channel``  +4.0, ``deq_channel``
sign-off, dequeue output setup (SS func)    +15.1                 +45.5
sign-off, output hold (FF func / shift)     +51.9 / +44.6         +43.0 / +38.9
sign-off, worst hold (FF)                   +16.6                 +4.2
sw_clk domain mean arrival, SS              264.1                 309.5
port registers (675) mean, SS               263.9                 311.1
``deq_ready`` registers (16) mean, SS       260.5                 325.9
core_clk domain mean, SS                    306.7                 309.3
sw_clk reference, SS, no derates            252.2                 297.2
scan_clk reference, SS, late                324.4                 335.8
skew per tree, SS (own clock report)        24.7 at most          27.9 at most (sw_clk)
insertion, SS (own clock report)            336.7                 342.5 (sw_clk, shift)
scan_clk skew over all trees, SS            67.4                  31.1
hold buffers: shift / ports / functional    1.42 / 1.04 / 0.38%   1.43 / 0.38 / 0.43%
hold buffers, total                         7,028, 2.85%          5,597, 2.24%
power at TT, workload                       139.1 mW              139.1 mW
utilization                                 56.54%                56.42%
routed standard cells                       118,214               117,788
=========================================  ====================  ====================

The mean arrivals are those of the port report (midway between the derated
early and late arrivals, with sign-off's constraints in the router's timer),
and release 1.0's are those of run 14 on run 12's layout. The sign-off figures
of release 1.0 are run 12's. Release 1.1's dequeue output paths carry no hold
buffer, and the worst hold of the block is now a scan link between two
dequeue output registers, which the hold repair leaves alone with the output
paths (see the integration notes). The ``deq_ready`` registers stand 16.4 ps
after the sw_clk mean at SS, within the sign-off clock check's 40 ps for port
registers (``port_skew/func/SS/sw_clk``: 18.0 ps at ``deq_ready[0]``), so
they need no listed offset.

What was not run
----------------

The ``--release`` run of release 1.1, in a checkout beside the locked limits
with this run's ``runs/signoff.csv``, has not been run. The aim of +10 ps for
the worst sign-off setup slack is not reached (+4.0 ps, see run 15).
