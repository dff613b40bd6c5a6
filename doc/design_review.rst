Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and read only the requirements and the plan. A second review of the plan
followed with six more cases (R1 to R6). Each row gives the failing case, its
severity, the fix that the specification now carries, and the testbench run
(``+test=NAME``), model test or flow run that covers it. Model tests are in
the reference model's test file; the two protocol models are described in the
protocol model document.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - With eight fixed lines per channel, one channel of back-to-back 256-byte
       bursts fills its lines in 8.3 core cycles, while a line returns only 12
       to 20 cycles after it is written. Packets are truncated and one channel
       carries 22 to 51 GB/s.
     - high
     - The 128 lines form a shared pool. Each channel's queue is a chain of
       lines with a free list, a line cap and one line allocated ahead.
       Commit counts cross in Gray code and freed lines through an
       asynchronous FIFO.
     - ``channels`` (1, 2 and 4 channels at full rate), ``workload``; model
       test of one channel at full rate
   * - DR2
     - After reset every channel starts at segment 0. Sixteen channels in turn
       send one 65-byte packet each and bank 0 receives 32 words in 20 cycles.
       A cycle with three channels at segment 7 sends three words to bank 7.
     - high
     - Channel c starts at segment c mod 8. WQ_DEPTH is at least 3. The
       traffic that can still overflow a bank queue ends in truncation.
     - ``in_step``, ``bank_overflow``; bank-queue assertion in the RTL
   * - DR3
     - Skipping the rest of a line with two ends lets a 72/32-byte mix need
       1.28 G lines/s against 1.2 G writes per bank.
     - high
     - No skip. Every packet claims at least four segments, so a line holds
       at most two ends. Descriptor slots are written only at packet ends.
     - ``short_mix``; model test of the 72/32 and 72/8 mixes
   * - DR4
     - A flush followed by a short burst moved the commit pointer back, so old
       lines looked committed and were delivered again.
     - high
     - Only whole, closed lines are committed and read, each once, and the
       commit count only rises.
     - ``flush``; commit-count assertion in the RTL; line-pool protocol model
   * - DR5
     - A line filled exactly by a packet was committed before its EOP was
       decoded, and a line that ends a burst exactly had no slot left for a
       later truncation or error descriptor.
     - high
     - A line closes only after the event that follows its last claimed
       segment, and a packet's descriptor goes to the line of its last
       claimed segment.
     - ``line_ends``, ``queue_full``, ``align_crc``; descriptor assertions in
       the RTL
   * - DR6
     - With a short flush interval, sixteen channels that idle between
       100-byte packets commit every end alone and each shared line is read
       twice: 1.71 G reads/s against 1.25 G.
     - medium
     - No partial-line reads. The flush interval defaults to 256 core cycles,
       longer than the channel period of the 16-channel workload.
     - ``workload``, ``flush``; model test of the 16-channel workload
   * - DR7
     - A reset of one data domain alone left the other side's pointers and
       toggles in place, so old lines were delivered again or lines were read
       while being rewritten. A ring reset with its toggle at 0 never copied
       the defaults.
     - high
     - Both sides hold their queue state in reset until both are released and
       both have acknowledged. After a write-side reset alone the read side
       sends an aborted descriptor for each partly delivered packet. A ring
       reset ends with a forced configuration transfer.
     - ``reset_core``, ``reset_sw``, ``ring``; line-pool protocol model with a
       reset of one side
   * - DR8
     - A core of 110.5 by 165.8 um is shorter than five stacked SRAMs, and
       with the crossbar west of the columns about 2,130 wires cross one
       column on M6.
     - medium
     - Two centred columns of four data SRAMs face a central channel that
       holds the crossbar and the SRAM registers. The descriptor SRAMs sit in
       the east region. Each region is sized from its synthesized area.
     - The flow through global placement on this floorplan, with cell area
       per region and congestion over the columns, in the run records
   * - R1
     - A truncated or error-closed packet could be the third end in a line
       whose two slots are taken.
     - high
     - Four segments are reserved at packet start, into the ahead line where
       needed. A packet that cannot reserve them is refused whole and counted.
       Every descriptor goes to the line of the last claimed segment.
     - ``line_ends``; model test of the three-ends case; burst protocol model
   * - R2
     - With per-channel XOFF alone, sixteen channels of equal traffic and no
       grants empty the free list with no XOFF asserted.
     - high
     - All XOFF bits are asserted while the free list holds fewer than
       POOL.pool_xoff lines, until it holds POOL.pool_xon.
     - ``queue_full``; model test of the pool rule
   * - R3
     - After a flush every channel restarted at segment 0, and 16 channels of
       96-byte packets overflowed the bank 0 queue.
     - medium
     - The line after a flush starts at segment c mod 8, as after reset.
     - ``in_step`` (second half, after a flush); model test
   * - R4
     - A control word that failed CRC24 still steered the next burst, so two
       corrupted packets were reported good.
     - high
     - A control word with a CRC error is ignored, every open packet is marked
       errored, and data is discarded until the next accepted control word.
     - ``align_crc``; burst protocol model; model test
   * - R5
     - A one-cycle reset of one data domain ended before the other side had
       cleared, so an old line was delivered and a line was allocated to two
       channels.
     - high
     - A full reset handshake: each side acknowledges that its queue state is
       clear, and neither side leaves reset before both acknowledgements.
     - ``reset_core``, ``reset_sw`` (one-cycle pulses); line-pool protocol
       model
   * - R6
     - A configuration write made during a core reset was acknowledged but
       never applied, since the toggle state was lost in the reset.
     - medium
     - Every core reset ends with a configuration transfer that the write
       side requests, and the write side takes traffic only after it.
     - ``ring``
