ILRX specification
==================

ILRX is the receive segment splitter of one 600G Interlaken host port of the
switch. It takes eight 8-byte words per core_clk cycle from the PCS, sorts the
bursts of 16 channels into per-channel queues in a shared buffer of ten
1R1W 128x64 SRAMs, and hands one 64-byte line with its packet descriptors to
the switch per sw_clk cycle. Ports, formats and registers are given in the
interface document (interface.rst). This document gives the behaviour, the
main sizes and the implementation plan.

Clocks and modes
----------------

===========  ==========  ===========================  ================================================
clock        period      uncertainty setup / hold     contents
===========  ==========  ===========================  ================================================
core_clk     833.3 ps    25.0 / 10 ps                 input, decoder, burst tracker, crossbar, write
                                                      queues, descriptor writer, line pool, XOFF,
                                                      SRAM write ports, counters
sw_clk       800 ps      24.0 / 10 ps                 dequeue pipeline, SRAM read ports
ring_clk     5 ns        150 / 10 ps                  ring node, register file
scan_clk     10 ns       300 / 10 ps                  every flop in shift mode
===========  ==========  ===========================  ================================================

The functional clocks are asynchronous to each other. In mode ``func``
``scan_mode`` = 0. In mode ``shift`` ``scan_mode`` = 1 and ``scan_en`` = 1; a
clock mux at the root of each functional tree then selects scan_clk.

Buffer organisation
-------------------

The buffer holds 128 lines of 64 bytes. Line L is address L of the eight data
SRAMs, and segment s of the line (bytes 8s to 8s+7) is held in data bank s.
Each line has two descriptor slots at address L, slot 0 in descriptor SRAM D0
and slot 1 in D1.

Each channel's queue is a chain of lines, in the manner of the buffer-fill
receive mode of the 1394 Open Host Controller Interface (Asynchronous Receive,
"BufferFill Mode" and "BufferFill Mode (3)"): packets are packed back to back
at segment granularity, a packet may cross any number of line boundaries, and
when no buffer is left the rest of the packet is dropped. A line table in
flops holds for each line the next line of its chain (7 bits), the number of
packet ends in it (2 bits) and whether a packet continues into the next line
(1 bit).

Lines that no channel holds are kept in a free list on the write side. Every
channel holds a current line, into which it writes, and one line allocated
ahead, into which its data crosses. A channel takes a line from the free list
only while its lines in use (every line from its oldest unread line to its
ahead line) are below its line cap and the free list is not empty. After a
reset channel c holds line c as its current line and line 16 + c as its ahead
line, and the free list holds lines 32 to 127.

Input decoding
--------------

A cycle with ``pcs_valid`` = 1 carries eight words, word 0 first. Control
words divide the cycle into fragments: runs of data words between control
words. The transmitter keeps at least 32 bytes (BurstShort) of data words and
idle control words between two burst control words, so burst control words are
at least five words apart. A packet of one to three data words ends in an idle
control word, and idle control words without an end pad the rest of the gap.
Each burst carries at least one data word and ends its packet at most once, in
the control word after its last data word.

A cycle holds the burst open at word 0 and the bursts opened by its own burst
control words. Each packet end closes one of these bursts, so a cycle holds at
most three ends. Three ends need the second burst control word at word 5 at the
latest, to leave a data word and an end after it, so the first is at word 0 and
carries the end of the burst open before it.

===========================================  ====  ============================
item in one cycle                            most  words of the example
===========================================  ====  ============================
burst control words                          2     0, 5
idle control words that carry an end         2     4, 7
packet starts                                2     0, 5
packet ends                                  3     0, 4, 7
control words that carry a start or an end   4     0, 4, 5, 7
===========================================  ====  ============================

The example is the cycle ``B(end, start) d d d I(end) B(start) d I(end)``, and
it reaches every maximum at once. Three idle ends would need burst control
words at words 1 and 6 and an end at word 8. The write side takes every item
of a legal cycle in link order. Only burst control words are counted: the third
and later burst control word of a cycle is outside the rules and has the one
outcome of rule 1 below. Idle control words are never counted, and an end that
finds no open burst is ignored, so a cycle never presents more than three ends.

