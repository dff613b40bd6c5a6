Run 10: clock insertion, ECO stage and hold figures
===================================================

The flow was run from the clock tree stage to the ECO stage on the placed
database of run 09 (``make cts groute route eco``, 8 threads), and the sign-off
command's slack and electrical checks were started on the new layout
(``signoff run signoff/ilrx.toml --only slack,electrical``). The own clock and
hold reports read the parasitics that this sign-off run extracted. No whole
sign-off run was made.

Clock insertion
---------------

In run 09 scan_clk reached bank 6's ``wclk`` at 351.6 ps at SS in shift, and
core_clk its latest register at 347.5 ps in func. The median core_clk sink
was at 332.7 ps, so the whole tree was late, not the SRAM taps. The clock
ports and muxes stand at the north edge (y = 233 um), while the centre of the
core_clk sinks lies at (71.6, 124.1) um. The root buffer drove 127 um of
trunk to the first level at the centre, and that level fed four buffers over
266 um of wire. The trunk already ran on M6 and M7 under the tree's own rule,
which doubles only the spacing, and every stage from the root down took 55 to
67 ps on ``BUFx12``. The port buffer (``BUFx4``) and the mux together took
72 ps before the tree began.

=======================  ===================================================
stage (scan_clk, SS)     run 09, bank 6 ``wclk``, no derates
=======================  ===================================================
port and port buffer     28.8 ps (``BUFx4``)
clock mux                43.2 ps (``OA222x2``)
root buffer              30.3 ps, 127 um of trunk to the first level
levels 1 to 3            59.3, 61.2 and 57.7 ps over 266, 172 and 178 um
SRAM tap                 66.8 ps, then 2.5 ps to the pin
=======================  ===================================================

Three changes were made in one run. The clock port buffers are
``BUFx12f`` (about 16 ps at SS into the mux loads, against 27 ps for
``BUFx4``). The tree builder may also use ``BUFx16f`` and ``BUFx12f``, which
drive 40 to 50 fF some 8 to 10 ps faster than ``BUFx12``. Every clock net
above the leaves gets the rule ``clock_trunk`` at double width and spacing,
which halves the resistance of the trunk. The muxes and port buffers stay at
the north edge. Moving the mux to the centre would only move the long wire
ahead of it, and the RTL is not changed.

The tree stage now reports core_clk at 258.8 to 270.2 ps from the mux
output (288.3 to 309.1 ps in run 09), on 386 buffers in six levels, and 81
trunk nets got the rule. On the extracted layout the registers of core_clk
are reached at 299.8 to 320.7 ps at SS in func (median 310.9 ps, against
332.7 ps in run 09).

The latest core_clk sink is now an SRAM. Each SRAM clock pin gets a copy of
its nearest leaf buffer, and with the larger cells the copies are no longer
alike: ``g_desc[1]``'s ``wclk`` got a ``BUFx4`` (``clkbuf_sram_18``), whose
leaf drives only a few registers, and bank 6's ``wclk`` a ``BUFx8``
(``clkbuf_sram_12``). They reach their pins at 340.9 and 324.0 ps in shift,
20 ps after the latest register. Giving every SRAM tap the strongest clock
buffer instead of a copy of its leaf's cell should bring the core_clk tree to
about 321 ps. That change was not made, because it needs another run from the
clock tree stage.

=============================================  ==============  ==============
figure (SS unless named)                       run 09          run 10
=============================================  ==============  ==============
insertion core_clk, func                       347.5 ps        339.8 ps
insertion scan_clk on core_clk, shift          351.6 ps        340.9 ps
insertion sw_clk, func / shift                 305.6 / 310.4   295.8 / 296.7
insertion ring_clk, func / shift               341.0 / 345.9   316.7 / 318.2
latest core_clk register, func                 347.2 ps        320.7 ps
skew core_clk / sw_clk / ring_clk              22.5 / 41.5 /   40.0 / 33.3 /
                                               10.5 ps         5.1 ps
scan_clk over all trees (information)          82.7 ps         77.5 ps
setup, sign-off, SS func                       +5.6 ps         +19.4 ps
hold, sign-off, FF func / shift                +12.5 / +12.5   not run
hold, own report, FF func / shift              +12.5 / +7.6    +13.3 / +13.3
hold buffers (hold report)                     8,230, 3.47%    6,710, 2.78%
hold buffers added at the clock tree stage     4,534           2,998
route and ECO violations, wiring faults        0, 0            0, 0
=============================================  ==============  ==============

The sign-off run of this layout was ended by its time limit of 25 minutes
before its FF sessions finished, while other runs loaded the machine, so it
gave setup and hold at SS and TT only (hold +23.3 and +22.6 ps in func,
+26.7 and +22.6 ps in shift) and no electrical verdict. The FF hold of run 10
is the own report's. A session that read run 09's layout in the report's new
order gave sign-off's +12.5 ps there.

The insertion and skew are those of the clock report
(``build/flow/reports/clock.rpt``), without derates, on the parasitics of the
sign-off run of each layout. Run 09's hold report gave +7.6 ps at FF in
shift for the reason below; the new report gives +13.3 ps at FF in both
modes. Hold buffers are 2.78% of the standard-cell area (17,026.89 um2), with
6,710 buffers at every corner (limit 8%).

ECO stage
---------

The route stage writes ``7_route.odb``, and the ECO stage writes the files
that sign-off reads. On the routed layout of this run its own extraction gave
-10.4 ps setup at SS in func where the route stage's repair had left +6.9 ps.
The first try repaired to 0 ps and ended at -0.2 ps once routed, and the stage
stopped, as it should. With the repair aimed at 5 ps it resized 103 cells,
moved 11, routed 210 nets again and ended at +3.9 ps.

::

  before setup func_slow -10.4
  before hold func_fast 13.6
  repairs setup
  cells_resized 103
  cells_moved 11
  nets_routed 210
  router_violations 0
  wiring_faults 0
  after setup func_slow 3.9
  after hold func_fast 13.6
  left none

Not checked: the sign-off electrical check, hold at FF and the whole
sign-off run on this layout, equivalence of the ECO's netlist, the GDS (``make
gds`` was not run), and the stage's failure on router violations, which was
not provoked.

Run again on its own result, the stage repaired nothing, routed nothing and
wrote a DEF equal byte for byte to its input's. On run 09's layout its own
extraction gave -4.1 ps where sign-off gave +5.6 ps, so the stage's timing is
some 10 ps more pessimistic in setup than sign-off's. The DRT-1231 remedy was
not needed and is untried.

Hold figures
------------

The own hold report read the constraints before the SPEF and before its
scenes stood. The port delays count from the register nearest the mean clock
arrival, which the constraints choose as they are read, so in shift the report
took ``u_write.g_bank[2].u_queue.entry_data[3][62]`` as the reference, where
sign-off, which reads the SPEF first, took ``u_write.u_decoder.data[59]``.
The worst hold path at FF in shift is the output ``deq_data[363]``, at +7.6 ps
against the later reference. With the constraints read again after the
parasitics, and the SPEF once more, the same session gave +12.5 ps on the
layout of run 09, the figure of sign-off's slack check
(``u_read.deq_data[479]/SI``). The derates, uncertainties and libraries were
the same in both.
