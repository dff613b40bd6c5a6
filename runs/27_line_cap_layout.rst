Run 27: the line cap mend's layout, seven trials
================================================

The line cap mend (review row F8) adds 112 registers to the line pool
(``cap_q``), so release 1.3 is a new layout of the patched sources. The
trials ran ``make gds`` at 8 threads. Trial a ran from a fresh clone of
commit b4330b3. The others ran in copies of an earlier trial's build folder
from the stage that their change touches (trials b to d and g from the
clock tree stage, e from placement, f from the floorplan). Trials b, d and f
were then timed by sign-off (``signoff run signoff/ilrx.toml --only timing
-j 4`` on the trial's layout) and read by the own reports with that run's
parasitics.

=====  ==================================  ====================  ===================  ==============================
trial  change                              router, worst setup   sign-off setup/hold  own reports
=====  ==================================  ====================  ===================  ==============================
a      the mend alone (b4330b3)            -8.0 ps, deq_ready[0] not run              not run, ECO stage failed
b      ready registers in the low          +3.2 ps (slot 0       +18.2 / +12.9 ps     clock report FAILS: insertion
       flavour, two late clock stages      queue), deq_ready[0]                       350.8 ps (func) and 352.1 ps
       (918c993)                           +19.6 ps                                   (shift) at deq_ready[11]
c      b with the ECO's setup margin and   +5.0 ps after 4       not run              not run, ECO stage failed
       target at 10 ps                     resizes
d      low flavour, one late stage         +3.6 ps (slot 0),     +3.4 / +11.7 ps      port report FAILS: view
       (724dbd2)                           deq_ready[0] +4.1 ps                       outputs +4.7 ps, deq_data[79]
e      d with each output register moved   -13.6 ps,             not run              not run
       to its port buffer at placement     deq_data[123]
f      every output path pulled to the     +3.8 ps,              +2.7 / +10.5 ps      all pass, view outputs
       east edge, before the chains and    deq_ready[0]                               +38.3 ps, sw_clk insertion
       before legalization (18d0760)                                                  324.6 ps
g      f with two late clock stages        +5.4 ps (slot 0),     +11.3 / +8.1 ps      all pass, view outputs
       (5ade6f4)                           deq_ready[0] +13.1 ps                      +41.4 ps, sw_clk insertion
                                                                                      342.0 ps
=====  ==================================  ====================  ===================  ==============================

Trial a missed setup on the dequeue input path from ``deq_channel[1]`` to
``deq_ready[0]``, where run 26 had read +26.8 ps (and +9.3 ps on its worst
such path, to ``deq_ready[10]``). Synthesis had mapped the logic into
``deq_ready[0]`` anew, 28 ps slower (an ``AO331x1`` where run 26 had an
``AOI221x1``), and had given four of the 16 ready registers the regular
threshold flavour (run 26: all low), whose setup time is 37.9 ps against
28.0 ps. The closed output paths keep every repair from changing
these registers, so the clock tree stage now sets them to the low flavour.
A second late clock stage (trial b) gave the input paths room but made the
ready registers the sw_clk tree's latest sinks, over the 350 ps limit.
Trial c showed that the ECO stage's repair does not reach a 10 ps margin:
it stopped after four resizes, since the router weighed further steps as
costing more area than they gained (RSZ-9933). The paths that it worked on,
from ``u_slot0_queue.head_q`` to the falling-edge ``wdata`` registers, are
the router's worst core_clk paths in every trial, but sign-off reads them
above +20 ps (trial b: +3.2 ps by the router), so the ECO's margin stays
at 0.

Trial d passed sign-off's timing but failed the own port report. Global
placement had left many registers behind the dequeue outputs between the
channel and the east column, 63 to 98 um from the west edge, where run 26
had them at 142 to 152 um. The output paths take no repair, so an
``INVx2`` drove 12.7 fF of wire to the port buffer::

   u_read.deq_data[79]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)    93.6   432.7 v
   output_hold15765/Y (BUFx2_ASAP7_75t_L)                 31.2   463.8 v
   _107805_/Y (INVx2_ASAP7_75t_L)      12.7 fF  80.7 slew  38.0   501.8 ^
   output11476/Y (BUFx2_ASAP7_75t_L)                      51.5   553.2 ^

Trial e moved each register to its port buffer before legalization. The
scan links, stitched by location before the move, then ran from the moved
registers to their old neighbours (``deq_data[123]`` drove 11.4 fF), and
some port buffers stood inside the core themselves (``deq_data[99]``'s at
99 um). Trial f moves every cell of each output path to the east edge twice:
after the first global placement at the register's height, ahead of the
chains, the pins and the port buffers, and before legalization at the pin's
height. Every register then stands within 9 um of its pin, and no output is
among the worst sw_clk paths by the router's timer.

Trial f's worst setup in sign-off's timing, +2.7 ps at SS on
``deq_channel[0]`` to ``deq_ready[0]``, was short of the +10 ps aim. Its data
path takes 193 ps, 42.6 ps of it in one ``AO331x1`` that synthesis chose for
this register alone. Its sw_clk tree ended at 324.6 ps, 25 ps below trial
b's, so trial g took the second late stage again. Trial g is the layout of
release 1.3 (run 28): +11.3 ps worst setup, +8.1 ps worst hold (TT, shift)
and 342.0 ps insertion.

The sign-off timing runs of trials f and g are partial runs (``--only
timing``), and the own reports were read with their parasitics. The
scan shift and four-state checks were not run on the trials.

A whole sign-off of commit 18d0760 (trial f) was started and was killed by
the kernel for want of memory after 345 s, while trial g's flow and two
partial timing runs ran beside it. It gave no figures, and the whole
sign-off of release 1.3 (run 28) ran alone.
