Run 20: the close-out fault on release 1.1's RTL, and the ECO's bench
======================================================================

Release 1.1's routed layout was built again from a fresh clone of ba90496
(``make gds``, 8 threads, about 25 minutes, exit 0), since the machine had
been replaced; it is the start database of the ECO. The patched bench of
``eco/eco1_tb.patch`` then ran on release 1.1's sources and on the patched
copy of ``eco/eco1_rtl.patch`` (one close a cycle), at commit 2ad552c.

The fault
---------

``align_slot1`` brings all 16 channels to an end at segment 3 of a fresh line
and a one-word packet left open at segment 4, within the packet rules, and
then drops ``pcs_aligned`` for 40 cycles. On release 1.1's sources (``make
bench-eco1-base``) the run that holds it fails::

    FAIL  bench        17 of 18 items passed, 54 s
        fail run/test=align_crc,align_slot1: %Error: ilrx_desc_queue.sv:127:
        Assertion failed in ilrx_tb.dut.u_write.u_slot1_queue: descriptor queue overflow

With the assertions left out of the build, the same case delivers a
descriptor of channel 0 in a line of channel 6: the close that found D1 full
was written over another. On the patched copy every run passes (``make
function-eco1``: lock, design, bench 18 of 18, coverage, mutants 27 of 30 and
17 of 20 with the survivors of release 1.1).

=====================  =========================  =========================
case                   release 1.1's sources      patched copy
=====================  =========================  =========================
``align_slot1``        fails, D1 overflow         passes
``align_slot0``        passes (D0 peak 10 of 17)  passes (D0 peak 8)
``align_resets``       passes                     passes
``disabled_full``      passes (D0 peak 16 of 17)  passes (D0 peak 16)
``open_starts``        fails, D0 overflow         fails, D0 overflow
=====================  =========================  =========================

The queue peaks were read with a monitor outside the bench, in one run each.
``open_starts`` lies outside the packet rules (starts on channels whose
packets are still open); the patch does not yet guard it, so it stays a
listed miss outside the twelve runs (``make eco1-misses``).

Descriptors of the locked runs
------------------------------

``make eco1-digests`` runs the twelve locked runs with the patched bench,
which prints a digest of every descriptor that the switch side receives, on
both sources::

    pass test=align_crc: 230 descriptors equal by queue place (3f4a7867);
         line numbers differ (6df44451 against 3748b6e1)
    pass test=workload: 524 descriptors equal (307a0f22)
    ...
    DIGESTS PASS: 12 of 12 runs equal

Eleven runs give the same descriptors bit for bit. In ``align_crc`` the
close-out after an alignment loss takes twice as long, the lines come back to
the free list in another order, and three descriptors carry other start line
numbers; counted by each start line's place in its channel's queue they are
equal. The workload still carries 76.803 GB/s.

Not run: the four-state simulator on every new case (the four that pass
were run there and pass), and the two untested readings of the RTL, which
have no directed case yet.
