Write side
==========

The write side (``ilrx_write``) runs on the core_clk tree. It takes eight words
a cycle from the PCS, decodes the control words, places the data of the 16
channels in their queue lines, writes the eight data banks and the two
descriptor SRAMs through falling-edge launch registers, and keeps the line pool
(free list, line table and commit counts), XOFF and the event counters. Its
ports are those given for ``ilrx_write`` in the ILRX specification (Module
interfaces). The only parameter is WQ_DEPTH, the entries of each bank write
queue (default 4).

=======================  ========================================================
module                   contents
=======================  ========================================================
``ilrx_write``           pipeline registers between the units, timestamp, resets
``ilrx_decoder``         C0 input register and C1 decoder
``ilrx_burst_plan``      C2 planning of the channels and fragments of a cycle
``ilrx_burst_tracker``   C3 write pointer loop, line closing, flush, close-out
``ilrx_crossbar``        C4 bank admission and rotation of the words onto banks
``ilrx_bank_queue``      one bank write queue and its launch register (8 of them)
``ilrx_desc_writer``     C5 packet state, descriptors and close records
``ilrx_desc_queue``      one descriptor write queue and its launch register (2)
``ilrx_line_pool``       free list, line map, line table, commit counts
``ilrx_xoff``            XOFF hysteresis per channel and for the pool
``ilrx_counters``        PKTS, TRNC, ERRS and ALIGN
=======================  ========================================================

Pipeline
--------

Edges are counted from the rising edge at which the input register captures a
PCS cycle (edge 0).

======  ==============  ==========================================================
stage   registered at   work
======  ==============  ==========================================================
C0      edge 0          ``pcs_*`` into the input register, with no logic in front
C1      edge 1          the first two accepted burst control words, the three
                        fragments (a, b and c), the control word that closes each,
                        and the error marks of ignored control words
C2      edge 2          each channel of the cycle becomes a role (at most three),
                        with its fragments in link order and the segment amounts
                        that its packets can claim
C3      edge 3          write pointer, reservation, line crossing, refusal at start,
                        line truncation, line close, flush and allocation per role
C4      edge 4          bank admission, rotation and insertion into the bank write
                        queues
launch  edge 4.5        the head of each non-empty bank queue enters its
                        falling-edge register
C5      edge 5          descriptors into the two descriptor queues, close records
======  ==============  ==========================================================

C2 exists for timing. It turns the decoded cycle into per-role inputs of the
pointer loop, so that C3 holds only the loop itself.

Write latency
~~~~~~~~~~~~~

A data word is written at edge 5 + w, where w is the number of words ahead of
it in its bank queue.

=========  ===============================================================
edge       step
=========  ===============================================================
0          input register
1          decoder register
2          plan register
3          write pointer and slot results
4          the word enters its bank write queue
4.5        the queue head enters the falling-edge register (w = 0)
5 + w      SRAM write
=========  ===============================================================

A queue holds at most min(WQ_DEPTH, 4) words including its head and writes one
a cycle, so w is at most 3 and every data word is written at edge 8 or
earlier, 8 core cycles after the input register took it. Counted from the
edge at which the PCS launches the word, as in the ILRX derived sizes, the
bound is 9. WQ_DEPTH 5 and 6 are accepted and act as 4, since a fifth entry
would be written after the bound. WQ_DEPTH 3 gives a bound of 7 (8 from the
PCS edge), but it truncates packets in the in-step and workload traffic of the
testbench.

Channel state
-------------

=====================  =======================  ========================================
state                  unit                     meaning
=====================  =======================  ========================================
write pointer          burst tracker            17-bit thermometer over the current and
                                                ahead line (0 to 16 segments)
reservation end        burst tracker            end of the four segments of the open
                                                packet, same code
open, ahead, end seen  burst tracker            open packet, ahead line held, a
                                                descriptor in the current line
idle count             burst tracker            10 bits, cycles without a burst control
                                                word, data word or end of the channel,
                                                and without a cycle taken while its
                                                burst is open
drop                   crossbar                 the open packet lost a word to a full
                                                bank queue
packet state           descriptor writer        pending, start line and segment,
                                                timestamp, words (11 bits, saturating),
                                                errored
line ends              descriptor writer        ends so far in the current and ahead
                                                line, continue bits
line map, lines used   line pool                current line, ahead line, lines in use
commit                 line pool                commit count, Gray copy, commits owed
XOFF                   XOFF                     channel hysteresis state
=====================  =======================  ========================================

Write pointer loop
------------------

A position counts segments from the start of the channel's current line: 0
to 7 in the current line, 8 to 15 in the ahead line and 16 to 23 in a line
granted in the same cycle. Positions are thermometer codes (bit q set when the
position exceeds q), so that adding one of the few amounts that C2 provides is
a shift and an OR, and the larger of two positions is their OR.

