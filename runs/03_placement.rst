Run 03: placement on the designed floorplan
===========================================

The flow ran from synthesis to a legal placement with 16 stitched chains
(``make ci-flow``, 12.5 minutes on 8 threads).

===========================  ====================
figure                       value
===========================  ====================
core                         153.36 x 231.12 um
utilization at floorplan     52.8%
channel between columns      47.8 um
core_clk worst setup         -28.1 ps
sw_clk worst setup           +19.2 ps
total negative slack         -47.4 ps
===========================  ====================

The worst core_clk paths run from the head of the slot 0 descriptor queue to
its falling-edge launch registers, which have half a period. The worst sw_clk
paths are the one-cycle lookup (granted channel, head line, line table, next
head). Both clocks are within 5% of their periods, the target for placement.
Cell area per region and congestion over the SRAM columns were not measured;
global routing has not been run.
