Run 23: first whole sign-off of release 1.2 with the mends
==========================================================

``make signoff SIGNOFF_ARGS="-j 4 --record"`` from a fresh clone of commit
72d65ac (the five mends in the patch, the dequeue output registers' shared
nets opened to the hold repairs), build linked to an empty folder, empty
HOME, 8 threads in the flow. Synthesis to GDS took about 10 minutes and the
sign-off 74 minutes (4,453 s, the routing check last); its final DEF is byte
for byte that of the working tree's flow run of the same sources.

Verdict: SIGNOFF FAIL, 24 checks passed; failed: mutants and goals; open:
size (pending row); not applicable: lock (no locked tree beside the clone),
frozen, antenna, rebuilt, levels, faults, record (39 figures written).

- goals: the die (37,633 um2, at most 37,125) and the core (35,944 um2, at
  most 35,445) grew by one floorplan grid step in width (155.52 instead of
  153.36 um). The floorplan derives the outline from the netlist's area at 53%
  utilization, and the mends add about 2,200 cells. The outline frozen with
  the RTL of release 1.0 is a goal of both the specification's limits and the
  sign-off configuration, so the flow now takes it as a setting
  (``CORE_OUTLINE``) and fails when the columns do not fit in it (run 24).
- mutants: 24 of 30 over all modules (85% needed) and 16 of 20 in control
  logic, with the bench of commit 72d65ac. The case added after this run
  catches mutant 17; the other five survivors are analysed in the test plan
  and the miss is a pending row.
- size: 102,605 cells without buffers and ties, 103,155 synthesized.

Figures against release 1.1 (run 16):

=============================  ==============  ==============
figure                         run 16          run 23
=============================  ==============  ==============
worst setup, SS                +4.0 ps         +6.1 ps
worst hold, FF                 +4.2 ps         +12.8 ps
power at TT                    139.1 mW        139.8 mW
standard-cell area             17,024.5 um2    17,521.3 um2
wire length                    801,301 um      861,782 um
synthesized cells              100,911         103,155
IR drop                        1.78%           1.79%
=============================  ==============  ==============

The own checks ran after the sign-off in the same checkout (``make
own-checks``): hold report, cell report (utilization 57.01%), port report,
scan shift and four-state reset passed; the clock report failed on the
sw_clk tree's insertion at SS (373.6 ps func, 374.8 ps shift, over 350 ps,
at an SRAM read clock), and the core_clk tree reached 350.2 ps. The root
stage loop had put five stages on the sw_clk root; the stages now stop at
three (run 24).