Up to three fragments of one channel in a cycle are chained in one role. C2
computes, for each role, the segments that its open packet writes, the claim of
each packet started in the cycle (four segments or its words, whichever is
more) and their sums, each as a one-hot amount. C3 forms every candidate
position (pointer plus amount, reservation end plus amount) at once and
selects among them with the refusal and truncation bits of the packets. The
state of the three role channels is read in C2 from the state registers, and
the results of the previous cycle replace it where the channel was just
updated, so that a channel may have words in every cycle.

Each fragment can end the packet of its own burst, so a role can end its open
packet and its first packet, and roles a and b, which own two starting
fragments, also their second. A second packet that ends is given its claim in
place of its words, so its candidate is the one already formed for a second
packet that stays open, and the role is left with no open packet. The bits that
say which packets end are C2 registers. The loop gains one AND term in the open
bit of a second packet, and the end bit of role c's first packet, which was a
constant 0, becomes a register.

A cycle with three ends can move a channel past two lines. The pointer is
shifted by one line, the first line is closed, and the pointer stays past the
end of the new current line, so the second line is closed at the channel's
next pass through C3, by its role or by the maintenance slot. No other state
records the owed close. The end flag then describes the line after the one
closed, which becomes current when the owed close is taken, so that the pass
that takes it keeps the ends of that line and a later flush finds them.

A packet that starts where its four reserved segments need a line that the
channel does not hold is refused. A word that needs such a line truncates its
packet, and the pointer stops at the end of the last line held. A line taken in
the same cycle counts as held when a spare line is ready and the channel's
lines in use, as counted a cycle earlier, are at least three below its line
cap; the pointer may then reach into that line, with or without an ahead line
held. The cycle's grants are ranked: roles without an ahead line first, then
roles that close into their ahead line, then the maintenance slot, each group
in role order. A spare line is ready for a grant when the free list offers
more spare lines than the grants ranked before it. In the pointer loop a role
counts every valid role of a rank before its own, so that the line pool's
counts stay off the loop; the final grants count the grants made before them,
and the maintenance slot's counts every role that may close into its ahead
line. The register file sends a line cap of 3 or more. The line pool registers
the caps once more and compares every grant with that register. The room for a
grant that the pointer loop reads is registered from the caps as they arrive,
so the loop and the grant read the same cap in every cycle, also in the cycle
in which a new cap applies. When the pointer leaves the current line, and
no open packet has its last claimed segment in it, the line is closed and the
ahead line becomes current. The pointer alone moves the current line: a
reservation that reaches into the ahead line while its packet is open leaves
it in place, and the pointer moves to the end of the reservation when the
packet ends. A flush applies only while the pointer is inside the current
line. The close waits while the channel holds no next line, and the
maintenance slot of C3 records it later. The maintenance slot also serves one
idle channel a cycle for a flush or for the allocation of its ahead line,
lowest channel first.

Bank write queues and admission
-------------------------------

The bank space check is made in C4, against the occupancy of the queue in
that cycle, and is not part of the pointer loop. Each queue holds
min(WQ_DEPTH, 4) entries, takes up to three words a cycle (one per fragment)
and writes its head once a cycle. Its room in a cycle is the capacity minus
its occupancy, plus one when it is not empty, since the head leaves as the new
words enter.

The admission rule is as follows.

- Each fragment that covers a bank claims the next entry of that bank's queue
  in fragment order, whether its word is admitted or not. The claim rank of a
  word is the number of earlier fragments of the cycle that cover its bank.
- A word is admitted when its claim rank is below the room of its bank and
  every earlier word of its packet was admitted.
- A claimed entry whose word is not admitted stays empty and is passed over
  when it reaches the head.

The first word of a packet that is not admitted truncates the packet. The
descriptor (status 2, length the bytes written) is placed at once in the line
of the packet's last claimed segment at that point, and the rest of the packet
is dropped. The pointer loop has already advanced over the words of the cycle
and does not learn of the drop, so every later word of the packet, up to its
end, still advances the channel's pointer. The next packet starts after the
last data word received, not after the last word written. The rule keeps
every queue within its capacity and adds nothing to the pointer loop.

Descriptors
-----------

The descriptor writer processes the fragments of a cycle in link order, with
the packet state of a channel passed from one fragment to the next. It forms up
to five descriptors a cycle: the end or truncation of fragment a, and the error
close and the end or truncation of fragments b and c. An end and a truncation
of one fragment share a descriptor, since a truncated packet takes no end. The
slot of a descriptor is the number of ends already in its line. Slot 0
descriptors go to the D0 queue and slot 1 descriptors to the D1 queue. Each
queue takes all five in one cycle and writes one a cycle through its
falling-edge register.