A control word is processed in link order:

1. If its ``pcs_crc_err`` bit is 1, or it is the third or later burst control
   word of its cycle (counted whether or not its CRC failed), its fields are
   ignored, every open packet of every channel is marked errored, and data
   words are discarded until the next control word that is accepted. The
   current burst stays open.
2. Otherwise a nonzero eop_format ends the open packet of the current burst's
   channel. eop_format 0001 ends it with error. 1xyz ends it good (unless it
   is already marked errored or truncated) and sets the byte count of its last
   data word.
3. A burst control word then opens a burst of its channel. With sop = 1 a new
   packet starts; an open packet of that channel is first closed with error.
   With sop = 0 the burst continues the open packet; if none is open, the
   burst's data is discarded. A channel of 16 or more discards the burst's
   data and starts no packet. A burst control word of a channel whose enable
   is 0 discards the burst's data, starts no packet, and closes that
   channel's open packet with error. Enable is sampled when the burst control
   word is accepted.

An end of packet is ignored when no burst is open or the burst's channel has
no open packet. A truncated packet already has its descriptor: its end of
packet, a new start on its channel, an alignment loss or a CRC error writes no
second one. eop_format 0010 to 0111 ends the packet with error. An end with
eop_format 1xyz counts 8(n - 1) + xyz bytes for n words written (xyz = 000
counts 8), also when the packet is marked errored, and every other close
counts 8n.

Data words belong to the burst opened by the last accepted burst control
word, and are discarded when no burst is open. An idle control word closes the
current burst.

Packets and buffer space
------------------------

A packet claims at least four segments of buffer space. When a packet starts
at segment position P (line and segment) of its channel, the four segments
from P are reserved. Its data words are written to consecutive segments from
P. When it ends, the channel's next packet starts at the larger of P + 4 and
the segment after its last data word. Segments that are reserved and not
written are left unwritten.

A packet's descriptor is written to the line that holds its last claimed
segment (the last reserved or written segment). Since ends in one line are at
least four segments apart, a line holds at most two descriptors: the first
end takes slot 0 and the second slot 1. Every packet that has at least one
byte in the buffer gets exactly one descriptor.

A packet is refused at its start, and counted in the channel's TRNC counter
with no descriptor, when its four reserved segments need the ahead line and
the channel holds none. A line taken from the free list in the same cycle
counts as held when a spare line is ready and the channel's lines in use,
counted a cycle earlier, are at least three below its line cap.

A packet is truncated when one of its data words finds no space: the word
crosses into the next line and the channel holds no ahead line, or its bank
write queue is full. That word and the rest of the packet are dropped, the
packet's descriptor has status 2, its length counts the bytes written, and it
takes its slot at once in the line of the packet's last claimed segment. A
packet truncated at its first word gets a descriptor of length 0.

Bank-queue admission is decided after the write-pointer update (see the write
side document). On a truncation by a full bank queue, each later data word of
the packet still passes the pointer update and keeps its segment claimed and
unwritten, up to the packet's end. The channel's next packet then starts at the
larger of P + 4 and the segment after the last data word received, as if no
word had been dropped. A dropped word that needs a line the channel does not
hold stops the pointer at the end of the last line held, as a line truncation
does, and writes no second descriptor.

Write-side events at one position follow link order. The starts, ends and
error closes of one channel in one cycle are applied in link order, each as if
one cycle after the one before it.

Lane alignment loss
-------------------

``pcs_aligned`` is sampled in every cycle in which the write side takes input,
with ``pcs_valid`` 1 or 0. When it is 0 after being 1, the write side counts
one alignment loss, discards input, and closes every open packet with an error
descriptor, one a cycle, lowest channel first. Input is taken again from the
first cycle with ``pcs_aligned`` = 1 after the last close, and a burst then
needs a burst control word with sop = 1.

