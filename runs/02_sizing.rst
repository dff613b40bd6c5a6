Run 02: sizing from the reference model
=======================================

``python3 model/sizing.py`` (about 95 s) ran the traffic of every design
review row against the cycle-level reference model.

Sixteen channels in step from reset with 96-byte packets reach four entries in
a bank write queue, so WQ_DEPTH 3 truncated 39 packets where none may be lost.
WQ_DEPTH was set to 4. With random traffic, depth 4 truncated 1 of 9,000
packets (the overflow traffic that the specification states).

The first end in every line goes to descriptor slot 0, so the slot 0 queue
takes up to two descriptors a cycle. The worst legal sequence gives a bound of
17 entries (16 reached by a sequence built for it) and 7 for slot 1. Both
queues were built at those depths. The testbench runs reach 10 and 4.

One channel at full rate needs 12 lines, not the plan's 20, because the round
trip from close to the free list is about 9 core cycles.

The model also showed that with one freed line taken a core cycle the worst
flush pattern asserts XOFF on a busy channel at FLUSH 256. No packet is lost,
and the free FIFO was kept at one line a cycle.