The queues hold 17 (D0) and 7 (D1) entries, the largest backlogs of any legal
link sequence as counted in the ILRX derived sizes (Descriptor write-queue
depth). The runs of the ILRX testbench reach 10 and 4.

An end with eop_format 1xyz has the length 8(n - 1) + xyz for n words written
(xyz = 0 counts 8), also when the packet is marked errored. Every other close
(an error end, an error close, a close-out) counts 8n. A packet that is
truncated at its first word gets a descriptor of length 0. The timestamp is
the number of core cycles since the core reset at the cycle in which the start
of packet was decoded (C1).

Closing and commit
------------------

A close decided in C3 is registered at edge 3. The descriptor writer adds the
line's end count and continue bit and passes the close record at edge 5. The
line table entry (next line, ends, continue) is written at edge 6, and the
close enters a 16-entry close queue with its cycle stamp and channel. The
oldest close is ready when it is four cycles old, which covers the longest wait
of a data word in its bank queue, and when neither descriptor queue holds a
descriptor that entered at or before it. A ready close raises the channel's
commit count by one, and ``commit_gray`` shows the new count at edge 11 at the
earliest (8 edges after the close was decided). A channel gains at most one
commit a cycle, so its Gray count changes in one bit. The unit testbench sees
8 edges from close to commit for every line of its one-channel and
16-channel traffic.

A line that holds a packet end, whose channel has no open packet and has been
idle for FLUSH cycles, is flushed: it closes as soon as the next line is held,
and the channel's next packet starts at segment c mod 8 of that line.

Free list
~~~~~~~~~

The free list is a bitmap of the 128 lines with a registered summary per group
of 16 lines. Each cycle the lowest and the highest free line move through a
four-entry staging register into eight spare lines, from which up to four
grants a cycle are taken (three roles and the maintenance slot). Lines 32 to 127
are free after a reset. ``free_pop`` is 1 in every cycle out of reset, and a
freed line enters the bitmap one cycle after it leaves the FIFO.

Errors, alignment loss and resets
---------------------------------

A control word with a CRC error, or the third or later burst control word of
its cycle (counted whether or not its CRC failed), is ignored. Idle control
words are never counted. Every open packet is marked errored, data words are
discarded until the next accepted control word, and the current burst stays
open, so that the next accepted end of packet ends its packet.

Fragment a is closed by the first accepted control word of the cycle, and
fragments b and c by the first accepted control word after their own burst
control word. The decoder gives six marks, in link order: an ignored control
word before and after the closing word of fragment a, of b and of c. The
descriptor writer applies each mark to the packets open at it. A packet
continued into a fragment takes the marks from the start of the cycle, or from
the end of its channel's earlier fragment, up to its end, and a packet started
by a fragment takes only the marks after its start.

A burst control word of a channel whose enable is 0 takes fragment b or c with
no words, marked disabled in C1. C2 treats it as a start of packet that opens
none: the channel's open packet is closed with error through the error close
of a start, the role's phase becomes dropped, so that later words of the
channel are discarded, and no reservation is made. A burst of channel 16 or
above takes no fragment.

``pcs_aligned`` is registered in every cycle, whatever ``pcs_valid``. A loss is
counted only after a cycle whose input was taken, so alignment is not watched
before the first configuration. On an alignment loss the decoder stops taking
input. C3 closes the open packets one a cycle, lowest channel first, with the
pick made a cycle ahead, so that no descriptor queue grows during the
close-out (release 1.1 closed two a cycle). Input is taken again from the
first aligned cycle after the last close, and a burst then needs a burst
control word with sop = 1.

Queue state is cleared by ``rst`` or ``queue_rst``, registered once. Open
packets are dropped with no descriptor, and the input is ignored while
``queue_rst`` is 1 or ``cfg_ready`` is 0. The counters and the timestamp are
cleared by ``rst`` alone. The line table has no reset, since the read side
reads only entries of committed lines.

XOFF and counters
-----------------

``xoff[c]`` is set when channel c's lines in use reach CHAN_c.xoff and cleared
when they fall to CHAN_c.xon or below. All bits are set while the free list
holds fewer than POOL.pool_xoff lines, until it holds POOL.pool_xon or more,
and a bit is set while its channel is disabled. Setting wins where the set and
the clear condition hold together. The register file sends a pool_xon of 96 or
less. ``xoff`` is all ones while the queue state is in reset or no
configuration has arrived. The counters wrap at 16 bits. PKTS counts good descriptors, ERRS error descriptors, TRNC truncated
descriptors and refused packets, and ALIGN alignment losses. The events of a
cycle are registered before they are added.