The close-out's descriptors reach the descriptor queues after those of the last
input cycle, and each queue writes one descriptor a cycle, so a close-out never
makes a queue grow, whatever the queues hold when it begins and whichever slot
each close takes. With n open packets the closes take n cycles (at most 16),
and input is taken again at the earliest in the (n + 4)th cycle after the
first one sampled with ``pcs_aligned`` = 0 (the reference model's rule, read
from the RTL; the bench checks the traffic after a loss, not this cycle).
Release 1.1 closed two a cycle whatever the queues held: open packets whose
closes all take slot 1 (fourteen or more channels, each with an end at segment
3 of a line and a one-word packet open at segment 4) overfill the 7-entry D1
queue, and descriptors are then lost. This is a known fault of releases 1.0 and
1.1.

Descriptor queues
-----------------

Every packet with a byte in the buffer gets exactly one descriptor, in the
slot that the ends before it in its line give, and no descriptor is written
over another. Every line comes back to the free list after the read side has
read it. A start that the write side refuses writes no byte and counts in
TRNC. Traffic within the packet rules, with any alignment loss, meets this
with the depths of the derived sizes, and gives exactly the descriptors of
release 1.1. A start on a channel whose packet is still open, a burst of a
disabled channel that closes an open packet, and bursts shorter than
BurstShort can still overfill a queue, so for such input this outcome is not
met in release 1.2 (see Derived sizes).

Closing, flushing and committing lines
--------------------------------------

A channel's current line is the line of its next claimed segment: the segment
that its next data word takes while a packet is open, or the one at which its
next packet starts. The ahead line becomes current, and the next line is
taken, when the current line closes. While the pointer stands at the start of
the ahead line and an open packet's last claimed segment is still in the
current line, the channel holds no line after the ahead line, so a start that
needs one is taken only under the same-cycle rule. A reservation that reaches
into a later line while its packet is open does not move the current line.

A line is closed when no later event of its channel can place anything in it:
the channel's next claimed segment lies in a later line, and no open packet has
its last claimed segment in the line. The rule is applied after every data
word, packet end, truncation, error close and allocation of the channel. A
line is closed only while its channel holds an ahead line, because the line's
next pointer is written when that line is allocated. A line that meets the
rule without one stays open until the allocation. It is then no longer current
and takes no flush, since the channel's next claimed segment lies beyond it.
After the queue reset, the next line of line c (c below 16) is 16 + c.

A current line that holds at least one packet end, or the end of a truncated
packet, and whose channel has no open packet, is also closed when the channel has been idle for the flush
interval (FLUSH, default 256 core_clk cycles). The rest of the line is left
unused, and the channel's next packet starts in its ahead line at segment
c mod 8, as after reset. A flush waits while the channel holds no ahead line.
The flush takes the maintenance slot, one channel a cycle, lowest first: it
closes the line FLUSH + 3 to FLUSH + 3 + n core_clk cycles after the cycle of
the channel's last event (its burst control word, data word or end, or a cycle
taken while its burst is open), counted at the same pipeline stage, where n is
the number of channels that wait for the maintenance slot at the same time; a
start in that time may find the line flushed or not. The maintenance slot is
not served while an alignment close-out runs, so a flush that falls due then
comes after the last close.
A line is never closed inside a packet for idleness, and a truncated packet
counts as open until its end.

A closed line is committed once all its data and descriptor writes have
reached their SRAMs. Each channel keeps a count of committed lines, which
rises by one for each committed line and crosses to the read side in Gray
code. A channel closes at most one line a cycle. A cycle with three ends can
move a channel past two lines, for example when the first end closes a line
that its packet's claim kept open and the last end fills the next line. A
cycle that begins with the pointer at the start of the ahead line while an
open packet's last claimed segment is in the current line can too, for example
``d d d d d B(end, start) d I(end)``. The
first line is then closed in that cycle and the second at the channel's next
pass through C3: in the next cycle when the channel has a fragment there,
otherwise when the maintenance slot takes it. Nothing can be placed in the
second line meanwhile, since the channel's pointer is already past it. Within the packet rules every data word takes
one segment and every packet costs at least five link words for its four
claimed segments, so a channel's pointer advances at most 8n + 5 segments in
any n cycles (the 5 for a claim begun before them and a packet that ends early
in their last cycle). The pointer therefore stays within the current and ahead
lines after each pass, and at most one close is owed at a time.

