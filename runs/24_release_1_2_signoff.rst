Run 24: whole sign-off of release 1.2
=====================================

``make signoff SIGNOFF_ARGS="-j 4 --record"`` from a fresh clone of commit
dc678b9, build linked to an empty folder, empty HOME, 8 threads in the flow:
the layout of run 23's sources with the frozen core outline and three sw_clk
root stages. Synthesis to GDS about 10 minutes, the sign-off 4,941 (82 minutes from the clone, with synthesis and the flow) s,
the own checks after it. The final DEF is byte for byte that of the working
tree's flow run of the same commit.

Verdict: SIGNOFF OPEN, exit 0: 25 checks passed in both modes at SS, TT and FF; open (pending rows): mutants and size; not applicable: lock (no locked tree beside the clone), frozen, antenna, rebuilt, levels, faults, record (39 figures written). The goals (die and core outline, throughput, dequeue latency) pass.

- mutants: 25 of 30 over all modules (85% needed), 16 of 20 in control
  logic; the survivors are analysed in the test plan.
- size: 102,605 cells without buffers and ties, 103,155 synthesized.

=============================  ==============  ==============  ==============
figure                         run 16 (1.1)    run 23          run 24
=============================  ==============  ==============  ==============
worst setup, SS                +4.0 ps         +6.1 ps         +6.6 ps
worst hold, FF                 +4.2 ps         +12.8 ps        +8.8 ps
power at TT                    139.1 mW        139.8 mW        139.6 mW
standard-cell area             17,024.5 um2    17,521.3 um2    17,290.8 um2
core area                      35,444.6 um2    35,943.8 um2    35,444.6 um2
wire length                    801,301 um      861,782 um      847,783 um
synthesized cells              100,911         103,155         103,155
IR drop                        1.78%           1.79%           1.79%
=============================  ==============  ==============  ==============

Own checks (``make own-checks`` in the same checkout):

- hold report: PASS, hold cells 2.33% of cell area (limit 8%): hold repairs
  for shift 0.64%, ports 0.54%, functional paths 1.15%, and 3 cells
  counted as ECO delay cells at SRAM pins, which were the sw_clk root stages
  matched by the pattern then in use (run 25); worst hold +8.9 ps at FF in both modes.
- clock report: PASS, insertion 345.7 ps at most (SS, shift, sw_clk tree),
  skew 41.0 ps at most (sw_clk); with five root stages (run 23) the sw_clk tree
  reached 377.8 ps.
- cell report: PASS, SLVT 0%, routed utilization 57.17%, no barred master.
- port report: FAIL. In the hand-off view, the func setup of the outputs at
  SS is +9.4 ps (aim +10 ps), at ``deq_data[94]``, whose path carries three
  hold buffers (104.8 ps). Sign-off reads the same output at +15.3 ps; the
  worst input (``deq_channel[0]`` to ``deq_ready[10]``) is +9.3 ps in
  sign-off and +42.6 ps in the view. The report counts 1,220 hold cells by
  cause "ports". Two changes of this release are the likely cause, not
  separated by a run: the output register's own net, shared with its scan
  link, is now open to the hold repairs (run 17's change), and with three
  root stages the sw_clk tree ends about 25 ps before the core_clk tree's
  mean, so the outputs' hold in shift, counted from scan_clk's reference on
  the core_clk tree, asks for more. Not mended in this release.
- scan shift: PASS, 16 of 16 chains, 19,664 scan flops.
- four-state reset: PASS, control outputs known.

``runs/signoff.csv`` is committed from this run.

Excerpt of the sign-off command's output (run 24)::

    N/A   frozen       the configuration freezes nothing
    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    OPEN  size         1 of 2 items passed, 28 s
    PASS  structure    6 of 6 items passed, 50 s
    PASS  equiv        6 of 6 items passed, 193 s
    PASS  crossings    11 of 11 items passed, 266 s
    PASS  coverage     3 of 3 items passed, 880 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        18 of 18 items passed, 1022 s
    PASS  placement    4 of 4 items passed, 1043 s
    PASS  lvs          7 of 7 items passed, 1051 s
    PASS  rtl          6 of 6 items passed, 1109 s
    PASS  grid         7 of 7 items passed, 1173 s
    PASS  macros       7 of 7 items passed, 1604 s
    PASS  gatesim      24 of 24 items passed, 1751 s
    PASS  electrical   13 of 13 items passed, 1927 s
    PASS  parasitics   3 of 3 items passed, 1929 s
    PASS  slack        48 of 48 items passed, 1931 s
    PASS  corners      11 of 11 items passed, 1931 s
    PASS  power        6 of 6 items passed, 1992 s
    PASS  drc          3 of 3 items passed, 2340 s
    OPEN  mutants      1 of 2 items passed, 2842 s
    PASS  ir           2 of 2 items passed, 3676 s
    PASS  exceptions   3 of 3 items passed, 3762 s
    PASS  constrained  19 of 19 items passed, 3762 s
    PASS  clocks       16 of 16 items passed, 3762 s
    PASS  sdc          23 of 23 items passed, 3763 s
    PASS  routing      6 of 6 items passed, 4360 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       39 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN ilrx (not signed off): 25 passed; open: mutants, size; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
