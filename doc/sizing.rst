ILRX derived sizes
==================

The main sizes of ILRX follow from a cycle-level reference model of the write
side and a transaction-level model of the read side, both run at their real
clock periods (core_clk 833.3 ps, sw_clk 800 ps). The model is the Python
package ``model`` of this repository. Every figure below names its key in the
output of ``python3 model/sizing.py``, which prints the figures section by
section (a section name as argument runs that section alone). Where the model
decides a rule that the ILRX specification leaves open, the rule is listed in
the last section. The model tests (``python3 -m pytest tests/test_model.py``)
run each design-review case and check that a model with the corresponding rule
removed fails it.

Model
-----

The write side is modelled cycle by cycle from the decoder events to the SRAM
writes, with the stages of the write side as built. Each channel has its write
pointer with the four-segment reservation, its current and ahead line, its
open packet and its closed and committed lines. The free list, the line caps,
the XOFF hysteresis and the pool rule act on these. The eight bank write queues
hold WQ_DEPTH entries each, and the two descriptor write queues hold the slot
writes. A closed line commits through the close queue as the write side
document gives it: 8 cycles after the close, or later while a descriptor queue
still holds a descriptor of the close cycle or the next. The XOFF logic sees
the lines in use and the free lines through their registers. The read side is
modelled per grant: a grant sampled at sw edge n reads the SRAMs at edge n + 2,
pushes the line into the free FIFO from R2 at edge n + 3 and answers at edge
n + 4. Commit counts and FIFO pointers cross through two flops of the receiving
clock, and the read side registers the synchronized counts once more before
the lookup and ``deq_ready`` use them. The model parameter ``pipeline='plan'``
restores the shorter pipeline of the plan (no C2, commit at the last write,
push at the SRAM read), for comparison only. The switch
is a policy object (a channel granted every cycle, round robin over
``deq_ready``, or pauses). The source is an Interlaken burst scheduler with
bursts of at most 256 bytes, BurstShort of 32 bytes and per-channel XOFF. A
packet of one to three words ends in an idle control word, so a cycle can
carry two starts and three ends.

Two figures are not given by the specification and are assumed here.

=====================  =====================================================
assumption             value
=====================  =====================================================
BurstMax               256 bytes
PCS reaction to xoff   no burst of the channel starts from the cycle after
                       the PCS samples ``xoff``, and the burst in flight ends
=====================  =====================================================

The loop from a change of the lines in use in C3 to the first input that C3
sees under the new ``xoff`` is then seven cycles: the lines-in-use register,
the xoff register, the PCS register, C0, C1, C2 and C3 (``xoff_loop_cycles``).

Rates and read margin
---------------------

===========================  ==========  ===============================
figure                       value       key
===========================  ==========  ===============================
input, eight words a cycle   76.8 GB/s   ``link_gbyte_s``
read side, one line a cycle  80 GB/s     ``read_gbyte_s``
reads per core cycle         1.042       ``read_slots_per_core_cycle``
read margin                  4.16 %      ``read_margin_percent``
===========================  ==========  ===============================

Every line that is read returns through the free FIFO, and the write side
takes one entry a core cycle from it (``free_pop``). Over any period longer
than the FIFO can absorb, no more than one line a core cycle is read, which is
the input's own rate. The read side's margin of 4.16 % lasts only until the
FIFO fills, about 25 lines read back to back per FIFO entry. In steady state
the margin is what the link leaves, chiefly its control words (one in 33 words
with 256-byte bursts). Lines read partly filled (flushed lines) and grants
that find nothing committed must fit in that margin. A switch that grants only
on ``deq_ready`` makes no empty grants, since ``deq_ready`` counts every grant
already sampled (``dr6_empty_grants_256`` is 0).

The free path should therefore take up to two entries a core cycle, so that
the read side's margin adds to the link's. The model runs with one
(``free_pops`` 1, as the interface gives ``free_pop``) unless a figure names
two. In the 16-channel workload at FLUSH 20, where the lines to read exceed
one a cycle, one entry a cycle holds the reads at 1.027 lines a core cycle
only by filling an unbounded FIFO to 35 entries, while two entries a cycle
read 1.066 with at most 6 entries (``overload_reads_per_cycle_pop1``,
``overload_fifo_peak_pop1``, ``overload_reads_per_cycle_pop2``,
``overload_fifo_peak_pop2``).