Assertions
----------

====================================================  ===================
property                                              module
====================================================  ===================
a data word is written 8 cycles or fewer after C0     bank queue
no word enters a queue beyond its room                bank queue
no descriptor queue overflows                         descriptor queue
no line receives a third packet end                   descriptor writer
commit count rises by at most one a cycle, in one     line pool
Gray bit, and never passes the lines closed
no data or descriptor write to a committed line       line pool
no close queue overflow                               line pool
a word beyond the ahead line has its line granted     burst tracker
====================================================  ===================

Rules where the specification is open or the model differs
-----------------------------------------------------------

- After a truncation by a full bank queue the reference model starts the next
  packet after the last word written, where the write side and the
  specification take the last word received (see Bank write queues and
  admission).
- The free list hands out the lowest and highest free lines, not the oldest.
- An ignored control word leaves the current burst open.
- The alignment close-out is not slowed by the descriptor queues, and needs
  not be: it adds one descriptor a cycle, which the queue of its slot writes in
  the same cycle. Release 1.1 added two a cycle, which overfills D1 when every
  close takes slot 1 (see the derived sizes).
- A descriptor queue is not guarded against overfilling. Starts on channels
  whose packets are still open, bursts of disabled channels and bursts shorter
  than BurstShort, all outside the packet rules, can overfill a queue, and
  descriptors not yet written are then lost. The queue's assertion stops a
  simulation, and the reference model drops such a descriptor with its packet.
- A burst with no data word, outside the packet rules, ends its packet with a
  descriptor of length 0, where the reference model writes none.

Results
-------

The write side is free of Verilator lint warnings with ``-Wall`` for
WQ_DEPTH 3, 4 and 6, and reads in Yosys (read_slang) with no problem found by
``check``. A unit testbench outside the repository checks single and multiple
channels, line crossing, line cap refusal and truncation, flush, alignment
loss, CRC errors, the third-event rule, queue reset and XOFF (14 scenarios,
all passing). The ILRX testbench, run with seeds 1 to 12, then passed eleven of
its twelve runs. The ``bank_overflow`` run failed at the start of the first
packet after a bank truncation, where the testbench still expected the next
start after the last word written.

Synthesis of ``ilrx_write`` alone against the SS libraries (LVT and RVT) with
the core_clk period of 833.3 ps and 25 ps uncertainty gives the following.

=================================  ====================
figure                             value
=================================  ====================
cells                              83,537
registers                          14,202
cell area                          9,904 um2
setup slack, layout estimate       1 ps
=================================  ====================

The timing is met only by the synthesis estimate and with no margin, where
about 100 ps were aimed at. The latest paths run through C3, from the close-out
picks to the early read of the role state and from the bypass of the previous
results to the slot results. Four-state simulation, gate-level simulation,
layout and the equivalence check have not been run on the write side alone.

Three ends a cycle
~~~~~~~~~~~~~~~~~~

The change that counts only burst control words and gives each fragment its
own end was run as follows, on the uncommitted working copy and, for the
figures before it, on the RTL as frozen, in the same session.

The ILRX testbench passed eleven of its twelve runs. The ``align_crc`` run
failed in its three-events case, whose cycle ``B3s d B5s(end) d B6s(end) d d
I(end)`` has its idle end at word 7 accepted now, since only burst control
words count. Channel 5's packet then ends there with error and 2 bytes, where
the run still expects the end of the next cycle and 8 bytes. The reference
model gives 2 bytes for the same cycle. A harness outside the repository
drove ``ilrx_write`` with the reference model's case files, with cases of the
change (three ends on one, two and three channels, ignored control words
before and after each end, third burst control words, two lines passed by one
channel in a cycle) and with 80 random sequences of short packets, and
compared the descriptors with the reference model. They agreed, with the
assertions on, except for the burst with no data word listed above. The reference
model tests pass (56).

=================================  =====================  =====================
figure                             RTL as frozen          with the change
=================================  =====================  =====================
synthesized cells                  100,535                100,921
registers                          19,614                 19,682
core_clk setup slack, placement    -74.2 ps               -50.2 ps
worst pointer loop path            +27.7 ps               +43.6 ps
worst grant path                   +22.2 ps               -11.9 ps
=================================  =====================  =====================

The worst core_clk paths remain those from the start amounts of fragment c in
C2 to its start segment in C3 (-50.2 and -49.3 ps). The grant path runs
from ``r_grant`` through the line pool's spare count back to ``r_grant``, and
ends in an undersized gate left by placement repair (138 ps slew). The placed
design passes ``make check-timing``, and the equivalence check proves the
placed netlist equal to the sources. Clock trees, routing, gate-level
simulation and the mutants have not been run on the change.
