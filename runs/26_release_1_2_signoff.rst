Run 26: whole sign-off of release 1.2 with one hold buffer per output
=====================================================================

``make signoff SIGNOFF_ARGS="-j 4 --record"`` from a fresh clone of commit
0184bec, build linked to an empty folder, empty HOME, 8 threads in the flow:
run 24's sources with the output hold buffers, the scan link buffers and the
output paths closed to every repair (run 25, trial c). 5,175 s (86 minutes)
from the clone to the end of the own checks, synthesis and the flow included.
The final DEF is byte for byte that of the working tree's flow run of the
same commit.

Verdict: SIGNOFF OPEN, exit 0: 26 checks passed in both modes at SS, TT and
FF; open (pending row): size, 102,605 cells without buffers and ties against
at most 75,000; not applicable: lock (no locked tree beside the clone),
frozen, antenna, rebuilt, levels, faults, record (39 figures written). The
goals pass. Mutants pass with the bench case ``waiting_flush``: 26 of 30 over
all modules (86.7%, survivors 4, 18, 20, 26) and 16 of 20 in control logic.

=============================  ==============  ==============
figure                         run 24          run 26
=============================  ==============  ==============
worst setup, SS                +6.6 ps         +7.4 ps
worst hold, FF                 +8.8 ps         +15.3 ps
power at TT                    139.6 mW        139.7 mW
standard-cell area             17,290.8 um2    17,481.5 um2
wire length                    847,783 um      845,929 um
IR drop                        1.79%           1.79%
coverage, lines / branches     99.89 / 98.99%  99.89 / 98.99%
mutants, all / control         25/30, 16/20    26/30, 16/20
=============================  ==============  ==============

Own checks (``make own-checks`` in the same checkout): all pass.

- port report: PASS. In the hand-off views the outputs' func setup at SS is
  +16.9 ps (``deq_desc0[60]``, one hold buffer of 56.2 ps), the inputs'
  +47.7 ps, and the outputs' hold at FF in shift +22.0 ps. With sign-off's
  constraints on the router's timer the report reads the outputs at +25.9 ps
  (setup, SS) and +7.8 ps (hold, FF, shift, ``deq_data[17]``), and the worst
  input at +8.7 ps (``deq_channel[0]`` to ``deq_ready[10]``); sign-off's own
  timing reads them at +40.8, +36.3 and +7.4 ps. The router's timer takes
  the output reference's late arrival for hold and its early one for setup.
- The repairs resized 213 of the 670 output hold buffers to ``BUFx4``; a
  dont_touch net does not stop a resize of its cells.
- hold report: PASS, 6,941 cells, 3.01% of the cell area (2.33% in run 24):
  repairs 5,602, output hold buffers 670, scan link buffers 669. The repairs
  for shift grew from 1,484 to 3,217 cells, since each link is now padded
  behind its own buffer and no longer by the output path's buffers. Worst
  hold +7.8 ps at FF in shift, on the output ``deq_data[17]`` (sign-off:
  +36.3 ps on that output, +15.3 ps worst). The checkout's report counted the 670
  output hold buffers under functional paths, and its origin column ran into
  the cause; commit 806923e counts through inverters (670 under ports) and
  widens the column, with the same totals on the same layout and parasitics.
- clock report: PASS, insertion 347.2 ps at most (SS, shift, sw_clk tree),
  skew 40.9 ps at most.
- cell report: PASS, SLVT 0%, routed utilization 57.70%.
- scan shift: PASS, 16 of 16 chains, 19,664 scan flops. Four-state: PASS.

``make views`` ran in the working tree at commit 0184bec on the same layout
with this run's parasitics: passed, read-back within 0.5 ps of the model at
every port group, LEF and GDS agree.

Excerpt of the run's output (chosen lines, cut at 96 characters)::

   OPEN  size         1 of 2 items passed, 31 s
   PASS  equiv        6 of 6 items passed, 143 s
   PASS  lvs          7 of 7 items passed, 872 s
   PASS  coverage     3 of 3 items passed, 886 s
   PASS  gatesim      24 of 24 items passed, 1813 s
   PASS  slack        48 of 48 items passed, 1818 s
   PASS  drc          3 of 3 items passed, 2309 s
   PASS  mutants      2 of 2 items passed, 2762 s
   PASS  ir           2 of 2 items passed, 3469 s
   PASS  clocks       16 of 16 items passed, 3866 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN ilrx (not signed off): 26 passed; open: size; not applicable: lock, frozen, antenna
   hold_report: PASS
   clock_report: PASS
   cell_report: PASS
   port_report: PASS
   SCAN SHIFT PASS: 16 chains shifted 1707 cycles of scan_clk
   own checks passed: hold-report clock-report cell-report port-report scan-shift fourstate
