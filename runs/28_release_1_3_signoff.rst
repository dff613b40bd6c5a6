Run 28: whole sign-off of release 1.3
=====================================

``make signoff SIGNOFF_ARGS="-j 4 --record"`` from a fresh clone of commit
5ade6f4, build linked to an empty folder, empty HOME, 8 threads in the flow:
release 1.2's patches with the line cap mend (review row F8) and its bench
case ``cap_lowered``, every dequeue output path at the east edge, and the
ready registers in the low flavour behind two late clock stages (run 27,
trial g). Nothing else ran on the machine. 4,936 s (82 minutes) from the
clone to the end of the own checks, synthesis and the flow included. The
final DEF is byte for byte that of trial 27g.

Verdict: SIGNOFF OPEN, exit 0: 26 checks passed in both modes at SS, TT and
FF; open (pending row): size, 102,222 cells without buffers and ties against
at most 75,000; not applicable: lock (no locked tree beside the clone),
frozen, antenna, rebuilt, levels, faults, record (figures written to
``runs/signoff.csv``). The goals pass. The bench passes 18 of 18 items, the
new case among them. Mutants: 26 of 30 over all modules (survivors 4, 18, 20,
26) and 16 of 20 in control logic (97, 107, 108, 109), the survivors of run
26.

=============================  ==============  ==============
figure                         run 26          run 28
=============================  ==============  ==============
worst setup, SS                +7.4 ps         +11.3 ps
worst hold                     +15.3 ps (FF)   +8.1 ps (TT, shift)
power at TT                    139.7 mW        139.5 mW
standard-cell area             17,481.5 um2    17,297.3 um2
wire length                    845,929 um      836,125 um
IR drop                        1.79%           1.95%
registers                      19,678          19,790
coverage, lines / branches     99.89 / 98.99%  99.89 / 98.99%
mutants, all / control         26/30, 16/20    26/30, 16/20
=============================  ==============  ==============

The worst setup is ``deq_channel[1]`` to ``deq_ready[0]``. The worst hold is
``ring_rst_n`` to its synchronizer in shift, whose reset pin acts directly
there; at FF the worst is +10.5 ps in both modes, inside the configuration
copy (``u_cfg_sync.held``).

Own checks (``make own-checks`` in the same checkout): all pass.

- port report: PASS. In the hand-off views the outputs' func setup at SS is
  +41.4 ps (``deq_data[344]``; run 26: +16.9 ps), the inputs' +46.7 ps, and
  the outputs' hold at FF in shift +28.5 ps (``deq_line[4]``). With sign-off's
  constraints on the router's timer the report reads the outputs at +48.4 ps
  (setup, SS) and +15.4 ps (hold, FF, shift), and the worst input at
  +12.3 ps; sign-off's own timing reads them at +65.2, +42.2 and +11.3 ps.
- hold report: PASS, 4,495 cells, 2.02% of the cell area (run 26: 6,941,
  3.01%): repairs 3,156, output hold buffers 670 (8 of them resized to
  ``BUFx4``, run 26: 213), scan link buffers 669. Worst +7.4 ps at TT in
  shift.
- clock report: PASS, insertion 342.0 ps at most (SS, shift, sw_clk tree;
  run 26: 347.2 ps), skew 41.4 ps at most. The core_clk tree ends at
  321.7 ps at SS (run 26: 343.7 ps).
- cell report: PASS, SLVT 0%, routed utilization 57.18%.
- scan shift: PASS, 16 of 16 chains. Four-state: PASS.

``make views views-readback views-layout`` ran in the same checkout after
the own checks, on the same layout with this run's parasitics: passed,
read-back within 0.4 ps of the model at every port group, LEF and GDS agree
(675 east, 41 north, 114 south, 530 west pins). ``make picture`` drew
``doc/images/ilrx_routed.png`` there.

Excerpt of the run's output (chosen lines, cut at 96 characters)::

   OPEN  size         1 of 2 items passed, 37 s
   PASS  lvs          7 of 7 items passed, 722 s
   PASS  equiv        6 of 6 items passed, 877 s
   PASS  bench        18 of 18 items passed, 935 s
   PASS  coverage     3 of 3 items passed, 1332 s
   PASS  slack        48 of 48 items passed, 1766 s
   PASS  gatesim      24 of 24 items passed, 2384 s
   PASS  drc          3 of 3 items passed, 2856 s
   PASS  mutants      2 of 2 items passed, 3273 s
   PASS  ir           2 of 2 items passed, 3422 s
   PASS  clocks       16 of 16 items passed, 3708 s
   PASS  routing      6 of 6 items passed, 4216 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN ilrx (not signed off): 26 passed; open: size; not applicable: lock, frozen, antenna
   hold_report: PASS
   clock_report: PASS
   cell_report: PASS
   port_report: PASS
   SCAN SHIFT PASS: 16 chains shifted 1707 cycles of scan_clk
   FOURSTATE PASS: control outputs known in 4800 core_clk cycles from 20.3 ns to 4020.3 ns

Not run: the ``--release`` run, flat timing of a top with the block.
