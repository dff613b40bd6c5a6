Run 29: release 1.3's sources in rtl/, their layout and whole sign-off
======================================================================

``rtl/`` and ``tb/`` were given release 1.3's sources and bench at commit
8995b62: the locked copy, byte for byte the one that ``make patched`` wrote
at commit 3aa58f2 (release 1.1's sources with ``patch/rtl.patch``,
``patch/line_cap.patch`` and ``patch/tb.patch``); compared file by file with
``diff`` and ``cmp`` before the copy. The sign-off command's lock check passed
(0 of 31 locked files missing or changed). The build, CI and the sign-off
configuration take ``rtl/`` and ``tb/`` directly from that commit on. The
locked bench folder also holds a file ``pending`` with one row, key ``*``,
which would leave every failing check open; it is not part of the sources
that ``make patched`` wrote, the lock check passes without it, and it was not
copied. The open items stand in ``signoff/pending``, a row each with its
reason.

The mends' cases on the sources before them
-------------------------------------------

``scripts/release_cases.sh`` copies a commit's ``rtl/`` (with a patch if one
is given) and runs each named case alone with the bench in ``tb/``, on that
copy and on ``rtl/``, through ``signoff run signoff/ilrx.toml --only bench``.
It ran in the working tree of 8995b62 (the first call with a copy of the
script whose only difference was the heading it prints for the earlier
sources).

``scripts/release_cases.sh release_1_1 3aa58f2 - align_slot1 flush_two_lines
abort_second_reset reset_overlap spare_rank same_cycle_line align_halted``
(release 1.1's sources): exit 0.

======================  ==========================================================  ========
case                    on release 1.1's sources (first error)                      on rtl/
======================  ==========================================================  ========
``align_slot1``         ``u_slot1_queue``: assertion "descriptor queue overflow"    pass
``flush_two_lines``     the line that holds the end of packet Y is not flushed 336  pass
                        cycles after the end, ``deq_ready`` 0000
``abort_second_reset``  channel 6: grant 0.35 ns after a second write side reset    pass
                        fell got no aborted descriptor
``reset_overlap``       assertion "commit count of channel 0 is not a gray step"    pass
``spare_rank``          channel 8: packet cut at the end of its 98th line, 6,208    pass
                        bytes where 6,272 are expected
``same_cycle_line``     channel 0: word crossing into a line taken in its own       pass
                        cycle truncated (64 bytes, expected 69)
``align_halted``        ALIGN reads 20, 10 alignment losses sent                    pass
======================  ==========================================================  ========

``scripts/release_cases.sh release_1_2 3aa58f2 patch/rtl.patch cap_lowered``
(release 1.2's sources): exit 0. On release 1.2's sources ``cap_lowered``
fails on the tracker's assertion "line without an ahead line used without a
grant"; on ``rtl/`` it passes.

The script fails on a bad input: ``scripts/release_cases.sh bad_input
3aa58f2 - align_slot0``, a case that passes on both sources, exits 1
(``align_slot0: pass, expected fail``).

``make misses`` on ``rtl/``: ``open_starts`` fails, as listed; exit 0.

Layout and sign-off
-------------------

``make signoff SIGNOFF_ARGS="-j 4 --record"`` from a fresh clone of commit
8995b62, build linked to an empty folder, empty HOME, 8 threads in the flow,
nothing else on the machine but the bench runs above (the bench runs only,
during the flow and the first sign-off checks). 5,137 s (86 minutes) from
the clone to the end of the own checks, synthesis and the flow included.

Verdict: SIGNOFF OPEN, exit 0: 26 checks passed in both modes at SS, TT and
FF; open (pending row): size, 102,222 cells without buffers and ties against
at most 75,000; not applicable: lock (no locked tree beside the clone),
frozen, antenna, rebuilt, levels, faults, record. The 39 figures that
``--record`` wrote to ``runs/signoff.csv`` are equal, byte for byte, to
those of run 28, which laid out the same sources as the patched copy at
commit 5ade6f4: setup +11.3 ps (SS), hold +8.1 ps (TT, shift), power
139.5 mW at TT, standard-cell area 17,297.3 um2, wire length 836,125 um,
102,698 cells synthesized. The bench passes 18 of 18 items, gatesim 24 of
24, coverage 3 of 3, mutants 2 of 2 (26 of 30 over all modules, 16 of 20 in
control logic).

Own checks (``make own-checks`` in the same checkout): all pass, with the
figures of run 28.

- hold report: 4,495 cells, 349.60 um2, 2.02% of the cell area; worst hold
  +24.5, +11.4 (SS func, shift), +20.6, +7.4 (TT), +10.5, +10.5 ps (FF).
- clock report: insertion 342.0 ps at most (SS, shift, sw_clk tree), skew
  41.4 ps at most.
- cell report: SLVT 0%, routed utilization 57.18%.
- port report: with sign-off's constraints on the router's timer the outputs
  at +48.4 ps (setup, SS) and the worst input at +12.3 ps
  (``deq_channel[1]`` to ``u_read.deq_ready[0]``).
- scan shift: 16 of 16 chains. Four-state: PASS.

``make views views-readback views-layout`` ran in the same checkout after the
own checks, on the same layout with this run's parasitics: passed, read-back
within 0.4 ps of the model at every port group (outputs' hold at FF in shift
+28.5 ps, ``deq``), LEF and GDS agree (675 east, 41 north, 114 south, 530
west pins). The hand-off constraints give the same clock arrivals as run 28's
(sw_clk at SS 281.2 ps). ``make picture`` drew ``doc/images/ilrx_routed.png``
there; its pixels equal those of run 28's picture.

Excerpt of the run's output (chosen lines, cut at 96 characters)::

   OPEN  size         1 of 2 items passed, 28 s
   PASS  equiv        6 of 6 items passed, 169 s
   PASS  bench        18 of 18 items passed, 780 s
   PASS  coverage     3 of 3 items passed, 994 s
   PASS  ir           2 of 2 items passed, 1660 s
   PASS  gatesim      24 of 24 items passed, 1693 s
   PASS  lvs          7 of 7 items passed, 1706 s
   PASS  slack        48 of 48 items passed, 2024 s
   PASS  drc          3 of 3 items passed, 2472 s
   PASS  mutants      2 of 2 items passed, 2882 s
   PASS  clocks       16 of 16 items passed, 3962 s
   PASS  routing      6 of 6 items passed, 4467 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN ilrx (not signed off): 26 passed; open: size; not applicable: lock, frozen, antenna
   hold_report: PASS
   clock_report: PASS
   cell_report: PASS
   port_report: PASS
   SCAN SHIFT PASS: 16 chains shifted 1707 cycles of scan_clk
   FOURSTATE PASS: control outputs known in 4800 core_clk cycles from 20.3 ns to 4020.3 ns

Not run: the ``--release`` run, flat timing of a top with the block.
