Run 22: release 1.2 as a new layout of the patched sources (trial)
==================================================================

The flow (``make gds``, 8 threads) ran on the working tree of commit b6adc5a,
in which the flow takes the patched copy (release 1.1's sources with the
close-out change alone) and the global-route stage applies the dont-use list
(commit 0ed8b3f). Synthesis, floorplan, scan swap, placement, clock trees,
global and detailed route ran in about 12 minutes; the last repair stage on
the extracted routed layout failed with setup and hold left to repair, and
wrote no final database. Sign-off was not run.

Figures of the router's extraction (``build/flow/reports``):

==============================  =====================  ====================
figure                          release 1.1 rebuilt    run 22
                                (de0a33c, 489 s)
==============================  =====================  ====================
global route, core_clk setup    -14.6                  -46.8
global route, sw_clk setup      -6.3                   -26.7
global route, sw_clk hold FF    +0.8                   -6.6
last stage, setup SS func       +4.6                   -10.9
last stage, hold FF             +4.9                   -5.0
cells on barred masters         7,863                  not counted
==============================  =====================  ====================

The worst setup paths after routing run from ``u_write.u_slot0_queue.head_q[0]``
to the falling-edge register ``waddr[6]`` of the same queue (-11.8 ps) and
from ``deq_channel[1]`` to ``u_read.deq_ready[9]`` (-17.6 ps). The worst
hold path is the scan link from ``u_read.deq_data[317]`` into
``u_read.deq_desc0[59]`` (-5.0 ps at FF), on the output register's own net,
which the hold repairs may not touch (the case of run 17).

Release 1.1's rebuilt layout holds 7,863 standard cells on masters that the
dont-use list bars, 2,681 HB1xp67 and 1,217 HB2xp67 delay cells among them,
placed by the global-route stage's repairs. Without them the repairs at
global route leave about 30 ps more setup miss at SS. The two causes (the
RTL change and the list) were not separated by a run of their own.
