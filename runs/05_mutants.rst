Run 05: mutants against the testbench
=====================================

``signoff run signoff/ilrx.toml --only lock,design,bench,mutants`` (about
8 minutes) drew 30 mutants over all modules and 20 in control logic.

::

  FAIL  mutants      1 of 2 items passed, 485 s
        fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)

The survivors included an inverted bit of one channel's lines in use at its
XOFF compare (XOFF asserted far too early, which the workload printed as
``xoff_cycles`` but did not fail on), the read side's per-channel record of a
continuing line, the counter copy's handshake, one bank's write clock edge and
several descriptor-queue and fragment indices.

The testbench now fails any full-grant run on an XOFF bit, requires aborted
descriptors exactly where a packet was left open at a core reset, reads the
counters again after a ring reset alone, and adds directed cycles with four
slot-0 descriptors, shared lines and late starts after a line crossing.

=========================  ========  ========
figure                     before    after
=========================  ========  ========
caught, all modules        23 of 30  24 of 30
caught, control logic      15 of 20  16 of 20
=========================  ========  ========

The bar over all modules (26 of 30) is still missed and stands in the pending
list. The counter-copy survivors change only the handshake timing, which a
zero-delay simulation does not show at the ports once the copy settles. The
last directed case was added after this run and has not been measured against
the mutants.