Read side
---------

The switch grants one channel per sw_clk cycle. A grant sampled at rising
edge n is answered after rising edge n + 4, so the response stands on the
outputs during the cycle that the switch samples at edge n + 5 (dequeue latency
4 cycles, within the bound of 5). The read side answers with the oldest
committed, unread line of the channel: ``deq_valid`` = 1, the line number and
its data, and the descriptors of its slots below the line's end count. A grant
of a channel with nothing committed gives no response. Back-to-back grants of
one channel read consecutive lines. After its read a line returns to the write
side's free list through an asynchronous FIFO of line and channel numbers
(16 entries, one taken a core_clk cycle).

``deq_ready[c]`` is 1 when channel c has a committed unread line or an aborted
descriptor waiting, counted after every grant already sampled, including the
grant sampled at the pins by the same edge that registers ``deq_ready``. The
switch grants combinationally from ``deq_ready``, so a grant of a ready channel
is always answered. ``deq_ready`` is 0 while the free FIFO holds 12 or more
entries, which leaves room for the lines of every grant in flight.

XOFF
----

``xoff[c]`` is set when channel c's lines in use reach CHAN_c.xoff, and cleared
when they fall to CHAN_c.xon or below. All sixteen bits are also asserted while
the free list holds fewer than POOL.pool_xoff lines, until it holds POOL.pool_xon
or more; and while channel c's enable is 0, while the write side is in reset
and until its first configuration arrives. Where the conditions to set and to
clear a bit hold in the same cycle (an xon at or above its xoff, or a pool_xon
below pool_xoff), the bit is set.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and released
through a two-flop reset synchronizer. Each data domain also has a queue reset
synchronizer on the AND of core_rst_n and sw_rst_n. The flops of the
synchronizers and the two levels of each side of the queue reset handshake
have asynchronous resets; all other flops have synchronous resets or none. In
``shift`` the synchronizers are bypassed by ``scan_mode``.

The queue state of both data domains (line table, free list, channel state,
commit counts, read pointers, free FIFO) is held in reset while either data
domain is in reset, and released only after both sides have acknowledged,
through synchronized levels, that their own queue state is clear. Either reset
holds both sides at once; after both resets end, each side clears its queue
state, raises its level, and runs once it sees both levels, so that neither
side reads state that the other is clearing. A reset pulse of one cycle runs
the whole handshake, and a reset during it restarts it. The sequence and its
timing are given in the read side document.
Neither side takes a transfer before the handshake ends: pcs input is ignored
and ``xoff`` is all ones, and ``deq_ready`` and responses are 0.

After a reset of the write side alone, the read side answers the next grant of
each channel whose last delivered line continued into a packet with one
aborted descriptor (``deq_valid`` = 0, ``deq_desc_valid``
= 01, status 3). ``deq_ready`` of such a channel is 1 until that grant.
The read side records, per channel, the line table continue bit of each line
it delivers, and this record survives the queue reset, since the line itself
may be reused by then. The record is cleared when the abort becomes owed; an
abort still owed at a further write side reset stays owed, and one already
given is not owed again until a line with its continue bit set is delivered.

After a reset of the read side alone, the write side drops every open packet
without a descriptor; the rest of such a packet is discarded until the next
start. A packet counts when its descriptor is formed; at a read side reset, a
packet whose descriptor is formed before the write side holds is counted
although the reset clears its line, and the others are dropped uncounted.

A ring reset restores the register reset values and ends with a forced
configuration transfer. A core reset also ends with a configuration transfer
that the write side requests; the write side takes traffic only after it.
Counters are cleared by the core reset. A ring reset also clears the ring
side's copy of the counters, so a counter reads 0 until the first copy after
the reset, within 12 ring_clk cycles of ring_rst_n rising.

Derived sizes
-------------

The sizes below are derived in the derived sizes document from the reference
model, and the latencies are counted edge by edge in the write side and read
side documents.

