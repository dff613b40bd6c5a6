Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and read only the requirements and the plan. A second review of the plan
followed with six more cases (R1 to R6). The specification as changed during
design was reviewed again by a reviewer who read only the requirements, the
specification, the interface and the derived sizes (S1 to S12). The change
made for S1 was reviewed in the same way (S13 to S16). The plan for release
1.1, which fixes the dequeue port, was read against the figures of runs 11 and
12 and showed four faults (P1 to P4). The plan for release 1.2, a functional
ECO of the descriptor path, was reviewed by one reviewer who had no part in
the change and read the requirements, the plan, the specification, the write
side and sizing documents and the descriptor path's RTL (E1 to E5); a reading
of the same path and its protocol model while the ECO was written added E6 to E8. Probes at
the ports of release 1.2 found five faults of the RTL, all in release 1.1 too, and two of the
flow (F1 to F7), and a later probe with line caps rewritten while traffic runs found one more
of the RTL (F8). Rows whose
cover reads "open" are not yet fixed or tested. Each row gives the failing case, its
severity, the fix that the specification now carries, and the testbench run
(``+test=NAME``), model test or flow run that covers it. Model tests are in
the reference model's test file; the three protocol models are described in the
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
   * - S1
     - Legal Interlaken traffic can carry more than two events in a cycle: a one-word packet ends in an idle control word, padding idle words follow, and the next burst starts 32 bytes after the last. The third event is then ignored like a CRC failure and every open packet is marked errored, and three packet ends can fall in one cycle.
     - high
     - Only burst control words count against the limit of two a cycle, and a third is ignored like a control word with a CRC error. Each of the three fragments of a cycle takes its own end, so three ends reach the descriptor writer within the five descriptors it forms a cycle. The descriptor queue bound, counted again with idle ends, stays at 17 and 7 entries. The RTL does so.
     - ``short_packets``
   * - S2
     - The next start after a truncation by a full bank queue is given as a range. Its low end could place a packet in a line that is already closed, and a third descriptor in one line.
     - medium
     - The write side starts the next packet after the last word that passed the pointer update, the high end of the range, and the specification states that one outcome. The RTL already did so: in a copy of the testbench that accepted only the high end, ``bank_overflow`` passed with all 120 truncations, and with only the low end accepted it failed. The reference model still takes the low end.
     - ``bank_overflow``, which accepts only the start after the last word that passed
   * - S3
     - The specification and the reference model differ: a packet truncated at its first word (descriptor of length 0 against none), a burst of a disabled channel (error close against left open), and the line taken in the same cycle (three below the cap against below the cap).
     - medium
     - The specification's rules stand, and the reference model follows all three. The RTL closes a disabled channel's open packet with error, discards the burst's data and starts no packet.
     - ``disabled_channel``; model tests of the packet truncated at its first word, the disabled channel and the line taken in the same cycle
   * - S4
     - The sizing model has one pipeline stage fewer than the write side as built, so the XOFF loop, the lines after XOFF and the round trip are one cycle short, and one channel granted on ``deq_ready`` needs 13 or 14 lines, not 12.
     - medium
     - The model now carries the stages as built: C2 on the write side, the close queue's commit 8 cycles after the close, the registered counts before XOFF, and on the read side the registered synchronized counts and the push into the free FIFO from R2. The round trip is 16 to 18 cycles, not about 9, so the shortfall was larger than one stage. One channel at full rate needs 20 lines, and 21 when the switch grants on ``deq_ready``. The XOFF loop is 7 cycles, 45 lines are reached after XOFF, and the line cap of 48 covers 4 cycles of PCS reaction where 6 were stated. The derived sizes document and the specification carry these figures. The reset thresholds keep margin: XOFF 36 is 15 lines above one channel at full rate, and the pool rule leaves 12 free lines. A copy of the testbench with a probe saw round trips of 17 and 18 cycles in the one-channel run, as the model does.
     - model tests of the round trip as built and of the line cap margin after XOFF, each with the pipeline of the plan as the failing variant
   * - S5
     - With one freed line taken a core cycle, the worst flush pattern asserts XOFF on a busy channel for 46 of 1,572 cycles at FLUSH 256.
     - medium
     - Accepted for this release, with no RTL change. With the stages as built the pattern asserts XOFF for 54 of 1,572 cycles at FLUSH 256. No packet is lost, since the PCS holds the busy channel's data, and the channel's rate falls by 3.4 % while the pattern lasts. Two returns a cycle, or FLUSH of 615, would remove the XOFF; neither is built. The specification states this outcome.
     - model test of the flush pattern (XOFF asserted, no packet lost), with two returns a cycle as the failing variant
   * - S6
     - The aborted descriptor after a write-side reset reads the continue bit of a line that may already be reused.
     - medium
     - The read side latches, at each line it delivers, whether the line continued into a packet, per channel, and that record survives the queue reset; the specification now says so.
     - ``reset_core``
   * - S7
     - Which line is current when a reservation, not data, crosses a line boundary is not defined, so a flush could close the line a packet has just claimed.
     - medium
     - A line becomes current when the next claimed segment enters it. A reservation that reaches into a later line while its packet is open does not move it, and a flush applies only to the current line. The specification states this, and the RTL already did it, as a copy of the testbench showed with one- and two-word packets whose reservation alone crossed a line, each followed by a flush.
     - ``flush``
   * - S8
     - Register values can wedge the port: a line cap of 2 leaves no line to take after the first crossing, a pool_xon above 96 can never be reached, and xon at or above xoff sets and clears together.
     - medium
     - The register file sends a line cap below 3 as 3 and a pool_xon above 96 as 96, and the interface register map states both limits. Setting an XOFF bit wins over clearing it, per channel and for the pool, as the RTL already did.
     - ``register_clamps``
   * - S9
     - The interface ignores ``pcs_aligned`` when ``pcs_valid`` is 0, while the specification counts a loss in an idle cycle, so a loss during an idle gap may go unseen.
     - medium
     - ``pcs_aligned`` is sampled in every cycle in which the write side takes input, with ``pcs_valid`` 1 or 0, as the RTL already did, and the interface sentence is corrected. A loss is no longer counted before the first configuration.
     - ``idle_align``
   * - S10
     - The dequeue output budget leaves 256 ps from the sw_clk root to the pins, less than the 350 ps insertion allowed, and the ``deq_ready`` register samples the grant pins directly, which needs hold delay at FF.
     - medium
     - No short branches were built. The sw_clk tree reaches its registers at 268.5 to 289.4 ps at SS, and the port budgets follow the tree, so the dequeue port met at SS and FF in run 11 (commit 2578cde): at SS, input setup +1.3 ps (``deq_channel`` to ``deq_ready``) and output setup +15.1 ps (``deq_data``); at FF, grant hold +28.7 ps (``deq_grant`` to the R0 grant register) and output hold +68.6 ps. The grant and ready registers meet hold at FF without hold buffers on the dequeue inputs; the port hold buffers (2,432, 1.04% of cell area, own hold report of run 11) sit on the dequeue outputs and the PCS inputs. The input setup margin at SS is thin.
     - sign-off slack check and own clock and hold reports of run 11
   * - S11
     - Grants while ``deq_ready`` is low with lines committed, the stage at which a line enters the free FIFO, read enables on empty grants and the order of commits were not stated.
     - low
     - The interface document states the outcomes as built, in Requests that meet: a grant while ``deq_ready`` is 0 is looked up like any other, a line is pushed into the free FIFO at the edge after its SRAM read, a grant that reads no line raises no read enable, and lines commit in the order in which they closed.
     - ``queue_full`` for a grant while ``deq_ready`` is 0 because the free FIFO is full: with core_clk held low, such grants get no response and the next answered grant returns the next line. A grant while ``deq_ready`` is 0 that reads a line happens only while a commit count crosses, and every run accepts either outcome for it. The stage of the push into the free FIFO, the read enables and the order of commits across channels show at no port and are covered by the interface document only (each channel's lines in order are checked in every run).
   * - S12
     - The length field's overflow, counters of a truncated packet that later ends with error, the timestamp stage and the lost ring frames after a ring reset are not single outcomes.
     - low
     - The interface document states the outcomes as built: the length saturates at 2,047 words, a truncated packet counts once in TRNC and its later end counts nowhere, the timestamp is taken at the input register's edge, and a ring frame is dropped while ``ring_rst_n`` is low and at the first two ring_clk edges that sample it high.
     - ``line_ends`` for the saturated length (16,381 and 16,373 bytes for xyz = 5, 16,376 otherwise) and for truncated packets that later end good or with error (one status 2 descriptor, TRNC exact, PKTS and ERRS unchanged). Every run for the timestamps: starts k cycles apart differ by exactly k and starts in one cycle are equal. After a reset of all three domains the counter's zero must lie between the third core_clk edge after ``core_rst_n`` rises and the first cycle of input taken. The exact zero edge and the stage at which the timestamp is taken are a constant offset that shows at no port, so they are covered by the interface document only. ``ring`` for the frames after a ring reset: a frame in the input register as ``ring_rst_n`` falls and frames at the first two edges after its release are dropped, and frames from the third edge on leave two cycles after they enter.
   * - S13
     - A cycle with three ends on one channel can move it past two lines: the first end closes the line that its packet's claim kept open, and the third fills the next line. Two lines would close in one cycle, against the rule of one close a channel a cycle.
     - high
     - The first line closes in the cycle and the second at the channel's next pass through C3, which the RTL already did, since the pointer stays past the end of the new current line. The specification states it, with the bound of 8n + 5 segments in n cycles that keeps at most one close owed.
     - ``short_packets``; the line close protocol model checks the bound on every legal link and finds at most 8n + 1 segments and at most one close owed
   * - S14
     - A start on a channel whose packet is still open adds an error close to each start, so 16 such starts fill D0 beyond 17 entries and D1 beyond 7. No outcome of a full descriptor queue was stated.
     - medium
     - Such a start is outside the Interlaken packet rules, and the queue depths are stated for traffic within them. The RTL does not guard a full queue: descriptors not yet written are lost, and an assertion stops simulation. The specification states this as a known limitation. Release 1.2 is to meet the outcome for every input (E2, E3); the guard is not built yet.
     - open (E2, E3)
   * - S15
     - Marks stated only against each fragment's end cannot tell a packet continued into a fragment, which an earlier ignored control word must error, from one started there, which it must not, and a mark after an end could be read as reaching a packet started later.
     - medium
     - A mark reaches only the packets open at the ignored control word: a packet continued into a fragment takes every mark before its end, and one started by a fragment only the marks after its start. The descriptor writer applies the six marks so, the marks before a fragment's start to the packet that the start closes.
     - ``short_packets``
   * - S16
     - Role, open, first and second packet, candidate and slot c were not defined in the specification, and slot c was confused with the descriptor slots.
     - low
     - The implementation plan defines them, and names the fragment outputs after the fragments.
     - the specification's implementation plan
   * - P1
     - The hand-off constraints wrote an output's maximum delay against the
       reference register's early arrival and its minimum delay against the
       late one, while sign-off measures setup from the late arrival and hold
       from the early one. The views thus differed from sign-off by the
       reference's own spread (40.0 ps at SS, 23.8 ps at FF), and counted from
       the reference's arrival without derates they gave the outside 540 ps
       instead of 520 ps. Most of the outputs' miss of 24.9 ps came from this.
     - high
     - Every port delay of both modes counts from the reference's arrival
       without derates, so the outside gets exactly its budget and derates its
       own paths (integration notes).
     - run 14 (outputs -5.3 ps instead of -24.9 ps on release 1.0's layout);
       view tests with the old reference format as bad input
   * - P2
     - The 16 ``deq_ready`` registers capture the worst input path
       (``deq_grant`` and ``deq_channel`` compared for each channel) and also
       launch the ``deq_ready`` outputs, and the arbiter's loop returns to them,
       so no clock arrival helps both sides.
     - medium
     - The split shows their outputs' miss came from hold buffers, not from
       their clock. With those buffers gone the outputs have room, and the
       registers get one BUFx12f per leaf net. A later group (one BUFx4) made
       them the tree's latest sinks (373.1 ps, over 350).
     - runs 14, 15 (15b, 15e, 15f)
   * - P3
     - The port registers are a third of sw_clk's registers (675 of 2,131),
       so a group offset of D moves the reference register, which stands near
       the mean, by about 0.3 D, and gains only about 0.7 D.
     - medium
     - No offset for the port group. The whole sw_clk tree gets buffer stages
       at its root, which move its reference with it (implementation, Clock
       trees).
     - runs 15 and 16
   * - P4
     - In shift mode the outputs' minimum delay counts from scan_clk's
       reference on the core_clk tree, and release 1.0's sw_clk tree ended
       about 30 ps earlier at FF. Every dequeue output carried hold buffers
       (1,290), which cost 77 to 133 ps of setup at SS in func mode. An
       earlier branch for the output registers would widen that gap.
     - high
     - Three BUFx12f stages at the sw_clk root bring its mean arrival to the
       core_clk tree's, and the output paths are left out of the router's hold
       repairs, whose timer reads the reference's late arrival for output hold.
     - runs 14, 15 (15c, 15e) and 16; port report in both modes
   * - P5
     - The output register's own net also starts its scan link. Opening that net to the hold repairs, so that the link gets padded, let the router's output hold check, which reads the reference's late arrival, pad the outputs two or three times over: the hand-off view's output setup fell to +9.4 ps at SS (``deq_data[94]``, three hold buffers).
     - medium
     - Each output path gets one ``BUFx2`` at its register (the repairs may resize it), enough for hold in shift, and its nets are closed to every setup and hold repair; a ``BUFx2`` in front of the scan input takes the link off the path, and the repairs pad the link behind it.
     - runs 24, 25 and 26; port report in both modes
   * - E1
     - The loss within the packet rules overfills D1, not D0. Fourteen or more channels each end a packet at segment 3 of a fresh line and open a one-word packet at segment 4, and then ``pcs_aligned`` falls. Each close lies in a line that already holds an end, so it takes slot 1. The first pair reaches the queues seven cycles after the loss, D1 takes two a cycle and writes one, and holds 8 of its 7 entries six cycles later. The sizing document said that the close-out waits for the queues; it does not.
     - high
     - The close-out closes one open packet a cycle, lowest channel first. Its descriptors follow those of the last input cycle, so a queue holds at most the bound of the packet rules when the close-out begins, and one descriptor in and one written a cycle never make it grow. This is smaller than the plan's close-out that waits on each queue, and gives the same outcome; the derivation is in the derived sizes.
     - ``align_slot1`` (fails on release 1.1's sources with the D1 queue's assertion, passes on ``rtl/``, run 29), ``align_slot0`` and ``align_resets``; descriptor queue protocol model: two closes a cycle overflow D1, one a cycle passes for every link within the packet rules at the model's scale
   * - E2
     - Room reserved for the close of every open packet refuses legal traffic: 16 packets can be open within the rules, and with 7 entries in D1 the eighth channel's one-word packet of the E1 case would be refused where release 1.1 takes it. Depths that avoid it are about 33 and 23 entries with those in flight, some 2,500 flops behind five write ports.
     - high
     - Planned: an error close that finds no room promised in its queue is owed by its channel (one at most) and written when the queue has room, and a start on a channel that owes is refused whole and counted in TRNC. Not built yet.
     - open; ``open_starts`` (starts on open channels at full rate, then legal traffic) fails on ``rtl/`` and on release 1.1's sources and is a listed miss (``make misses``); the protocol model finds the planned owed closes (room promised with the descriptors in flight) overflow on starts on open channels, and its close-out then waits within the packet rules
   * - E3
     - An owed close is in no queue, so the commit rule (a line commits once no queue head is older than its close) does not hold its line back. A channel with an end at segment 3 of a line and an open one-word packet in segments 4 to 7 owes its close, its next claimed segment is in the next line, so the line closes and commits about 8 cycles later while the close waits behind up to 15 others. The switch reads the line with a stale slot 1, and the late write lands on a committed line. A flush has the same hole.
     - high
     - Planned: a line that holds an owed close neither closes nor is flushed until the close is in its queue. Not built yet; the design in ``rtl/`` owes no close.
     - open; protocol model with owed closes and the commit rule, directed case of an owed close in a line that would otherwise flush, and the assertion that no write reaches a committed line
   * - E4
     - Claimed: the ECO's sign-off configuration cannot pass the lock check, since a configuration must include the locked limits of its own name.
     - medium
     - None needed. The lock check passes on ``signoff/ilrx_eco1.toml``, which includes ``signoff/ilrx.limits.toml``.
     - ``signoff run signoff/ilrx_eco1.toml --only lock`` at commit 1aa8ed4: PASS, 0 of 31 locked files missing or changed
   * - E5
     - The ECO's synthesis ran inside a stage that follows release 1.1's routed database, which CI does not build, so the patch, its bench cases, coverage and mutants would run only in the whole sign-off, and a change in ``eco/`` could land with a failing bench.
     - medium
     - The mends are in ``rtl/`` and ``tb/``, which synthesis, the layout and CI take directly: CI runs the lock, design, bench, coverage and mutant checks on them, the flow through placement and the early check.
     - CI on every landing
   * - E6
     - The depths are derived for bursts at least five words apart (BurstShort). Bursts closer than that, outside the packet rules, end packets faster. Sixteen open packets placed as in E1, each then ended by a burst of its channel two a cycle, bring D1 to about 8 by the count of the derived sizes, with no start on an open channel and no alignment loss. The plan's owed closes cover error closes only.
     - medium
     - None yet. A guard must act only when a queue would overflow, since the bench's own traffic places burst control words four words apart and must keep release 1.1's descriptors.
     - open; the protocol model overflows with short bursts at its scale, with and without owed closes
   * - E7
     - The depths bound the backlog that traffic within the packet rules builds, counted over every window of cycles. A descriptor that no link word pays for (an error close of a start on an open channel, or a close owed under E2 and written once its queue has room) adds one to every window that holds it, so a legal burst of ends that follows it can overfill the queue by one. A guard that admits such descriptors while the queue has room is therefore not enough on its own.
     - medium
     - None yet. Either the queues gain as many entries as such descriptors can stand in them at once, or every descriptor, ends included, is guarded against the room left.
     - open; the protocol model with owed closes finds it: an error close takes the room left in D0 and the good ends of the next two cycles overfill it
   * - E8
     - A truncation by a full bank queue at a packet's first data word places the descriptor one word after the burst control word, up to four words before the end that the depth derivation charges (it allows two, for an end in an idle control word). Counted with that allowance the depths would be 18 and 8, one more than built in each queue, within the packet rules. Whether a bank queue can be full at the first word of every packet of such a sequence was not checked.
     - medium
     - None yet. Either the sequence is shown not to occur with the bank queues as built, or each queue gains an entry.
     - open; descriptor queue protocol model with full bank queues at the model's scale (overflow); no bench case yet
   * - F1
     - A cycle that passes two lines (a pass that begins with the pointer at the start of the ahead line while an open packet's last claim is in the current line) and ends a packet whose descriptor lies in the next line: the pass that takes the owed close cleared the end flag of the line that became current, so that line was never flushed and waited for the channel's next packet.
     - high
     - The end flag describes the line that becomes current when an owed close is taken, and every pass that takes one (the maintenance slot and the channel's next fragment) keeps it (write side, Write pointer loop).
     - ``flush_two_lines`` (fails on release 1.1's sources, passes on ``rtl/``, run 29)
   * - F2
     - A second write side reset while an aborted descriptor was in the read pipeline dropped the response, after the owed state had been taken off at R1 and the record of the last delivered line cleared by the first reset: the abort was lost and the switch joined a partial packet to new data.
     - high
     - An abort whose response a reset drops in R1 to R3, also in the cycle of ``write_reset_seen``, is owed again (read side, Reset handshake).
     - ``abort_second_reset`` (fails on release 1.1's sources, passes on ``rtl/``, run 29)
   * - F3
     - A reset of one side during the other side's request and acknowledge handshake cleared its acknowledge a cycle before its request rose, so a queue reset was released for a cycle and Gray crossing values stepped by more than one bit.
     - high
     - The handshake that the line pool protocol model checks: one queue reset synchronizer per data domain on the AND of both resets, and levels that fall together and only rise (read side, Reset handshake).
     - ``reset_overlap`` (the design's two Gray step assertions; fails on release 1.1's sources, passes on ``rtl/``, run 29); line pool protocol model
   * - F4
     - A grant was checked against the spare lines by its slot, not by its rank among the cycle's grants, so a second fragment needed two spare lines, a third three and the maintenance slot four; and with no ahead line the pointer could advance only 8 segments even in a pass that took a line. A packet over every free line was truncated one line early.
     - medium
     - Each grant is checked against the spares at its rank, and a pass that takes a line may reach into it with or without an ahead line (write side, Write pointer loop).
     - ``spare_rank``, ``same_cycle_line`` (each fails on release 1.1's sources and passes on ``rtl/``, run 29)
   * - F5
     - ALIGN counted a fall of pcs_aligned inside the close-out, where no input is taken.
     - low
     - Alignment is sampled only in cycles that take input, not in halted ones.
     - ``align_halted`` (fails on release 1.1's sources, passes on ``rtl/``, run 29)
   * - F6
     - The global-route stage's repairs ran without the dont-use list and placed barred masters.
     - medium
     - The stage applies the list as every other stage does; the cell report fails on a barred master.
     - cell report test case ``barred``; run 23's cell report
   * - F7
     - The hold report counted only the hold repairs' buffers and left out delay cells that an ECO adds.
     - low
     - The report counts every cell added for hold, by origin and cause.
     - hold report test case ``origin``
   * - F8
     - A line cap lowered while traffic runs reached the grant in the cycle it arrived, while the room for a grant that the pointer loop reads had been registered from the cap of the cycle before. In that cycle a pass without an ahead line reached into a line that the grant then refused, and its words were written into the line that the line map still named as the channel's ahead line: a word came back inside a later packet of the channel, or a descriptor was delivered twice. Release 1.1 has the same split on its third-line path only, which no traffic within the packet rules reaches.
     - high
     - The line pool registers the caps once more, and the grant and the room for a grant compare with the same registered cap in every cycle. A new cap applies one core_clk cycle later (write side, Write pointer loop).
     - ``cap_lowered`` (fails on release 1.2's sources, passes on ``rtl/``, run 29)