Write and dequeue latency
-------------------------

A word launched by the PCS at core edge 0 is written to its SRAM at edge
6 + w, where w is its wait in the bank write queue.

=====  ====================================================================
edge   step
=====  ====================================================================
0      PCS launches the word
1      C0 input register
2      C1 decoder register
3      C2 plan register
4      C3 write pointer and line state
5      C4 the word enters its bank write queue
5.5    queue head into the falling-edge register (w = 0)
6      SRAM write
=====  ====================================================================

The queue holds at most WQ_DEPTH words including the head, and drains one a
cycle, so w is at most WQ_DEPTH - 1 and the write latency is at most
5 + WQ_DEPTH core cycles from the PCS edge, which is 8 for WQ_DEPTH 3 and 9 for
WQ_DEPTH 4 (``write_latency_bound_wq3``, ``write_latency_bound_wq4``), one less
counted from the input register. The DR2, DR3 and random runs reach exactly
these bounds (``write_latency_seen_wq3``, ``write_latency_seen_wq4``).

A grant sampled at sw edge n is registered in R0, looked up in R1 (cycle n to
n + 1), its address leaves the R2 falling-edge register at n + 1.5, the SRAMs
read at n + 2, R3 captures at n + 3 and R4 drives the outputs from n + 4. The
model measures 4 cycles for every response (``deq_latency_cycles``).

Descriptor writes wait in their own queues and can take far longer than 9
cycles (see below). The bound applies to data words only.

Line round trip and lines per channel
-------------------------------------

The round trip runs from the C3 edge that closes a line to the edge at which
the line is back in the free list. The stages are those of the write side and
read side as built, for a switch that grants in every cycle.

=============================================  ==========  ==========
stage (core cycles)                            least       most
=============================================  ==========  ==========
close to commit count (C4, C5, close queue)    8           8
commit count to first sw flop                  0           0.96
second sw flop                                 0.96        0.96
available register, grant sampled              0.96        0.96
grant to SRAM read (R1, R2)                    1.92        1.92
push from R2, FIFO write pointer               0.96        0.96
FIFO pointer to first core flop                0           1
second core flop                               1           1
pop, entry into the free list                  2           2
total                                          15.80       17.76
=============================================  ==========  ==========

The totals are ``round_trip_min_cycles`` and ``round_trip_max_cycles``. A
switch that grants on ``deq_ready`` samples the grant one sw cycle later, which
gives 16.76 to 18.72 (``round_trip_ready_min_cycles``,
``round_trip_ready_max_cycles``). The commit takes 8 cycles for every line
that no descriptor queue backlog holds back (``close_to_commit_seen_max``),
since it waits a fixed time for the bank queues. One channel at full rate sees
16 to 17 cycles when granted every cycle and 17 to 18 when granted on
``deq_ready`` (``round_trip_seen_min``, ``round_trip_seen_max``,
``round_trip_ready_seen_min``, ``round_trip_ready_seen_max``). A channel holds
its ahead line, its current line and every line of the round trip, so it needs
20 lines at full rate (``lines_full_rate_granted``) and 21 when the switch
grants on ``deq_ready`` (``lines_full_rate_ready``). The pipeline of the plan,
one stage shorter on the write side and committing at the last write, needed
13 (``lines_full_rate_ready_plan``). One channel delivers 74.43 GB/s of payload
for 74.41 GB/s in (the link carries one control word per 256-byte burst) with
no truncation (``full_rate_in_gbyte_s``, ``full_rate_out_gbyte_s``,
``full_rate_truncations``). Runs of 2 and 4 channels give the same
(``channels_2_out_gbyte_s``, ``channels_4_out_gbyte_s``).

