ILRX runs
=========

Each row is one run that decided something. Slack is the worst setup slack at
SS (0.63 V, 100 C) with ideal clocks, the scan flops and the derates of the
constraints. Hold, overflow and DRC have no figure before the clock tree and
routing, which have not been run.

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

Records
-------

- ``01_trial_synthesis.rst``: the write side's pointer loop and its fix.
- ``02_sizing.rst``: WQ_DEPTH and the descriptor queues from the model.
- ``03_placement.rst``: the first placement on the designed floorplan.
- ``04_bench_integration.rst``: the first testbench runs on the whole RTL.
- ``05_mutants.rst``: the mutant check and the testbench checks it led to.
- ``06_clock_trees.rst``: the first clock trees, repair and global route.