==============================  ===========================================================
size                            value
==============================  ===========================================================
bank write queue (WQ_DEPTH)     4 entries. Three words can reach one bank in a cycle, and
                                sixteen channels in step with 96-byte packets from reset
                                reach four.
traffic that overflows a bank   bursts of several channels whose write pointers stand on or
queue                           near one segment, for example channel c receiving one packet
                                of 64 + 8((8 - c) mod 8) bytes, then channels 0 to 15 in
                                turn receiving 65-byte packets at full rate. It ends in
                                truncation as stated above.
descriptor write queues         17 entries for slot 0 and 7 for slot 1, from the worst
                                sequence within the Interlaken packet rules, which
                                includes packets that end in idle control words. An
                                alignment close-out adds one descriptor a cycle and needs
                                no further depth. Starts on channels whose packets are
                                still open, bursts of disabled channels and bursts shorter
                                than BurstShort lie outside the derivation, and a
                                sequence of them can overfill a queue. The write side
                                does not guard against it: the queue's tail passes its
                                head, descriptors not yet written are lost, and the lines
                                concerned are undefined (known limitation, open in
                                release 1.2).
line round trip                 16 to 18 core cycles from close to the free list, 8 of them
                                from close to commit; one channel at full rate needs 20
                                lines, 21 when the switch grants on deq_ready
line cap, XOFF, XON             48, 36 and 28 lines; POOL 24 and 48 free lines. XOFF is 15
                                lines above one channel at full rate. A channel reaches 45
                                lines after XOFF, and the line cap carries up to 4 cycles
                                of extra PCS reaction
flush interval                  256 core_clk cycles, longer than the channel period of the
                                16-channel workload
write latency                   8 core cycles or fewer, from the edge at which the input
                                register takes a word to the edge that writes it into its
                                SRAM (9 counted from the edge at which the PCS launches it)
dequeue latency                 4 sw_clk cycles, within the bound of 5
==============================  ===========================================================

The free FIFO gives back one line a core_clk cycle. The read side can read up
to 1.25 lines a nanosecond against 1.2 written, so lines wasted by flushes are
returned no faster than lines are written. In the worst flush pattern found by
the model (one channel at full rate while the 15 others each end a packet one
segment into a fresh line and then idle for FLUSH), ``xoff`` of the busy
channel is asserted for 54 of 1,572 cycles at FLUSH 256. This is accepted: no
packet is lost, since the PCS holds the channel's data, and the channel's rate
falls by 3.4 % while the pattern lasts. Two freed lines taken a cycle, or a
flush interval of 615 cycles, would remove it.

Implementation plan
-------------------

Write side (core_clk):

=====  ==========================================================================
stage  work
=====  ==========================================================================
C0     input register at the west edge
C1     decoder: the first two burst control words, the three fragments of the
       cycle and the end that closes each fragment
C2     plan: per fragment, word counts and their sums, and the state of the
       channels involved
C3     burst tracker: per fragment, the channel's write pointer, reservation,
       line crossing, refusal, truncation, close and flush; writes back the
       new pointer in one cycle
C4     crossbar: rotation (pointer segment minus the fragment's first word
       position, modulo 8) and admission; each bank's write queue takes up to
       three words a cycle
C5     descriptors into the two descriptor queues; each queue's head is
       launched from a falling-edge register and written at the next rising
       edge
=====  ==========================================================================

A cycle is presented to C2 and C3 as three fragments: fragment a continues the
burst open at word 0, and fragments b and c are opened by the first two
accepted burst control words. Each fragment carries its own end, taken from the
first accepted control word after the fragment's burst control word (for
fragment a, the first accepted control word of the cycle), burst or idle,
when it carries one. Three ends a cycle therefore need no fourth fragment.

C2 groups the fragments of one channel into a role. There are at most three
roles, named a, b and c after the first fragment of their channel. A role's
open packet is the packet open at word 0, and its first and second packets are
those started by its fragments in the cycle, in link order. A role with
fragments a, b and c can therefore end three packets: its open packet in
fragment a, its first in fragment b and its second in fragment c. C3 forms
every position that a role's pointer and reservation end can take in the cycle
(the candidates) and selects one with the refusal, truncation and end bits.