A copy of the ILRX testbench with a probe on the line pool, outside the
repository, ran ``+test=channels`` with seed 1 on the frozen RTL. In its
one-channel phase, whose switch grants on ``deq_ready``, every line came back
17 or 18 core cycles after its close, as in the model.

The commit count must not rise before the last slot write of the line. If the
commit were made a fixed number of cycles after the close instead, that number
would have to cover a full D0 queue, 1 + 17 cycles, and one channel would then
need 30 lines (``lines_full_rate_commit_18``). A delay of 5 cycles, which
covers data words only, gives 17 lines (``lines_full_rate_fixed_commit``).
Because a line is taken in the same cycle only while the channel holds at least
three lines below its cap, a cap of 19 truncates 20 packets of one channel
granted every cycle (``truncations_cap_19``), and 20 is the smallest cap that
carries it (``smallest_cap_full_rate``).

Line cap, XOFF and XON
----------------------

``xoff`` must not be asserted by a channel that runs at full rate while the
switch reads it, so CHAN_c.xoff must be above 21 lines. The reset value of 36
leaves 15 lines, about 12.5 ns, for the switch to fall behind before the
channel is stopped.

After ``xoff`` rises the channel still receives the loop of seven cycles and
the burst in flight. One channel at full rate whose grants stop reaches 45
lines, the most over twelve phases of its 256-byte bursts at which the grants
stop (``lines_after_xoff``), and each cycle that the PCS takes beyond the
assumed reaction adds one line. With the reset values 36 and 48 the channel
is not truncated for a PCS reaction of up to 4 extra cycles
(``pcs_reaction_tolerated``). The line cap must therefore be about
CHAN_c.xoff + 9 plus the PCS reaction in cycles.

CHAN_c.xon must leave the switch enough committed lines to read while the
restarted input passes the seven-cycle loop and the round trip of its first
line. At the reset value of 28 the line stream after a pause shows no longer
gap than the same stream without a pause, 2 sw cycles
(``largest_gap_after_xon``, ``largest_gap_steady``).

Pool thresholds
---------------

After reset the free list holds 96 lines (``free_list_after_reset``). With
no grants, the pool rule stops 4 or 16 channels at full rate with 12 and 14
lines still free (``pool_free_min_4``, ``pool_free_min_16``) and no packet
truncated. Without the rule the free list runs empty with no ``xoff`` asserted
and 32 packets are truncated or refused (``pool_free_min_no_rule``,
``pool_truncated_no_rule``). POOL.pool_xoff must cover what the link delivers
after the pool rule asserts ``xoff``. That took 12 lines here, and each cycle
of PCS reaction adds at most one, since the link fills at most one line a
cycle. The reset value 24 therefore holds for up to 11 extra cycles, beyond the
4 that the line cap allows. POOL.pool_xon must lie below the 96 lines that the
free list can reach when every channel holds only its current and ahead line,
and 48 does.

The refill of ahead lines takes up to 3 lines from the free list in one cycle
(``allocations_per_cycle_peak``). A channel closes at most one line a cycle
(``closes_per_channel_cycle_peak``). The free FIFO holds at most 8 entries in
the random runs (``free_fifo_peak``), and also 8 when one channel's lines are
read back to back after a pause (``free_fifo_peak_after_pause``). With one
entry taken a cycle a depth of 16 blocks ``deq_ready`` in longer backlogs,
which slows their drain to one line a core cycle. With two entries a cycle 8
entries suffice.

Bank write-queue depth
----------------------

A cycle can send three words to one bank (one per fragment) and a queue
writes one a cycle, so WQ_DEPTH is at least 3. The latency bound of 8 cycles
from the input register allows at most 4. The runs of the design review decide between the two.

=====================================  ==========  ==========  ==========
traffic                                unbounded   WQ_DEPTH 3  WQ_DEPTH 4
                                       peak        truncated   truncated
=====================================  ==========  ==========  ==========
16 channels in step, 65-byte packets   1           0           0
16 channels in step, 96-byte packets   4           39          0
72/32-byte mix, 16 channels            3           0           0
72/8-byte mix, 16 channels             1           0           0
16-channel 100-byte workload           3           0           0
channels aligned to segment 0,         13          19          14
65-byte packets in step
=====================================  ==========  ==========  ==========

