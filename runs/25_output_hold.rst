Run 25: one hold buffer on each dequeue output path
===================================================

Run 24's port report failed on the hand-off view of the dequeue outputs: func
setup at SS +9.4 ps against the aim of +10 ps, at ``deq_data[94]``, whose path
carried three hold buffers (104.8 ps at SS). Counted on run 24's
``final.odb``, 626 output paths held two repair buffers and 25 held three,
all on the register's own output net. That net also starts the scan link to
the next register of the chain, so the walk that sets the output paths
dont_touch stopped before it (run 17's change), and the repairs padded it for
the link and for the output together. The router's timer reads the output
reference's late arrival for hold, about 30 ps stricter at FF than sign-off,
so the outputs took two or three buffers where sign-off asks for about one
(+18.1 ps at FF in shift with one buffer of 19.3 ps, run 24's port report).

Three trials ran the flow from the working tree at 8 threads on run 24's
placement, judged on the router's own timing after the ECO stage and on the
hold cells counted along each output path:

a. A ``BUFx2`` in front of each scan input that hangs on an output path
   (669 links), the walk unchanged.
b. As a, with one ``BUFx2`` at the register end of each of the 670 output
   paths, and the whole path, shared net included, dont_touch during the
   hold repairs.
c. As b, with the dont_touch set enclosing the setup repairs as well. In b
   the global route stage's setup repair had mended 47 hold misses of its own
   (``RSZ-0046``, the first at ``deq_data[396]``) and put 45 of those buffers
   between an output's port buffer and its pin.

=====================================  ===========  ===========  ===========  ===========
figure (router, after the ECO stage)   run 24       a            b            c
=====================================  ===========  ===========  ===========  ===========
output paths with 0/1/2/3 repair       1/18/626/25  0/3/145/522  625/45/0/0   670/0/0/0
cells
hold buffers at the clock tree stage   3,070        3,025        2,321        2,321
worst setup, func SS                   +9.6 ps      +4.9 ps      +7.7 ps      +9.3 ps
worst hold, shift FF                   +10.3 ps     +10.9 ps     +8.2 ps      +9.1 ps
=====================================  ===========  ===========  ===========  ===========

In b and c every output path carries the one output hold buffer besides the
counts above. Isolating the links alone made the outputs worse, so the
padding came from the outputs' own hold check, not from the links. Trial c
is commit 0184bec, signed off as run 26.

The hold report's pattern for ECO delay cells, ``*_delay[0-9]*``, also
matched the three sw_clk root stages (``sw_clk_delay<N>``), which run 24's
report counted as ECO delay cells at SRAM pins. The pattern is now
``eco[0-9]*_delay[0-9]*``, and the report counts the output hold buffers and
the scan link buffers as origins of their own.
