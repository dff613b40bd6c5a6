ILRX runs
=========

Each row is one run that decided something. Slack is the worst setup slack at
SS (0.63 V, 100 C) with the scan flops and the derates of the constraints,
with ideal clocks up to run 04 and propagated clocks from run 06. From run 07
it is the flow's own timing on extracted wires, and in runs 08 and 09 the
sign-off command's. Hold is the worst hold slack at FF.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS core_clk / sw_clk (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area
   * - 01 trial synthesis of the write side
     - before 9ce5908
     - synthesis (write side alone)
     - -761 / n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 96,543 cells (whole design)
   * - 02 write side restructured
     - 9ce5908
     - synthesis (write side alone)
     - +1 (estimate) / n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 83,537 cells, 9,904 um2
   * - 03 first placement of the real RTL
     - 03bcd25
     - placement
     - -28.1 / +19.2
     - -47.4
     - n/a
     - n/a
     - n/a
     - 14,309 um2 cells, 110,378 placed
   * - 04 ci-flow from a clean build
     - 30073c4
     - placement, equivalence
     - -31.4 / +60.7
     - -31.4
     - n/a
     - n/a
     - n/a
     - 14,365 um2 cells, 101,222 synthesized
   * - 06 first clock trees and global route
     - f3546aa
     - global route
     - -16.2 / -10.2
     - n/a
     - +4.9 ps at FF; 3,597 hold buffers, 283.5 um2
     - 198 edges over reduced capacity, none over 100%
     - n/a
     - utilization 56.0%

   * - 07 repair on global routes, first detailed route
     - 865fb31, 6924edf
     - detailed route, GDS
     - +4.4 / +0.5
     - 0
     - +13.0 ps; 7,242 hold buffers
     - 484 edges over reduced capacity, all with free tracks
     - 1,490 router violations, then 0 with the east column moved
     - utilization 56.5%
   * - 08 first whole sign-off run
     - 6dd9f7e (RTL of 5946933)
     - sign-off, ended by lack of memory before the timing audits
     - met (slack check passed)
     - 0
     - +12.9 ps (own hold report); 526 um2, 3.09%
     - n/a
     - drc check passed
     - electrical failed: unbuffered clock ports
   * - 09 make signoff from a clean checkout, RTL freeze
     - ec87857
     - sign-off and own checks
     - +5.6 worst at SS (sign-off)
     - 0
     - +12.5 ps (sign-off); +7.6 ps (own hold report); 594 um2, 3.47%
     - 257 edges over reduced capacity, all with free tracks
     - drc and lvs passed
     - core 35,445 um2, utilization 56.70%
   * - 10 clock insertion, ECO stage and hold figures
     - f1b4b37 (RTL of ec87857)
     - ECO stage; sign-off slack at SS and TT only
     - +19.4 at SS (sign-off); +3.9 (ECO stage's own)
     - 0
     - +13.3 ps (own hold report); 6,710 buffers, 2.78%
     - n/a
     - 0 router violations
     - clock insertion 340.9 ps at SS (was 351.6)
   * - 11 make signoff of the three-end RTL, with --record
     - 2578cde
     - sign-off and own checks: SIGNOFF PASS, own checks pass
     - +1.3 worst at SS (sign-off)
     - 0
     - +16.6 ps (sign-off and own hold report); 486 um2, 2.85%
     - n/a
     - drc and lvs passed; 0 router violations
     - core 35,445 um2, utilization 56.54%
   * - 12 make signoff of release 1.0, with --record
     - d25ae88
     - sign-off and own checks: SIGNOFF PASS, own checks pass; views pass
     - +1.3 worst at SS (sign-off)
     - 0
     - +16.6 ps (sign-off and own hold report); 486 um2, 2.85%
     - n/a
     - drc and lvs passed; 0 router violations
     - layout byte for byte that of run 11
   * - 13 release run of release 1.0
     - d25ae88
     - release run: SIGNOFF PASS, 29 checks, lock and record compared
     - +1.3 worst at SS (sign-off)
     - 0
     - +16.6 ps (sign-off)
     - n/a
     - drc and lvs passed
     - run 12's layout
   * - 14 dequeue port of release 1.0 in the corrected views, split
     - 1775dd4, 87efe8d, 64996ca on run 12's layout
     - views and port report, no layout change
     - views: outputs -5.3 flat, -5.5 model at SS (were -24.9, -25.1)
     - n/a
     - views: outputs +31.0 at FF in shift; 1,290 hold buffers on the dequeue outputs
     - n/a
     - n/a
     - run 12's layout
   * - 15 dequeue port fixed in the clock trees (six attempts)
     - flow of 5d73ba5 with its changes; 15e merged at 35e4279
     - detailed route and ECO (15c, 15e, 15f); global route (15a, 15b)
     - 15e: router +4.6; views +20.3 outputs, +43.7 inputs at SS
     - 0 (15e); -15.8 (15c), -11.0 (15f)
     - views +25.4 outputs at FF in shift; 2.24% hold buffers, none on dequeue outputs
     - n/a
     - 0 router violations (15e)
     - sw_clk insertion 339.8 ps (15e), 373.1 ps (15b, over 350)
   * - 16 make signoff of release 1.1, with --record
     - de0a33c
     - sign-off and own checks: SIGNOFF PASS, own checks pass; views pass
     - +4.0 worst at SS (sign-off)
     - 0
     - +4.2 ps (sign-off); 382 um2, 2.24%
     - n/a
     - drc and lvs passed; 0 router violations
     - layout byte for byte that of run 15e; utilization 56.42%
   * - 17 hold repair on the output registers' shared nets (trial)
     - 7425148 with the change in the record
     - detailed route and ECO, router's extraction only
     - +2.8 (router)
     - 0
     - +13.6 ps (own hold report, router's extraction); 296 um2, 1.75%
     - n/a
     - 0 router violations
     - not in release 1.1, not committed to the flow
   * - 18 layout of release 1.1 again, on a replaced machine
     - de0a33c
     - make gds from a clean checkout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - every figure of run 16 again (run 19's record check)
   * - 19 release run of release 1.1
     - de0a33c
     - release run: SIGNOFF PASS, 29 checks, lock and record compared
     - +4.0 worst at SS (sign-off)
     - 0
     - +4.2 ps (sign-off)
     - n/a
     - drc and lvs passed
     - run 18's layout
   * - 20 the close-out fault on release 1.1's RTL, the ECO's bench
     - 2ad552c (layout: ba90496)
     - make gds of release 1.1 again; the patched bench on both sources
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - align_slot1 overfills D1 on release 1.1 and passes on the patch
   * - 21 functional ECO 1 on release 1.1's layout
     - 8ec3df7 (stage), 0e4e5c7 (record)
     - ECO stage to GDS; sign-off in part (frozen, equiv, rtl, slack, routing, power, IR, DRC, LVS and more; clocks not ended)
     - +3.958 at SS (sign-off), 0.04 ps short of release 1.1
     - 0
     - +11.8 ps (sign-off)
     - n/a
     - 0 router violations
     - 100 cells added, 47 removed, 17,026.4 um2
   * - 22 new layout of release 1.2's patched copy (close-out change alone), trial
     - b6adc5a and 0ed8b3f's dont-use change
     - flow to the last repair stage, which left setup and hold to repair; no sign-off
     - -10.9 at SS (router's extraction)
     - not read
     - -5.0 ps (router's extraction)
     - 0
     - 0 router violations
     - 101,111 cells synthesized
   * - 23 whole sign-off of release 1.2 with the mends
     - 72d65ac
     - make signoff --record from a clean checkout: SIGNOFF FAIL (goals: core and die one grid step wide; mutants), own clock report failed (sw_clk insertion 377.8 ps)
     - +6.1 (sign-off)
     - 0
     - +12.8 ps
     - 0
     - 0
     - 102,605 cells without buffers and ties
   * - 24 whole sign-off of release 1.2
     - dc678b9
     - make signoff --record from a clean checkout: SIGNOFF OPEN (mutants, size pending); own port report failed (view outputs +9.4 ps)
     - +6.6 (sign-off)
     - 0
     - +8.8 ps
     - 0
     - 0
     - 17,290.8 um2 cells, 102,605 without buffers and ties
   * - 25 one hold buffer on each dequeue output path (trials a to c)
     - 0184bec (trial c)
     - flow to GDS in the working tree, router's timing: every output path with its one buffer and no repair cell (run 24: 651 with two or three)
     - +9.3 (router)
     - n/a
     - +9.1 ps (router)
     - 0
     - 0
     - n/a
   * - 26 whole sign-off of release 1.2 with the output hold buffers
     - 0184bec
     - make signoff --record from a clean checkout: SIGNOFF OPEN (size pending); every own check passed
     - +7.4 (sign-off)
     - 0
     - +15.3 ps
     - 0
     - 0
     - 17,481.5 um2 cells, 102,605 without buffers and ties
   * - 27 the line cap mend's layout (trials a to g)
     - b4330b3 to 5ade6f4
     - flow to GDS in copies of the build folder, sign-off's timing alone on trials b, d, f and g, own reports with its parasitics: the ready registers' flavour and clock, every dequeue output path at the east edge
     - +11.3 (sign-off, trial g)
     - 0
     - +8.1 ps (trial g)
     - 0
     - n/a
     - n/a
   * - 28 whole sign-off of release 1.3
     - 5ade6f4
     - make signoff --record from a clean checkout: SIGNOFF OPEN (size pending); every own check passed; make views passed
     - +11.3 (sign-off)
     - 0
     - +8.1 ps (TT, shift)
     - 0
     - 0
     - 17,297.3 um2 cells, 102,222 without buffers and ties
   * - 29 release 1.3's sources in rtl/, whole sign-off
     - 8995b62
     - make signoff --record from a clean checkout: SIGNOFF OPEN (size pending), figures equal to run 28's; every own check passed; make views passed; the mends' cases fail on the earlier sources and pass on rtl/
     - +11.3 (sign-off)
     - 0
     - +8.1 ps (TT, shift)
     - 0
     - 0
     - 17,297.3 um2 cells, 102,222 without buffers and ties

Records
-------

- ``01_trial_synthesis.rst``: the write side's pointer loop and its fix.
- ``22_new_layout_trial.rst``: release 1.2 as a new layout, and the dont-use
  list in the global-route stage.
- ``23_release_1_2_signoff.rst``: the first whole sign-off of release 1.2
  with the mends; the outline goals and the sw_clk insertion.
- ``24_release_1_2_signoff.rst``: release 1.2's whole sign-off and own checks.
- ``25_output_hold.rst``: the dequeue outputs' hold buffers, three trials.
- ``26_release_1_2_signoff.rst``: release 1.2's whole sign-off with one hold
  buffer per output, and its own checks.
- ``27_line_cap_layout.rst``: the line cap mend's layout, seven trials on
  the ready registers and the placement of the dequeue output paths.
- ``28_release_1_3_signoff.rst``: release 1.3's whole sign-off, its own
  checks and views.
- ``29_rtl_signoff.rst``: release 1.3's sources copied into ``rtl/`` and
  ``tb/``, the mends' cases on the sources before them, and the whole
  sign-off, own checks and views of the layout built from ``rtl/``.
- ``02_sizing.rst``: WQ_DEPTH and the descriptor queues from the model.
- ``03_placement.rst``: the first placement on the designed floorplan.
- ``04_bench_integration.rst``: the first testbench runs on the whole RTL.
- ``05_mutants.rst``: the mutant check and the testbench checks it led to.
- ``06_clock_trees.rst``: the first clock trees, repair and global route.
- ``07_first_route.rst``: repair on global routes, the first detailed route
  and the pin phase of the east SRAM column.
- ``08_first_signoff.rst``: the first whole sign-off run.
- ``09_make_signoff.rst``: make signoff from a clean checkout at the RTL freeze.
- ``10_clock_eco.rst``: the clock insertion miss, the ECO stage and the own
  hold report's reading order.
- ``11_three_ends_signoff.rst``: make signoff of the RTL that takes three
  packet ends a cycle, with ``--record``; SIGNOFF PASS.
- ``12_release.rst``: release 1.0, make signoff with ``--record`` (run 12),
  the views from its layout and the release run (run 13).
- ``14_port_split.rst``: the dequeue port of release 1.0 in the corrected
  hand-off views, and its worst paths split into their parts.
- ``15_port_attempts.rst``: six flow runs that fixed the dequeue port in the
  clock trees, the pins and the hold repair.
- ``16_release_1_1.rst``: release 1.1, make signoff with ``--record`` and the
  views of its layout.
- ``17_hold_shared_nets.rst``: a trial that opens the output registers'
  shared nets to the hold repair.
- ``18_release_run_1_1.rst``: release 1.1's layout built again (run 18) and
  its release run (run 19).
- ``20_eco1_fault.rst``: the close-out fault shown on release 1.1's RTL, and
  the ECO's bench on both sources.
- ``21_eco1_layout.rst``: the functional ECO on release 1.1's layout, its
  partial sign-off and the two repairs of the setup miss.
