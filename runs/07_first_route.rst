Run 07: repair on global routes and the first detailed route
=============================================================

``flow/global_route.tcl`` now repairs setup and hold on the wires of the global
route, and ``flow/route.tcl`` routes in detail, repairs on extracted wires,
fills the rows and writes ``final.def``. The RTL and constraints are those of
run 06 (commit 5946933), on 8 threads.

The first detailed route (commit 865fb31 without the floorplan change) left
1,490 violations after four rounds, and stopped with "the count no longer
falls". All but 19 lay on one vertical line at x = 102.37 um, the west edge of
the east SRAM column, from y = 56 to 180 um:

.. code-block:: text

   Violations left: 697 Metal Spacing on M4, 312 Short on M4, 210 Lef58EolKeepOut on M4,
     110 Lef58EolKeepOut on M5, 35 Short on M5, 31 Cut Spacing on V5, ...
     37 at ( 102.37 56.21 ) - ( 102.48 57.53 ): more nets than tracks
     32 at ( 102.37 89.38 ) - ( 102.48 90.70 ): pins or wires hemmed in by obstructions or supply wires

The west column, with the same pins mirrored, had none. The SRAM pins are
24 nm squares at the edge, and the east column's origin, on the 0.432 um
macro grid, put every pin centre exactly on an M5 track (x = 0.012 + 0.048 k),
while the west column's pin centres fall 32 nm past a track. The floorplan now
moves the east column by 32 nm, so that both columns' pins stand in the same
place between the vertical tracks. The next route of the same netlist fell to
one violation after three rounds, and the route stage then closed.

=====================================  ==================  ==================
figure                                 pins on the track   pins between tracks
=====================================  ==================  ==================
violations after detailed route        1,490               2 (0 after repair)
gcell edges over adjusted capacity     198                 484, all with free tracks
setup SS core_clk / sw_clk, routed     not extracted       +4.4 / +0.5 ps
hold FF core_clk / sw_clk, routed      not extracted       +14.1 / +13.0 ps
=====================================  ==================  ==================

Repair on the global routes took core_clk from -12.0 to +10.3 ps in the first
run and added 3,191 to 3,970 cells, 1,939 of them hold buffers in the first run.
The route stage then added 1,617 cells in its repairs on extracted wires. The
router's check of the wiring found no fault, and the GDS merge with the
kit's cell layouts wrote 1,689,719 instances with the SRAMs as empty
abstracts.

The extraction after the first route failed (327 nets touching metal of
another net), which is why the slack of that route is not given.
