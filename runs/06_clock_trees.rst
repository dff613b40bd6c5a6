Run 06: first clock trees and global route
==========================================

``flow/cts.tcl`` and ``flow/global_route.tcl`` ran once each on the placed
database of run 04 (8 threads; about 5 minutes and half a minute). The clock
tree step was tried four times and global route three times while the scripts
were written; the figures are from the last of each.

The stock tree put the SRAM clock pins on long wires, which gave 200 ps of slew
at ``rclk``. Each SRAM clock pin now gets a copy of its nearest leaf buffer,
placed at the pin. Naming BUFx12, BUFx8 and BUFx4 as the clock buffers brought
core_clk's insertion from about 345 to 354 ps down to 279 to 294 ps.

=========  ===================  =========  ===========================
domain     insertion at SS      skew       with 5% derates
=========  ===================  =========  ===========================
core_clk   278.9 to 294.3 ps    33.3 ps    65.6 ps; falling edge to 359.9 ps
sw_clk     222.8 to 232.5 ps    72.1 ps    92.6 ps (limit 80)
ring_clk   250.8 to 252.6 ps    20.0 ps    49.7 ps
scan_clk   three trees          91.9 ps    125.8 ps (shift mode)
=========  ===================  =========  ===========================

The latest sw_clk pin is bank 0's ``rclk``, 66 um from its nearest leaf
buffer.

==========  ======  ===================  ===============  ===================  ==================
clock       mode    setup SS, repaired   hold FF          setup SS, routed     hold FF, routed
==========  ======  ===================  ===============  ===================  ==================
core_clk    func    +2.8 ps              +10.0 ps         -16.2 ps             +4.9 ps
sw_clk      func    +0.4 ps              +6.5 ps          -10.2 ps             +6.5 ps
ring_clk    func    +2528.7 ps           +11.8 ps         +2526.0 ps           +11.8 ps
scan_clk    shift   +1373.4 ps           +6.5 ps          +1393.6 ps           +4.5 ps
==========  ======  ===================  ===============  ===================  ==================

Hold repair added 3,597 buffers (283.5 um2, about 1.7% of standard-cell area)
and could not reach its 10 ps margin everywhere. Global route left 198 gcell
edges over their reduced capacity (195 on M6, 3 on M2), each with free tracks,
and no area over 100%. With M4 to M7 reduced by 15% instead of 25%, 37 edges
were over but a hot spot of 111% appeared.

Not done: repair after global route, detailed routing, equivalence of the
repaired netlist (the setup repair rebuilt 943 logic cones), sign-off's clock
checks on the SRAM clock pins, and a tree that balances scan_clk across the
three domains. The sw_clk skew and the core_clk falling-edge insertion miss
their limits.