The decoder reports six error marks: whether an ignored control word lies
before, and whether one lies after, the closing word of each fragment. A mark
reaches only the packets open at the ignored word. A packet that continues
into a fragment (fragment a, or a burst control word with sop = 0) takes every
mark before its end, and a packet started by a fragment's burst control word
takes only the marks after that word. The modules take the fragments as
follows.

=====================  ==================================================================
module                 work on the fragments
=====================  ==================================================================
ilrx_decoder           counts burst control words alone against the limit of two; three
                       one-hot searches find the closing control word of each fragment,
                       which gives the fragment's end bit, good bit and byte count; six
                       error marks give the ignored control words before and after each
                       fragment's closing word
ilrx_burst_plan        an end in fragment c closes the packet of its role that is open
                       there, so every role can end its open and its first packet and
                       roles a and b their second; the claim of a second packet that ends
                       is the larger of four segments and its words, folded into the
                       amounts of the second packet as for the first
ilrx_burst_tracker     a second packet that ends leaves its role with no open packet, and
                       the outputs of fragment c report its end and the end's line; the
                       pointer loop forms no further candidate, and the terms added to
                       its open bits are C2 registers; a second line passed in the cycle
                       is closed at the channel's next pass
ilrx_desc_writer       forms fragment c's end as fragment b's, in the descriptor that also
                       carries fragment c's truncation, and applies each mark to the
                       packets open at it; a cycle forms at most five descriptors, the
                       end or truncation of each fragment and the error closes of
                       fragments b and c
ilrx_desc_queue        each queue takes up to five descriptors a cycle; 17 (D0) and 7
                       (D1) entries cover the worst sequence within the packet rules
=====================  ==================================================================

The three ends need no further stage. C1 runs its three searches side by side,
C2 forms the claim of the second packet beside that of the first, and the terms
added to C3's open-packet result come from registers, so the one-cycle pointer
loop keeps its depth. The data path is not involved, so the write
latency stays at 8 core cycles or fewer, the dequeue latency at 4 sw_clk cycles
and the input at the link rate of 76.8 GB/s.

Read side (sw_clk): R0 grant register, R1 lookup of head line and commit
count, R2 falling-edge read address, R3 capture of SRAM outputs, R4 descriptor
select and output register.

Module partition:

=====================  =====================  ==========================================
module                 clock                  contents
=====================  =====================  ==========================================
ilrx                   all                    top: clock muxes, reset control, write
                                              and read sides, ring node, SRAM wrappers,
                                              commit count synchronizer, free FIFO,
                                              configuration and counter transfers
ilrx_write             core_clk               pipeline registers between its units,
                                              timestamp, queue state clear
ilrx_decoder           core_clk               C0 input register, C1 decoder
ilrx_burst_plan        core_clk               C2 roles and fragments of a cycle
ilrx_burst_tracker     core_clk               C3 write pointer loop, line close, flush,
                                              allocation, alignment close-out
ilrx_crossbar          core_clk               C4 bank admission and rotation
ilrx_bank_queue        core_clk               one bank write queue and its
                                              falling-edge launch register (8)
ilrx_desc_writer       core_clk               C5 packet state, descriptors, close
                                              records
ilrx_desc_queue        core_clk               one descriptor write queue and its
                                              falling-edge launch register (2)
ilrx_line_pool         core_clk               free list, line map, line table, close
                                              queue, commit counts
ilrx_xoff              core_clk               XOFF hysteresis per channel and for the
                                              pool
ilrx_counters          core_clk               PKTS, TRNC, ERRS and ALIGN
ilrx_read              sw_clk                 R0 to R4, read pointers, ``deq_ready``,
                                              abort descriptors
ilrx_ring              ring_clk               ring node
ilrx_registers         ring_clk               register file
ilrx_free_fifo         sw_clk, core_clk       asynchronous FIFO of freed lines, written
                                              on sw_clk and read on core_clk
