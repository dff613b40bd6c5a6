Runs 18 and 19: the release run of release 1.1
==============================================

Release 1.1 is commit de0a33c (run 16). Its ``--release`` run could not
follow run 16 in the same session, and the machine that held run 16's build
folder was replaced before it ran. The layout was therefore built again
(run 18) and judged with the release bars (run 19).

Run 18: the layout again
------------------------

``make gds`` ran on a fresh clone of de0a33c, with ``build`` linked to an
empty folder and an empty HOME, at 8 threads, on the replaced machine. It
took synthesis to the GDS in about 25 minutes and exited 0. Run 16's files
were no longer on the machine, so the DEF could not be compared byte for
byte; run 19's record check compares every figure of run 16 instead (below),
and all 39 are equal to the digits that ``runs/signoff.csv`` keeps.

Run 19: the release run
-----------------------

``signoff run signoff/ilrx.toml --release -j 4 --out build/signoff/release``
(sign-off command 1.6d) ran in a git worktree of de0a33c that lies beside
the locked limits, with ``build`` linked to run 18's build folder and with
run 16's ``runs/signoff.csv`` (as committed after de0a33c) in its working
tree. It judged run 18's layout with the release bars, under which nothing
may be open, and compared every recorded figure. It took 3 h 11 min (13:05
to 16:16 UTC), the machine used at most 39.5 GB (sampled every 20 s, the
whole machine), and it exited 0. Nothing else heavy ran beside it.

The verdict was SIGNOFF PASS: 29 checks passed, and frozen, antenna, rebuilt,
levels and faults had nothing to judge. The lock check compared the
project's copy of the locked limits with the locked files (0 of 7 missing
or changed, no pending row), and the record check found all 39 recorded
figures within their bounds.

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  mutants      2 of 2 items passed, 4986 s
  PASS  slack        45 of 45 items passed, 5079 s
  PASS  clocks       16 of 16 items passed, 10228 s
  PASS  routing      6 of 6 items passed, 11374 s
  PASS  record       41 of 41 items passed, 0 s
  SIGNOFF PASS ilrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure of its report equals run 16's as ``runs/signoff.csv`` rounds
it: setup slack 0.004001 ns, hold slack 0.004176 ns, power 139.059 mW at TT,
cell area 17,024.5 um2, wire length 801,301 um, 100,911 synthesized cells,
81,568 timed endpoints, and the bench figures. The mutant check, which at a
release counts the design's own bench alone, caught 27 of 30 and 17 of 20
(survivors 18, 21, 27, 97, 108, 109). The DRC deck ran on 77 of the die's 384
windows and found no marker beyond the 44,163 in rules that stock blocks
break too. The clock checks took 10,228 s here against 7,806 s in run 16.

What was not run
----------------

``make views`` was not run again on run 18's layout: run 16's views and
read-back stand for it, since every sign-off figure is equal. The own checks
were not run again. The aim of +10 ps for the worst sign-off setup slack is
still not reached (+4.0 ps).