The figures are ``bank_peak_NAME`` and ``bank_truncated_NAME_wqD``. WQ_DEPTH 3
truncates the 96-byte packets of DR2, so WQ_DEPTH is 4.

A queue overflows when, over some run of cycles, the words for its bank
exceed the cycles by more than WQ_DEPTH. The words of one burst fall on
consecutive segments, so one channel alone loads every bank evenly. Overflow
needs bursts of several channels that cover one segment more often than once
a cycle, which happens when the write pointers of several channels stand on
or near one segment and their bursts are short or of nearly equal length.
The stated overflow traffic for the testbench is the last row. Each channel c
first receives one packet of 64 + 8 * ((8 - c) mod 8) bytes, one every 8
cycles, which leaves every write pointer at segment 0. Channels 0 to 15 then
receive 65-byte packets in turn at full rate. Bank 0 receives 32 words in 20
cycles, a backlog of 12. At WQ_DEPTH 4 the model truncates 14 packets in 20
rounds, the first on channel 5 in the first round; it starts the next packet
after the last word written, and most of its truncated packets lose their
first word and so have no descriptor (the model's rule). The specification and
the RTL start the next packet after the last word received, so the pattern
keeps its alignment: measured at the ports, the RTL truncates 180 of the 320
packets of the 20 rounds, each at its first word, with a descriptor of length
0 counted in TRNC. Random traffic on 16 channels overflows
rarely. Of 3,000 packets each of 1 to 120, 1 to 300 and 1 to 1,500 bytes,
WQ_DEPTH 3 truncates 10, 7 and 1, and WQ_DEPTH 4, 5 and 6 truncate none
(``random_120_truncated_wqD``, ``random_300_truncated_wqD``,
``random_1500_truncated_wqD``). Depths 5 and 6 exceed the latency bound.

Descriptor write-queue depth
----------------------------

Slot 0 of a line goes to D0 and slot 1 to D1, each written once a cycle. The
descriptor writer forms up to five descriptors a cycle: the end or truncation
of each fragment and the error closes of fragments b and c. An error close
needs a start on a channel whose packet is still open, which the Interlaken
packet rules exclude, or a burst of a disabled channel. The depths below are
derived for traffic within the packet rules and with every channel enabled.
The first packet end in each line goes to D0, so a sequence that puts its ends
in fresh lines loads D0 with up to three descriptors a cycle. The worst legal
sequence is bounded by counting, per channel, the ends that can be the first
in their line for a given number of link words. Each packet claims at least
four segments and costs at least five link words, from its burst control word
to the next one (BurstShort), and two ends of one channel in one line are at
least four segments apart. The best a channel can do is two first ends at five
words each, a third at six words, and one per nine words after that.

A packet that ends in an idle control word ends before its five words are
spent. Over a window of whole cycles this matters at the two edges only. The
burst open at the first word can end in that word, so one channel's first
packet is charged its words in the window, less the three segments of its
claim that may lie before them. The last burst of the window can end two words
before its five are spent, so the window is taken two words longer. Summed
over 16 channels, the D0 queue can hold 17 entries and the D1 queue 7
(``desc_bound_slot0``, ``desc_bound_slot1``), as without idle ends. A legal
sequence that reaches 16 entries in D0 with no truncation at WQ_DEPTH 4 is
built by ending one open packet per channel at segment 7 and then sending a
4-word and a 5-word packet per channel in turn (``desc_seen_slot0``). Its last
descriptor is written 20 core cycles after its control word
(``desc_write_latency_seen``).

A one-word packet claims and costs as much as a 4-word packet, so idle ends
add no first ends, only earlier ones. The traffic that puts two starts and
three ends in one cycle on every channel (``scenarios.idle_ends``) runs 32
such cycles over all 16 channels, mixed with 700-byte packets and with cycles
of two burst control words that each carry an end, and needs 3 and 3 entries
(``idle_end_cycles``, ``idle_end_channels``, ``desc_peak_idle_ends``).

The descriptor queues are therefore 17 entries for D0 and 7 for D1. The
design-review workloads need at most 7 and 5 (``desc_peak_workloads``).

An alignment loss adds the closes of the open packets, and this derivation
earlier stated that the close-out waits for the queues. It does not. In
releases 1.0 and 1.1 the close-out takes two open packets a cycle whatever the
queues hold, and the close of an open packet takes the slot of the line of its
last claimed segment. Within the packet rules every channel can hold an open
packet whose last claimed segment lies in a line that already holds an end (an
end at segment 3 of a fresh line, then a one-word packet opened at segment 4).
Sixteen such closes enter D1 two a cycle while D1 writes one, so D1 holds 8 of
its 7 entries about six cycles after the first pair arrives, even when it was
empty. D0 overflows the same way when every close is a first end and D0
already holds ten or more entries.

Release 1.2 closes one open packet a cycle. The close-out's descriptors follow
those of the last input cycle through the pipeline, so when the first close
reaches a queue, the queue holds at most what the input left, which the bound
above covers. From then on the queue takes at most one descriptor a cycle and
writes one a cycle while it is not empty, so it never grows, and neither depth
changes. The close-out lasts one cycle for each open packet, at most 16.

A truncation by a full bank queue at a packet's first data word places its
descriptor one word after the burst control word, up to four words before the
end that the counting above charges, where it allows two for an end in an idle
control word. Counted with that allowance the depths would be 18 and 8, one
more than built in each queue (the descriptor queue protocol model finds the
overflow at its scale with bank queues full at will). Whether the bank queues
as built can be full at the first word of each packet of such a sequence was
not checked (review row E8).

The bounds above assume the packet rules. Starts on channels whose packets are
still open, and bursts of disabled channels, add error closes that no link
word pays for, and bursts shorter than BurstShort end packets faster than one
in five words. By the count above, sixteen open packets placed as above and
then ended two a cycle by bursts three words apart would bring D1 to about 8;
no run has shown it yet. The write side does not guard against such input
(specification, Descriptor queues).

Flush interval
--------------

A channel that keeps sending must not be flushed between its packets. In the
16-channel workload with 100-byte packets a channel is idle 26 cycles
between packets (``gap_dr6_cycles``), and with 16 channels and 256-byte
bursts at most 62 (``gap_burst_max_cycles``). FLUSH 256 keeps every such
workload free of flushes. The 16-channel workload reads 0.937 lines a core
cycle against 1.042 available, with no ``xoff``, and its 14 flushes come after
the input ends (``dr6_reads_per_cycle_256``, ``dr6_xoff_cycles_256``,
``dr6_flushes_256``). With FLUSH 20 every packet is flushed, the reads rise to
1.027 a cycle and the input is stopped for 9,056 channel-cycles
(``dr6_reads_per_cycle_20``, ``dr6_xoff_cycles_20``).

The margin bounds FLUSH from below for the worst legal pattern, in which one
channel runs at full rate while the 15 others each send one packet that ends
one segment into a fresh line and then idle for the flush interval. After each
flush a channel restarts at segment c mod 8, so the 15 packets cost 126 link
words and 34 line reads per period (``flush_small_words``,
``flush_small_lines``).

==========================  ===================  ===================
busy channel's bursts       one entry a cycle    two entries a cycle
==========================  ===================  ===================
256 bytes                   FLUSH 615 or more    FLUSH 258 or more
unlimited                   no interval          FLUSH 436 or more
==========================  ===================  ===================

The keys are ``flush_guarantee_256_pop1`` and its three neighbours. In the
model, with one entry a cycle as built, the pattern fills the free FIFO and
stops the busy channel for 54 of 1,572 cycles at FLUSH 256
(``flush_worst_xoff_256_pop1``, ``flush_worst_fifo_256_pop1``), and for 17 at
FLUSH 512 (``flush_worst_xoff_512_pop1``). With two entries a cycle it runs at
1.04 lines a core cycle with no ``xoff`` (``flush_worst_reads_256_pop2``,
``flush_worst_xoff_256_pop2``).

The flush interval stays at 256 cycles and the free path at one entry a cycle.
The interval holds the design-review workload with a wide margin and bounds the
wait of a packet tail at 213 ns. In the worst pattern no packet is lost: the
``xoff`` of the busy channel holds its data in the PCS, and the cost is that
channel's rate, 3.4 % lower while the pattern lasts. Two entries taken a cycle
would remove the ``xoff``, and so would a flush interval of 615 cycles for
256-byte bursts, at a packet tail wait of 513 ns. Neither is built. The model
tests of the flush pattern check the ``xoff`` and the absence of loss.

Reset values
------------

=================  ======  ==========================================  =====================
field              reset   requirement                                 verdict
=================  ======  ==========================================  =====================
CHAN_c.line_cap    48      xoff + 9 + PCS reaction, 45 at reaction 0   holds to 4 cycles
CHAN_c.xoff        36      above 21, the lines of one channel at full  holds
                           rate
CHAN_c.xon         28      committed lines for the restart             holds
POOL.pool_xoff     24      lines delivered after the pool ``xoff``,    holds to 11 cycles
                           12 at reaction 0
POOL.pool_xon      48      below the 96 lines the free list can reach  holds
FLUSH              256     above 62, DR6 inside the read margin        holds; the worst
                                                                       pattern stops one
                                                                       channel for 3.4 %
=================  ======  ==========================================  =====================

The verdicts are ``reset_NAME_holds`` in the last section of the output.

Rules fixed by the model
------------------------

The model takes the following rules where the specification is silent. They
are part of the reference behaviour.

- A channel that needs a line while it holds no ahead line (its data crossed
  into the ahead line earlier in the same cycle, and a packet of the channel
  then starts at segment 5 or later) takes the head of the free list in that
  cycle, under the same line cap and free-list conditions. At most one line
  is taken this way per cycle. Without this rule legal traffic is refused
  with an empty buffer.
- The model refills ahead lines at the end of each cycle, lowest channel
  first. The RTL takes the next line when the current line closes (ILRX
  specification, Closing, flushing and committing lines). The free list is
  first in, first out.
- A line closes only while the channel holds the line after it, so that its
  ``table_next`` is valid when the read side follows it. A flush waits for
  the ahead line in the same way, and the ahead line becomes the current line.
- In the model a packet with no byte in the buffer gets no descriptor and
  counts in TRNC. The RTL gives a packet truncated at its first word a
  descriptor of length 0, as the specification states, and counts it in TRNC.
- eop_format 0010 to 0111 ends the packet with error.
- A burst of a disabled channel closes an open packet of that channel with
  error, as the specification states.
- Alignment loss closes one packet a cycle, whatever the descriptor queues
  hold, and input is taken again from the third cycle after the last close
  (release 1.2; ``closeout_rate`` 2 gives release 1.1).
- A descriptor that finds its queue full (possible only outside the
  Interlaken packet rules) is dropped with its packet, which counts in TRNC.
- A bank write queue is full when it holds WQ_DEPTH words after the write of
  the cycle. The word in the falling-edge register counts as one of them.
- A grant while the free FIFO is full gives no response.
- The timestamp is the index of the input cycle that carried the start. The
  RTL counter differs by a constant.
- Bytes of a data word are taken in link order from bit 63 down.
- The queue-state reset and the bank, descriptor and free FIFO queues clear
  together. The line table and the SRAMs keep their contents, so a grant in
  the two synchronizer cycles before the read side sees a write-side reset is
  answered with the line as it was.
- A read-side reset also drops the partial packets held by the switch port.

What was run
------------

``python3 model/sizing.py`` (all sections, about 5 minutes) produced every figure
above with the stages as built and with idle ends taken as the packet rules
allow, and ``python3 -m pytest tests/test_model.py`` passes. Against the RTL
only the round trip of one channel was compared, with the testbench probe
given above. The ring node is not modelled, and a configuration transfer takes
a fixed 60 core cycles. Flush patterns and XOFF loops other than those above
were not searched.