ilrx_cfg_sync          ring_clk, core_clk     configuration transfer
ilrx_stat_sync         core_clk, ring_clk     counter copies
ilrx_reset_ctrl        all three              reset synchronizers and queue reset
                                              handshake
ilrx_sram_128x64       core_clk, sw_clk       wrapper of one SRAM macro, written on
                                              core_clk and read on sw_clk (10)
ilrx_sync              the receiving clock    two-flop synchronizer
ilrx_clock_mux         one functional clock,  scan clock mux at the root of one
                       scan_clk               functional tree (3)
ilrx_reset_sync        one functional clock   reset synchronizer (3)
=====================  =====================  ==========================================

The design has no clock gates. Every flop of a domain is clocked by the output
of its clock mux.

At TT, with the activity of the sixteen-channel workload at 76.8 GB/s, the
routed block takes 139.1 mW (run 11, commit 2578cde): 87.5 mW in the ten SRAMs
(63%, an estimate from their typical Liberty), 29.2 mW in the flops, 12.2 mW
in the clock network and 10.2 mW in the other logic. Leakage is 1.3 mW of the
total.

Module interfaces
-----------------

Vectors of per-channel or per-line fields are packed with channel c (or line
L, bank b) in the c-th slice, for example ``cfg_xoff[7c+6:7c]``. Resets named
``rst`` and ``queue_rst`` are active high and synchronous to the module's clock.

ilrx_write (core_clk):

==================  =====  ==============  ===============================================
port                dir    width           function
==================  =====  ==============  ===============================================
clk                 in     1               core_clk tree
rst                 in     1               core domain reset (counters, timestamp, config state)
queue_rst           in     1               queue state reset from the reset handshake
pcs_*               in                     the PCS ports, registered in C0
xoff                out    16              registered
cfg_ready           in     1               a configuration has arrived since the last reset
cfg_enable          in     16
cfg_line_cap        in     16x7
cfg_xoff            in     16x7
cfg_xon             in     16x7
cfg_flush           in     10
cfg_pool_xoff       in     7
cfg_pool_xon        in     7
stat_packets        out    16x16           PKTS counters
stat_truncated      out    16x16           TRNC counters
stat_errors         out    16x16           ERRS counters
stat_align          out    16              ALIGN counter
bank_wen            out    8               from falling-edge registers
bank_waddr          out    8x7             from falling-edge registers
bank_wdata          out    8x64            from falling-edge registers
desc_wen            out    2               slot 0 and slot 1, from falling-edge registers
desc_waddr          out    2x7
desc_wdata          out    2x64
table_next          out    128x7           line table, read by the read side after commit
table_ends          out    128x2
table_cont          out    128
commit_gray         out    16x8            committed line counts, Gray code, registered
free_valid          in     1               freed-line FIFO is not empty
free_line           in     7
free_channel        in     4
free_pop            out    1
==================  =====  ==============  ===============================================

ilrx_read (sw_clk):

==================  =====  ==============  ===============================================
port                dir    width           function
==================  =====  ==============  ===============================================
clk                 in     1               sw_clk tree
rst                 in     1               switch domain reset
queue_rst           in     1               queue state reset from the reset handshake
deq_*               both                   the dequeue ports
commit_gray_sync    in     16x8            commit_gray after a two-flop synchronizer
table_next          in     128x7
table_ends          in     128x2
table_cont          in     128
read_en             out    1               from a falling-edge register, to all ten SRAMs
read_addr           out    7               from a falling-edge register
bank_rdata          in     8x64
desc_rdata          in     2x64
free_push           out    1
free_line           out    7
free_channel        out    4
free_full           in     1
write_reset_seen    in     1               one-cycle pulse: the write side was reset alone
==================  =====  ==============  ===============================================

ilrx_sram_128x64 wraps fakeregfile_128x64 with ports ``wclk``, ``wen``,
``waddr[6:0]``, ``wdata[63:0]``, ``rclk``, ``ren``, ``raddr[6:0]`` and
``rdata[63:0]``; it ties every write mask bit to 1. The macro's model reads X
when a read and a write of one address fall in the same time step.
