Run 15: the dequeue port fixed in the clock trees
=================================================

Run 14 traced the dequeue outputs' setup miss in the hand-off views to the
hold buffers that shift mode asks for, because the sw_clk tree ends about
30 ps (FF) before the core_clk tree that holds scan_clk's reference register.
Run 15 is six flow runs from synthesis to the ECO stage, at 8 threads, each
judged with ``make port-report`` (hand-off views and the router's timer with
sign-off's constraints) and the own clock report, on estimated wires after
the tree and global route, and on the router's extraction after detailed
routing. They share one synthesis and floorplan (netlist as in release 1.0).

============  =========================================================================
attempt       change against release 1.0
============  =========================================================================
15a           three BUFx12f stages at the sw_clk root (mean within half a stage of
              core_clk's); one BUFx4 per leaf net in front of the 16 ``deq_ready``
              registers, placed by the tool
15b           as 15a, the BUFx4 placed amid its registers
15c           pins placed after the first global placement; root stages as 15a; no
              ``deq_ready`` buffer
15d           as 15c, with ring_clk also allowed root stages
15e           as 15c, with one BUFx12f per leaf net amid the ``deq_ready`` registers,
              and the dequeue output paths left out of every hold repair
15f           as 15e without the ``deq_ready`` buffers
============  =========================================================================

Results
-------

Slacks in ps at SS (setup) and FF (hold), hand-off views unless marked. The
router's timer with sign-off's constraints is marked ``router``.

======  ============  ==========  ==========  ==========  ===========  =========  ===========
run     stage         outputs     inputs      inputs      outputs      sw_clk     verdict
                      setup       setup       setup       hold, shift  insertion
                                              (router)
======  ============  ==========  ==========  ==========  ===========  =========  ===========
14      release 1.0   -5.3        +38.4       +2.8        +31.0        289.4      outputs miss
15a     tree          +25.4       +31.1       -9.6        +31.2        n/a        input hold buffers
15a     global route  +10.8       +48.1       +12.8       n/a          n/a        routed, then dropped
15b     global route  +14.1       +50.7       +13.9       +38.3        373.1      insertion over 350
15c     routed        +5.2        +22.2       -15.8       +37.2        331.5      ECO left -15.8
15d     routed        as 15c      as 15c      as 15c      as 15c       as 15c     no ring stage needed
15e     routed        +20.3       +43.7       +4.6        +25.4        339.8      all views met
15f     routed        n/a         n/a         -11.0       n/a          n/a        ECO left -11.0
======  ============  ==========  ==========  ==========  ===========  =========  ===========

The insertion is the own clock report's (no derates, latest sink) on
estimated wires for 15b and on the router's extraction for 15c and 15e.

Root stages
-----------

Three BUFx12f stages moved the sw_clk tree's mean arrival at SS from about
281 to 328.6 ps in 15a (core_clk 325.6 ps) and from about 272 to 318.8 ps in
15c (core_clk 325.7 ps), 22.4, 16.7 and 16.4 ps a stage. With them no dequeue
output needed a hold buffer for shift mode, and the scan_clk skew over all
trees fell from 67.4 ps (release 1.0) to 35.2 ps in 15e. The longer tree also
widens the derated spread on the input paths, which launch from the
reference's late arrival and are captured at the ``deq_ready`` registers'
early one, without reconvergence credit. In 15c the capture stood 55.7 ps
before the launch, against 35.8 ps in release 1.0, and the input setup fell
to -15.8 ps in the router's timing. Part of that is the router's own reading:
its copy of the reference helper counts the SRAM clock pins among the sinks,
and it took ``g_bank[7].u_sram.u_macro/rclk`` as sw_clk's reference at SS,
whose late arrival (332.9 ps) stands about 10 ps after that of a register at
the mean. Sign-off's helper leaves the SRAMs out.

The ``deq_ready`` registers
---------------------------

These 16 registers capture the worst input path and drive only the
``deq_ready`` outputs. A BUFx4 per leaf net put them 30 ps (SS) and 17 ps (FF)
after the domain's mean in 15a and 15b, which made them the tree's latest sinks
at 373.1 ps, over the limit of 350 ps, and drew hold buffers onto two input
paths at the tree stage. A BUFx12f amid the registers (15e) gives a smaller
offset, and the tree's latest sink stays at 339.8 ps. Without it (15f) the
input path misses by 11.0 ps.

Hold buffers on the outputs
---------------------------

In 15c the outputs still carried hold buffers (two on ``deq_data[398]``,
96.3 ps at SS; one on ``deq_ready[4]``, 72.9 ps), although their hold in shift
at FF was +23 ps without them. The router's timer reads the reference's late
arrival for an output's hold, where sign-off reads its early one, which at FF
is about 30 ps stricter; with the hold margin of 10 ps the tree stage's repair
padded outputs that sign-off does not ask to pad. In 15e the output paths
(from the launching register through its inverter and port buffer to the pin)
are dont_touch during every hold repair, and the port report and sign-off
judge their hold. The hold report of 15e counts 856 port buffers (0.38%)
against 2,432 (1.04%) in release 1.0, and 5,597 in all (2.24%).

What was not run
----------------

Each attempt ran at 8 threads beside another one, so the machine's 15 cores
were slightly oversubscribed. Run 15d was the same as 15c: after the pin
change the ring_clk tree needed no stage. Sign-off's own timing of 15e is
given in run 16, which rebuilt it from a clean checkout.
