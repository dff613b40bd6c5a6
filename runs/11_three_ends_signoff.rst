Run 11: make signoff of the three-end RTL, with --record
========================================================

``make signoff SIGNOFF_ARGS="-j 4 --record"`` ran once on a fresh clone of
commit 2578cde, with ``build`` linked to an empty folder and an empty HOME, on
8 threads for the flow and ``-j 4`` for the sign-off command. The commit
carries the RTL that takes three packet ends a cycle (review rows S1 and S13
to S16), the clock port buffers and trunk rule of run 10, a BUFx16f tap of
its own for each SRAM clock pin, and the ECO stage. The flow rebuilt
synthesis to the GDS in 19 minutes (18:43 to 19:02), and its final DEF is
byte for byte that of the same commit built in the working tree. The whole
``make signoff`` took 2 h 35 min and at most 28.4 GB, and exited 0.

Sign-off
--------

The verdict was SIGNOFF PASS: 27 checks passed, and lock, frozen, antenna,
rebuilt, levels, faults and record had nothing to judge. The lock check finds
the locked files beside the working tree, not beside a clone elsewhere, so it
was not applicable here; ``signoff run signoff/ilrx.toml --only lock`` in the
working tree passes. The record check wrote 39 figures to
``runs/signoff.csv``, which is committed from this run.

::

  PASS  slack        45 of 45 items passed, 3221 s
  PASS  mutants      2 of 2 items passed, 4930 s
  PASS  ir           2 of 2 items passed, 7055 s
  PASS  routing      6 of 6 items passed, 7853 s
  N/A   record       39 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ilrx: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

=================================  ===========================================
figure                             value
=================================  ===========================================
setup slack, SS / TT / FF (func)   +1.3 / +75.0 / +111.8 ps
setup slack, SS (shift)            +1,414 ps
hold slack, SS / TT / FF (func)    +27.6 / +24.0 / +16.6 ps
hold slack, SS / TT / FF (shift)   +24.7 / +20.7 / +16.6 ps
clock skew, port skew              66.7 ps, 42.9 ps (sign-off's figures)
clock slew at typical              30.5 ps (limit 60)
power at TT                        139.1 mW, SRAMs 87.5 mW, clock 12.2 mW
static IR drop                     1.78% (12.5 mV) on VSS, 1.78% on VDD
coverage, lines and branches       99.50%, 98.16%
mutants, all and control           86.7% (26 of 30), 80.0% (16 of 20)
gate-level bench                   24 of 24 items
drc markers beyond stock           0 (44,806 in stock rules)
cells                              100,911 synthesized, 118,214 placed
utilization                        56.54%
wire, vias                         808,606 um, 1,343,770
=================================  ===========================================

The worst setup path is the dequeue input ``deq_channel[0]`` to
``u_read.deq_ready[0]`` at SS (+1.3 ps); the dequeue outputs meet by
+15.1 ps. The worst hold path at FF is a scan input, ``u_read.bank_r3[430]``
to ``u_read.bank_r3[419]/SI`` (+16.6 ps).

Own checks
----------

=======================  ==========================================  =======
check                    figure                                      result
=======================  ==========================================  =======
hold report              2.85% of 17,069 um2 (7,028 buffers): shift  pass
                         1.42%, ports 1.04%, functional 0.38%,
                         macro pins 0; worst hold +16.6 ps (FF)
clock report             insertion 336.7 ps at SS (scan_clk in       pass
                         shift on the core_clk tree), 335.9 ps for
                         core_clk in func; skew at most 24.7 ps
cell report              SLVT 0%, LVT 31.2%, RVT 68.8% of 118,214;   pass
                         utilization 56.54%
scan shift               16 chains shifted 1,707 cycles              pass
four-state reset         control outputs known after reset           pass
=======================  ==========================================  =======

The own hold report reads what sign-off reads: +16.6 ps at FF in both modes,
equal to the slack check. In run 09 it gave +7.6 ps at FF in shift against
sign-off's +12.5 ps, because it read the constraints before the parasitics and
so took a later reference register for the port delays (run 10).

Changes since run 09
--------------------

Clock insertion. Run 09 missed the limit of 350 ps by 1.6 ps. The whole tree
was late: ports and muxes at the north edge drive a long trunk to the centre
of the sinks, and every stage on the plain rule took 55 to 67 ps (run 10). The
port buffers became BUFx12f, the tree may use BUFx16f, the trunk runs at
double width and spacing, and each SRAM clock pin got a BUFx16f tap in place
of a copy of its nearest leaf buffer, which had made two SRAM pins the
tree's latest sinks. Insertion fell from 351.6 to 336.7 ps at SS, now with the
three-end RTL in place.

ECO stage. The first ECO run on this layout in the working tree, with the
router's default of gate inputs switching together, found -8.6 ps at SS,
resized 124 cells and ended at -10.4 ps, so it stopped with its error as
written. With the stage judging paths as sign-off's timer does (one input at
a time), the same layout gave -8.6 ps before the repair, and 156 resized
cells, 22 moved and 301 nets routed again brought it to +0.1 ps, with no
router violation. Sign-off's slack check then gave +1.3 ps, so the stage's
own extraction stays a little more pessimistic than sign-off's.

::

  before setup func_slow -8.6
  cells_resized 156
  nets_routed 301
  router_violations 0
  after setup func_slow 0.1
  left none

=============================================  ==============  ==============
figure                                         run 09          run 11
=============================================  ==============  ==============
synthesized cells                              100,535         100,911
setup, sign-off, SS func                       +5.6 ps         +1.3 ps
hold, sign-off, FF                             +12.5 ps        +16.6 ps
clock insertion at SS (own report)             351.6 ps        336.7 ps
clock skew per domain (own report)             41.5 ps         24.7 ps
hold buffers                                   3.47%           2.85%
mutants, all modules                           25 of 30        26 of 30
coverage, branches                             97.74%          98.16%
make signoff                                   3 h 3 min       2 h 35 min
=============================================  ==============  ==============

Not checked in this run: the hand-off views and their read-back (``make
views``), which ran on the identical layout of the working tree with the
parasitics of a slack and electrical check of that layout and passed, and the
release run (``--release``), which has not been made. The bench cases added
after this commit for mutants 2 and 107 were checked with ``--only
bench,mutants`` on commit c4ea5b7 (27 of 30).
