ILRX verification
=================

The top-level testbench ``ilrx_tb`` drives ILRX at its ports and checks every
output against the ILRX specification and the ILRX interface document. It was
written from those two documents alone. The design is instantiated once as
``dut``, with no parameter override and no reference inside it. All traffic
is generated from seeds, so the bench reads and writes no files. Sixteen
tests, selected by ``+test=NAME``, cover normal operation, the limits of the
buffer and the rows of the design review. The sign-off command takes at most
twelve runs, so two runs hold two tests each and one holds three. Names
separated by a comma run in turn in one simulation, each test from a reset of
all three domains.

Testbench
---------

====================  ======================================================
unit                  function
====================  ======================================================
``ilrx_tb``           clocks, resets, the design, the runs and their common steps
``ilrx_tb_pcs``       Interlaken source on the PCS port, and the link model
                      of what the write side must accept
``ilrx_tb_switch``    switch arbiter on the dequeue port, response checks
                      and the packet scoreboard
``ilrx_tb_ring``      ring master, with the register file as the ring side
                      holds it
``ilrx_tb_pkg``       packet records, word formats, random streams and the
                      configuration in force
``ilrx_tb_short``     the ``short_packets`` run, its directed link words and
                      their expected outcomes
====================  ======================================================

The core_clk period is taken from ``+period_ns`` (0.8333 ns at sign-off).
sw_clk runs at 0.8 ns, ring_clk at 5 ns and scan_clk at 10 ns. The clocks start
at unrelated phases and toggle through every run, so the workload run gives
the activity for power. ``scan_mode``, ``scan_en`` and ``scan_in`` are 0,
except that ``scan_reset`` holds ``scan_mode`` at 1 for about 25 scan_clk
cycles. The time unit is 1 ns with a precision of 1 fs, which makes the
416.65 ps half period of core_clk exact. ``queue_full`` once holds core_clk low for 200 ns,
which is one slow core cycle, so that no freed line leaves the free FIFO.

Each run starts with all three resets low for about 40 ns. Outputs are judged
from 30 ns into that reset, when every flop has seen it, so the bench also
serves netlists started from random state. A watchdog ends a run after 40 us
of simulated time. A run ends with ``BENCH PASS`` or, at its first error,
with ``BENCH FAIL`` (``+max_errors=N`` lets it continue for diagnosis).

Traffic
~~~~~~~

The source sends bursts of at most 256 bytes in turn over the channels that
have data, and each packet's end is in the control word after its last data
word. By default burst control words are at least four words apart and a cycle
carries at most two events (burst control words and ends). The runs written
before the specification counted only burst control words keep this traffic
unchanged, although four words apart leaves 24 bytes between burst control
words, less than BurstShort. In ``short_packets`` the source keeps BurstShort
alone: burst control words are at least five words apart, so a packet of one
to three words ends in an idle control word followed by idle padding, and a
cycle can carry two starts and three ends. Unused control word fields, the
channel field of idle control words, the CRC flags of data words and all
inputs of a cycle without ``pcs_valid`` are random. Bits 63 to 36 of a data
word hold its channel, a packet serial and the word's index in its packet, and
the bits below are random, so any word found in a line names its packet. The
random streams are the bench's own and are seeded by ``+seed=N`` (default 1),
so a run repeats exactly in one simulator. The four-state simulator gives
other packet counts than Verilator in eight of the twelve runs (see Results
on the RTL). In ``channels`` this was traced to the bench itself: a test that
changes the source at core_clk's falling edge and the link driver's
falling-edge block act at the same instant, in an order the language leaves
open, and the two simulators take them in different orders. Channel 5 is
refilled at cycle 75 in one and 76 in the other, and since the idle filler
words and the packet sizes come from one random stream, every later packet
differs. The other seven runs were not traced one by one. The bench is
locked, so the race stays.

The switch side samples ``deq_ready`` and grants the ready channels round
robin, one grant every sw_clk cycle, unless a run stops it. Inputs change on
the falling edge of their clock and outputs are sampled on the falling edge.

Reference model
~~~~~~~~~~~~~~~

The link model applies the decoding rules of the specification (Input
decoding, Lane alignment loss) to every cycle that the write side accepts.
Only burst control words count against the limit of two a cycle, a CRC-failed
one included, and idle ends are never counted.
For each channel it keeps the packets in link order with their words, byte
count, status and start cycle. A burst control word of a disabled channel
closes that channel's open packet with error, and ``pcs_aligned`` at 0 after
1 is a loss also in a cycle without ``pcs_valid``. After a reset, input counts
as accepted from the first cycle in which ``xoff`` shows a 0 (ILRX interface,
Requests that meet).

Truncation depends on buffer state that the model does not follow. Runs that
must not lose data fail on any truncation. Runs that expect it accept, for the
packets sent while it can happen, a truncated descriptor or none, and check
the outcome of each such packet at the end of the run.

Checks
------

Every response must answer one grant, sampled exactly four sw_clk edges
earlier, on the granted channel. A grant of a channel whose ``deq_ready`` was
1 must be answered. A grant of a channel whose ``deq_ready`` was 0 may be
answered or not, except in the free FIFO case of ``queue_full``, where the
outcome of each grant is fixed. Outside a response every dequeue output except
``deq_ready`` is 0. With a line, ``deq_desc_valid`` is 00, 01 or 11. Without a
line it is 01 and the descriptor is an aborted one.

The lines of a channel form its chain in delivery order. After any reset the
first two lines of channel c are lines c and 16 + c. For every descriptor the
scoreboard checks the following.

- The channel field matches the line, and the reserved bits are 0.
- The start line is among the lines delivered since the previous packet, and
  the word at the start begins a packet of that channel. Every earlier packet
  of the channel must be one that may end without a descriptor.
- The start follows the previous packet's claimed segments (four, or its
  words if more). After an idle period longer than the flush interval it is
  instead segment c mod 8 of the next line. A packet skipped without a
  descriptor may have reserved four segments. After a truncated packet the
  start may lie anywhere from the end of its written words to the end of the
  words sent, since words that had passed the pointer update keep their
  segments. In ``bank_overflow`` every truncation is made by a full bank
  queue, and the start must be exactly the end of the words sent (design
  review S2).
- Status and length match the model. A truncated length is a multiple of 8
  and shorter than the packet. A packet of more than 2,047 words reports the
  saturated length of the ILRX interface document (Descriptor): 16,376 bytes,
  or after a good end with xyz from 001 to 111, 16,376 + xyz bytes when its
  end shares a cycle with one of its data words and 16,368 + xyz bytes when it
  does not.
- Every word from the start to the length matches the packet.
- The descriptor comes in the line of the packet's last claimed segment, and
  two descriptors of one line come in link order. For a saturated length the
  claimed segments are counted from the words sent.
- The timestamp differs from the packet's start cycle by the same amount for
  every packet after a reset, so starts k core cycles apart have timestamps
  exactly k apart, and starts in one cycle have equal timestamps. After a
  reset of all three domains that amount must put the counter's zero between
  the third core_clk edge after ``core_rst_n`` rises and the first cycle in
  which the write side takes input. The exact edge follows the release of the
  write side's domain reset at the end of the reset handshake, which no port
  shows.

At the end of each phase the source stops, every packet sent must have been
delivered, and ``deq_ready`` must stay 0 for 24 core cycles (or the flush
interval and 80 more while some packet may still be delivered).

``xoff`` must be all ones from the third core_clk edge of a core reset until
the configuration is taken, and ``xoff[c]`` must be 1 while channel c is
disabled. In ``workload``, ``channels``, ``in_step``, ``short_mix``,
``line_ends``, ``short_packets`` and the first phase of ``flush`` every
channel is granted and none comes near 36 lines in use, so ``xoff`` must be 0
from the cycle in which the configuration is taken. During a read side reset
``deq_ready`` and the responses are 0 from the third sw_clk edge. In
four-state simulation no output may be unknown once checking has started.

Ring frames must leave the node exactly two ring_clk cycles after they enter.
A request to node 5 leaves as an acknowledge with its own data or as a
response with the register's value, and every other frame leaves unchanged.
After ``ring_rst_n`` falls, ``ring_out_valid`` must be 0 from the first
ring_clk edge on, so a frame held in the input register never leaves. After
it rises, a frame that reaches the input register at the first or second
edge that samples it high must not leave, and every later frame must leave as
usual (ILRX interface, Requests that meet).
The counters are read over the ring at least 1,020 ns after the last input and
compared with the scoreboard's results since the last core reset. The
counters are core state, so ``workload``, ``align_crc`` and ``reset_core``
end by pulsing ``ring_rst_n`` alone and reading them again 205 ring cycles
later, with the same accepted values. ``ring`` reads them after its ring
reset too.

=========  ==================================================================
counter    accepted value for channel c
=========  ==================================================================
PKTS_c     good packets delivered, up to the packets of c lost or discarded
           on top; exactly the good packets in the line cap cases
ERRS_c     error packets delivered, up to the truncated and lost ones on top;
           exactly the error packets in the line cap cases
TRNC_c     truncated packets delivered, up to the lost ones on top; in the
           line cap cases of ``line_ends``, ``queue_full`` and
           ``register_clamps`` exactly the truncated and refused packets
ALIGN      the alignment losses sent, exactly
=========  ==================================================================

Throughput is measured over a window of input every cycle. It is 64 bytes
times the valid input cycles of the window, divided by the window time, and
multiplied by the share of the window's packet bytes that were delivered
intact with status good. It is 76.8 GB/s only with input every 833.3 ps and no
loss. The dequeue latency is the number of sw_clk edges from the edge that
samples a grant to the edge after which its response stands on the outputs.

Runs
----

====================  ===================================================  ===========
run                   traffic and what it checks in particular             covers
====================  ===================================================  ===========
``workload``          16 channels, packets of 64 to 1500 bytes with one    DR1, DR6
                      in five of 8 to 40 bytes, input and grants every
                      cycle, a window of 4,800 cycles after 600. No loss,
                      counters.
``channels``          channel 5 alone, then channels 3 and 12, then 0, 6,  DR1
                      9 and 15, each for 1,800 cycles at full rate with
                      packets of 64 to 1500 bytes. No truncation. A grant
                      of channel 14, which carries nothing, gets no
                      response.
``in_step``           from reset, 16 channels in step with 65-byte and     DR2, R3
                      96-byte packets for 1,500 cycles, then an idle
                      period past the flush interval and the same traffic
                      again. No truncation, and after the flush every
                      channel restarts at segment c mod 8.
``short_mix``         16 channels of 72/32-byte and then 72/8-byte pairs   DR3
                      at full rate, 1,300 cycles each. No truncation.
``line_ends``         channel 8 alone with 24-byte packets (two ends in    DR5, R1,
                      one cycle and one line), 16 channels of 24-byte and  S12
                      of line-aligned 64-byte packets at full rate. With
                      line cap 3 and no grants, channels 8 and 12 each
                      end two 16-byte packets in one line, then a
                      160-byte packet is truncated at the end of the
                      third line (128 bytes from segment 0, 96 from
                      segment 4) and a fourth is refused. Channel 8's
                      truncated packet ends good and channel 12's with
                      error, and each counts once in TRNC and nowhere
                      else. Two 16-byte packets and a third cut by
                      alignment loss after its first word give good, good
                      and an 8-byte error. Channel 8 alone with
                      104/112-byte packets, so that starts at segment 5
                      or later follow each line crossing. Channel 4 sends
                      packets of 2,100 and 2,102 words, with grants: good
                      ends with xyz = 5 in the cycle of the last data
                      word and at word 0 of the next cycle give 16,381
                      and 16,373 bytes, and a good end with xyz = 0 and
                      an error end give 16,376. Two directed cycles after
                      a reset: four slot 0 descriptors in one cycle (an
                      end, an error close by a new start, an end in the
                      second fragment and a truncation at line cap 3 in
                      the third, 192 bytes), and two fragments ending
                      packets of channel 0 in slots 0 and 1 of one line
                      while channel 8 takes slot 1 of its own line. A
                      third cycle in which each control word ends one
                      packet and closes another by a new start. Each
                      outcome exactly.
``bank_overflow``     the overflow traffic stated in the ILRX derived      DR2
                      sizes, one packet per channel that brings its
                      pointer to segment 0 and then 20 rounds of 65-byte
                      packets in turn at full rate. At least one
                      truncation, every other packet good, each next
                      start exactly after the last word sent, TRNC.
``queue_full``        channel 1 (line cap 12, xoff 8, xon 5) and channel   DR5, R2,
                      2 (line cap 4) with no grants, one 64-byte packet    S11
                      each 12 cycles. ``xoff[1]`` matches the lines in
                      use exactly, channel 1's twelfth packet is
                      truncated to 56 bytes at the end of its last line
                      and its thirteenth refused, channel 2 ends a
                      48-byte packet exactly at its cap and then refuses
                      one. ``xoff[1]`` clears at xon once grants resume.
                      After a reset, channel 3 at line cap 3 with no
                      grants and 16 cycles between 64-byte packets: good,
                      good, truncated to 40 bytes after the idle gap,
                      refused. After a reset, channel 0 at line cap 3
                      with no grants stands at segment 4 of its last
                      line. Its starts come first or second in their
                      cycle, and first or second of the channel: a
                      24-byte packet opened by the cycle's second burst
                      control word just fits, and three later starts are
                      refused. After another reset, 16 channels of
                      256-byte packets, no grants and a source that obeys
                      ``xoff``. All bits rise together as the free list
                      reaches pool_xoff, nothing is truncated, and they
                      clear when grants resume. After a reset, channel 6
                      holds 24 closed lines with no grants. core_clk is
                      held low for 200 ns while channel 6 is granted
                      every 8 sw_clk cycles. The first 12 grants are
                      answered with its first 12 lines and fill the free
                      FIFO to its full mark, ``deq_ready[6]`` is 0 before
                      each later grant, and the next 8 grants get no
                      response. Once core_clk runs, the next answered
                      grant returns the 13th line.
``align_crc``         16 channels of mixed traffic, one packet in twenty   DR5, R4
                      ending with error, alignment lost for 32 cycles.
                      After a reset, channel 4 sends a burst that ends at
                      the end of its second line while channel 9 has a
                      packet open, then alignment is lost. Control words
                      with CRC errors every 150 cycles of traffic, and a
                      cycle with a third burst control word. Seven cycles
                      with a control word failing CRC in lane 0 to 6,
                      data up to lane 6 and a burst control word in
                      lane 7, whose 24-byte packet must arrive whole.
                      Every open packet closes with an error descriptor
                      of the bytes written, no corrupted packet is good,
                      ALIGN.
``reset_core``        16 channels of mixed traffic. ``core_rst_n`` alone   DR7, R5
                      is pulsed for 25, 1 and 4.4 core cycles at
                      different phases, while the source keeps sending.
                      Grants in the long pulse and at the first sw_clk
                      edge after each pulse. Aborted descriptors, queues
                      restarting at lines c and 16 + c, no line from
                      before the reset, input taken from the first cycle
                      with a 0 in ``xoff``, counters cleared. After the
                      drain, a last pulse with channel 0's line full,
                      channel 1's packet open past a crossing and channel
                      2's end in its next line: aborted descriptors on
                      channels 1 and 2 only.
``reset_sw``          the same with ``sw_rst_n`` (26, 1 and 4.6 sw         DR7, R5
                      cycles). No aborted descriptor, and no response to
                      the grants during and right after the reset.
``ring``              reset values, masks, read-only and unused addresses  DR7, R6,
                      and forwarding. During traffic with idle input       S12
                      cycles and gaps in the grants, channel 7 disabled
                      and enabled again, CHAN_3, POOL and FLUSH changed,
                      counters read twice and never going back.
                      ``ring_rst_n`` alone with reads in the first ring
                      cycles after it, released late in a ring_clk cycle.
                      Then a frame in the input register as
                      ``ring_rst_n`` falls, and frames at the first four
                      edges after a release early in a cycle: the first
                      two and the held frame are dropped, the third and
                      fourth leave two cycles after they enter. CHAN_9
                      disabled by a write made during a core reset.
``flush``             16 channels of 100-byte packets in turn at full      DR4, DR6,
                      rate. After a reset, channel 2 sends a 100-byte      S7
                      packet, idles 400 cycles, sends 16 bytes and idles
                      again. FLUSH 40 with four packets 90 cycles apart,
                      and a packet paused for 150 cycles after its first
                      burst. Fourteen packets of one to three words on
                      channels 5, 6, 7, 13, 14 and 15, each starting at
                      segment c mod 8 after a flush, so that the
                      reservation alone crosses into the next line (S7),
                      each followed by a flush. Each tail arrives between
                      FLUSH - 4 and FLUSH + 60 cycles after its end, its
                      descriptor in the reservation's line, the next
                      packet starts one line further on, the paused one
                      is whole.
``disabled_channel``  15 channels of mixed traffic at full rate. Channel   S3
                      6 opens a 400-byte packet with a 16-word burst and
                      is disabled with the packet open. Its next burst, a
                      continuation, closes the packet with error (128
                      bytes) and its data is dropped. The same with a
                      start of packet, which is discarded and counted as
                      a discarded start. The error descriptors arrive
                      while the channel is still disabled. Enabled again,
                      the channel carries whole packets, the other
                      channels lose nothing, counters.
``idle_align``        16 channels of mixed traffic in 16-word bursts.      S9
                      ``pcs_aligned`` falls in one cycle without
                      ``pcs_valid`` inside a gap of 15 such cycles, with
                      a packet open on most channels. Later a loss of 8
                      cycles inside a gap of 20. Each loss counts in
                      ALIGN, every open packet closes with an error
                      descriptor of the bytes written, and the rest of
                      each burst is dropped.
``short_packets``     16 channels at full rate with burst control words    S1, S13,
                      five words apart, in three windows of 1,200          S15
                      cycles: random packets of one to three words; the
                      same with packets of up to seven words and one in
                      five of 100 to 1,000 bytes; packets of 5, 3 and 1
                      words in turn, which make every other cycle
                      ``B(end, start) d d d I(end) B(start) d I(end)``.
                      Every packet good, at least one cycle with three
                      ends and one with two starts. Then directed
                      cycles: two fragments of channel 0 in one cycle
                      ending in an idle control word, alone and after a
                      burst that continues a packet of channel 1; three
                      ends on channels 0 to 2 in one cycle and three
                      ends of channel 3 in one cycle; 16 cycles of two
                      starts and three ends over all channels; a failed
                      CRC between an idle end and the next burst control
                      word (the earlier packet good, the open one
                      errored); a failed CRC at word 0 before a fragment
                      that continues a packet (errored) and one that
                      starts a packet (good); an ignored control word
                      before an idle end, in one cycle and across a
                      cycle boundary (errored); a third burst control
                      word after two idle ends, and one after an end
                      carried by the second burst control word, with an
                      idle end after it (every open packet errored, the
                      idle ends taken, no packet from the ignored
                      words). After a reset, one-word packets of channel
                      4 in the third fragment end at word 7 and claim
                      segments of the ahead line; channels 5 and 13 end
                      an 88-byte packet at the end of a line and two
                      more packets in one cycle, which closes two lines,
                      channel 13 sending again in the next cycle; and
                      channels 3 and 7 end packets in the second and
                      third fragments and idle past the flush interval.
                      Each outcome exactly, tails within the flush bounds
                      and the next packets at segment c mod 8 of the
                      next line. Then a core reset with no packet open
                      (no aborted descriptor), a start in the third
                      fragment that closes channel 9's open packet, and
                      17 rounds in which such a start closes channel
                      11's 96-byte packet with the first end of its
                      line, so that these closes pass through every
                      entry of the slot 0 descriptor queue. Channel 1
                      then ends two packets that take it from segment 1
                      of its line past the next line, idles one cycle
                      and passes again with the second close still
                      owed: a 48-byte packet at the start of its ahead
                      line and a one-word packet started at word 7 whose
                      claim reaches two segments into the line taken in
                      that pass, its descriptor in that line. Outside
                      the packet rules, a start in the third fragment
                      closes the packet started by the second, on
                      channel 6 with no burst open at word 0 and on
                      channel 14 after fragment a ends its packet (32
                      bytes, errored, the other packets good).
``register_clamps``   channel 5 with xoff 3 and xon 6 and no grants:       S8
                      ``xoff[5]`` is set exactly while the channel holds
                      3 lines or more. POOL with pool_xoff 90 and
                      pool_xon 40, no grants: all bits rise below 90 free
                      lines and clear once the lines return. POOL with
                      pool_xon 120: the bits clear when the free list is
                      full again at 96 lines. Line caps written as 2
                      (channel 8) and 0 (channel 10) act as 3: 16, 16, a
                      160-byte packet truncated at the end of a third
                      line (128 and 112 bytes) and a refused packet.
====================  ===================================================  ===========

The bench list of the design holds twelve runs: ``workload``, ``channels``,
``in_step,short_mix,short_packets``, ``line_ends``, ``bank_overflow``,
``queue_full``, ``align_crc``, ``reset_core,reset_sw``, ``ring,flush``,
``disabled_channel``, ``idle_align`` and ``register_clamps``.

Every run prints ``FIGURE deq_latency_cycles``. A line ``FIGURE NAME VALUE``
becomes the figure ``bench_NAME``.

Cases added after release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench in ``tb/`` holds the cases below beside those of release 1.1. Each
joins one of the twelve runs after release 1.1's tests in it, so that those
keep their traffic. Each case of a mend (rows E1, F1 to F5 and F8 of the
design review) fails on the sources before the mend and passes on ``rtl/``:
``scripts/release_cases.sh`` showed it in run 29 for ``align_slot1``,
``same_cycle_line``, ``flush_two_lines``, ``abort_second_reset``,
``reset_overlap``, ``spare_rank`` and ``align_halted`` on release 1.1's
sources, and for ``cap_lowered`` on release 1.2's.

========================  =================================================  ========
case (run)                traffic and what it checks                         covers
========================  =================================================  ========
``align_slot1``           every channel ends a packet at segment 3 of a      E1
(``align_crc``)           fresh line and leaves a one-word packet open at
                          segment 4, within the packet rules, and then
                          ``pcs_aligned`` falls for 40 cycles, so every
                          close takes slot 1. Each packet's status and
                          length, traffic after the loss, the free list
                          full again, counters and ALIGN.
``align_slot0``           channels 0 to 7 leave a packet open whose claim    E1
(``idle_align``)          crosses into a fresh line, so every close takes
                          slot 0, and channels 8 to 15 add three first
                          ends each just before the loss. Checks as above.
``align_resets``          a core, a switch and a ring reset, each during     DR7, E1
(``reset_core``)          the close-out of 16 open packets at full rate,
                          with a PCS word, a grant or a ring read in the
                          first cycle after each reset. The ring case also
                          checks the free list and the counters.
``disabled_full``         channel 6 is disabled with a packet open while     S3
(``disabled_channel``)    the other 15 load D0 as far as the packet rules
                          allow, and a burst of channel 6 then adds its
                          error close. Every packet, the channel enabled
                          again, the free list and the counters.
``open_starts``           outside the packet rules: each channel holds a     S14, E2
(none)                    fresh line open, then a run of starts, each also
                          ending the previous burst's packet, loads D0 at
                          about three descriptors a cycle. No descriptor
                          over another, one descriptor for each packet with
                          bytes, refused starts in TRNC, the free list,
                          counters. A listed miss: it fails on
                          ``rtl/``, so it runs alone (``make misses``).
``owed_close_cap``        a channel that the switch never grants writes      reading 1
(``register_clamps``)     four lines and then the three-end cycle of the
                          specification, so that the second line's close is
                          owed, and in the pass with the close owed a start
                          at segment 6 needs the line taken in that pass.
                          With a cap of 8 (7 lines in use, 6 by the
                          count of a cycle earlier) the start is refused
                          with no descriptor and counts in TRNC; with a cap
                          of 10 it is taken whole. Every other packet, the
                          free list, PKTS, ERRS and TRNC. A cap of 9, where
                          the specification's count of a cycle earlier can
                          be read as 6 or 7, is left out.
``same_cycle_line``       channel 8 takes all 96 free lines, so channels 0   F4
(``line_ends``)           and 1 move on with no ahead line; three lines
                          come back, enough for a fragment but not for the
                          maintenance slot. A word of channel 0 crossing
                          into the next line, and a start of channel 1 at
                          segment 5 whose claim needs it, each in the cycle
                          in which that line is taken with a spare ready,
                          must be taken whole.
``waiting_flush``         channel 8 takes all 96 free lines, and channels    F4
(``line_ends``)           0 to 11 but 8 end a packet in their ahead lines
                          with no line after them, so every flush waits.
                          24 lines come back, handed out one a cycle from
                          channel 0 up. Meanwhile channel 11 starts a
                          packet with three words at the end of a cycle,
                          in the line taken in that cycle: it must start
                          at segment 3 of that line with every word in its
                          own segment, and every other packet exact.
``flush_two_lines``       channel 0: a cycle that passes two lines and       F1
(``register_clamps``)     ends a one-word packet whose descriptor takes
                          the next line, then idle; again with the owed
                          close taken by a burst that starts no packet.
                          The line with that descriptor flushed FLUSH - 4
                          to FLUSH + 60 cycles after the end, every
                          descriptor exact, counters.
``abort_second_reset``    16 channels with a packet open and a line read,    F2
(``disabled_channel``)    a core reset, then each channel granted at a
                          sw_clk edge that a second 1 ns core reset
                          precedes by 0.05 to 1.60 ns, and two core resets
                          10 ns apart with the switch granting on
                          deq_ready. Each abort given, or still owed after
                          the second reset and given at a later grant.
``reset_overlap``         22 overlapping resets after lines committed and    F3
(``channels``)            read: a core reset and a switch reset 4.8 to 6.0
                          ns later, and the reverse 4.0 to 4.8 ns later.
                          The design's Gray step assertions, and all
                          traffic checks.
``spare_rank``            channel 8 (cap 127) with one packet over every     F4
(``bank_overflow``)       free line, bursts with 2, 7 and 12 idle cycles
                          between, the burst that takes the last line once
                          the third fragment of its cycle. Truncated at
                          the end of its 98th line (6,272 bytes).
``align_halted``          ten times: 4 to 12 packets open, pcs_aligned 0,    F5
(``idle_align``)          1, 0 inside the close-out, then 1. ALIGN reads
                          10, every packet closed with error and its exact
                          length.
``cap_lowered``           channel 8 (cap 127) takes every free line, so      F8
(``register_clamps``)     channels 0 to 14 but 8 hold no ahead line, and
                          channel 15 fills its current and ahead lines
                          with a packet left open. Channel 8's lines come
                          back at one a cycle while channel 15 streams
                          eight words a cycle, each pass crossing into the
                          line taken in its own cycle, and CHAN_15 is
                          written to a line cap of 4 that applies in the
                          middle of the stream. That packet truncated with
                          status 2 at the end of a line taken in the
                          stream, every other packet exact, the free list
                          and the counters.
``scan_reset``            ``scan_mode`` 1 and ``scan_en`` 0, so every        DR7
(``reset_core``)          domain runs on scan_clk and the reset pins act
                          directly. ``core_rst_n`` and ``sw_rst_n`` held
                          for 4 scan_clk cycles, then ``xoff`` must leave
                          all ones within 30 cycles (queue reset handshake
                          and configuration transfer). Then ``scan_mode``
                          0 under reset, a reset of all three domains and
                          one packet on each of channels 0 to 3, delivered
                          and counted.
========================  =================================================  ========

Every run of the bench prints ``descriptor digest D, by queue place P, over
N descriptors``: D hashes every descriptor that the switch side receives, in
order, and P the same with each start line taken as its place in its
channel's queue. At commit 1aa8ed4, ``make eco1-digests`` ran release 1.1's
twelve runs with release 1.2's bench on release 1.1's sources and on release
1.2's and compared them, run by run (``scripts/compare_digests.py``, tested
with equal, moved, differing and missing digests in ``tests/test_digests.py``).
The results are in run 20.

On ``rtl/`` with this bench (sign-off run 29), the bench and coverage
checks pass and the mutant check catches 26 of 30 mutants over all modules (26 needed) and 16 of 20 in control logic (14
needed), with the same survivors as on release 1.2. The four survivors of the
draw over all modules change no output that the documents fix, as argued
below; none of the arguments is a proof, and none was checked by a model.
``scan_reset`` was added for mutant 17, which it catches
(``xoff ffff 30 scan_clk cycles after the resets in scan capture``).
``waiting_flush`` was added for mutant 28, bit 13 of role b's pointer sum
stuck at 0, which it catches (``channel 11 packet 2360 word 2 is
bee7103ff8f91ecd, expected bee71024df5ad91c``). Such a sum of 14 or more
needs a pass with no packet open and the pointer at 11 or more. A flush that
waits for a line leaves the pointer at 8 + c mod 8 until the line is taken,
so channel 11 reaches it with 11 and a start of three words.

======  =============================================================================
mutant  analysis
======  =============================================================================
4       ``fin_grant[3]`` inverted in the line pool's bypass that gives a channel
        granted a line in the last cycle with no ahead line that line as its ahead
        line; index 3 is the maintenance slot. The maintenance slot's channel is
        never active in its own pass, and the crossbar reads ``ahead_line`` only for
        the role channels of that pass, so the changed value is never used.
18      The write clock of bank 4's SRAM inverted, as in release 1.1's draw (see
        Mutants): no output changes in zero-delay simulation.
20      The request flop of the counter copy loses its ring reset, as release 1.1's
        mutant 21 (see Mutants). The copy is still cleared and reads 0 until the
        first copy after the reset, which comes no later than without the mutant,
        so the specification's bound of 12 ring_clk cycles holds; only an earlier
        first copy differs, and no document gives an earliest time. A case
        that required the first read after a ring reset to be 0 passed on a hand
        copy of this mutant and was withdrawn.
26      ``ends_initial & pointer_initial[r][16]`` stuck at 0 in the end flag of the
        line after next (role c alone in the netlist). Role c's one fragment follows
        the second burst control word of its cycle, at word 5 or later under
        BurstShort, so it ends its open packet after at most one data word; the end
        position never exceeds segment 16 and the term is never 1 within the packet
        rules. A case with burst control words closer than five words was outside
        the rules and was withdrawn. A flush that waits for a line leaves the
        pointer at up to 15, but with no packet open, and the pass that opens one
        from there takes the line and moves the pointer back into the current line.
======  =============================================================================

=================  ============================================================
run                figures
=================  ============================================================
``workload``       ``throughput_gbyte_s``, ``xoff_cycles``
``channels``       ``one_channel_gbyte_s``, ``two_channels_gbyte_s``,
                   ``four_channels_gbyte_s`` and their ``_truncations``
``in_step``        ``in_step_gbyte_s``, ``in_step_after_flush_gbyte_s``
``short_mix``      ``short_mix_72_32_gbyte_s``, ``short_mix_72_8_gbyte_s``
``short_packets``  ``short_packets_gbyte_s``, ``short_long_gbyte_s``,
                   ``short_three_ends_gbyte_s``, ``short_three_end_cycles``,
                   ``short_two_start_cycles``
``line_ends``      ``line_aligned_gbyte_s``, ``two_descriptor_lines``
``bank_overflow``  ``overflow_truncations``
``queue_full``     ``pool_xoff_free_lines``
``reset_core``     ``aborted_descriptors``
``flush``          ``round_robin_100_gbyte_s``, ``tail_ns``,
                   ``short_flush_tail_ns``
=================  ============================================================

Rules where the documents are open
----------------------------------

The bench takes these rules where the specification and the interface
document leave the outcome open. Several of them are also rules of the ILRX
derived sizes document (Rules fixed by the model).

- Data is compared in whole 64-bit words, so the byte order of a packet's last
  word is not assumed.
- A packet ended by ``1xyz`` counts 8(n - 1) + xyz bytes, even when it is
  marked errored. A packet ended by ``0001``, by a new start on its channel or
  by alignment loss counts 8n bytes. ``eop_format`` 0010 to 0111 ends a packet
  with error.
- A packet with no byte in the buffer may end without a descriptor, and its
  four reserved segments may still move the channel's pointer. A descriptor
  of length 0 for it is accepted too.
- A flush is required when a channel has idled more than FLUSH + 12 cycles
  after an end that leaves its line partly claimed, and excluded below
  FLUSH - 12. In between either placement is accepted. Idle means no burst
  control word, data word or end of the channel.
- Grants sampled up to 10 sw_clk edges after ``core_rst_n`` falls may still
  be answered with lines from before the reset. An aborted descriptor, and a
  line that answers a later grant, belongs to the queues after the reset.
- An aborted descriptor is required when the last line delivered before a
  core reset holds claimed segments of a packet that has no descriptor yet.
  It is refused when no such packet exists or no delivered line reaches its
  start, and accepted otherwise.
- A register write is taken as in force 42 ring cycles after its
  acknowledge. A write that enables a channel counts at once for the
  ``xoff`` check.
- A line cap written below 3 acts as 3, a pool_xon written above 96 acts as
  96, and an ``xoff`` bit whose set and clear conditions both hold is set,
  for each channel and for the pool (design review S8). The interface
  document still gives a minimum line cap of 2.
- ``pcs_aligned`` is judged in every cycle, with or without ``pcs_valid``,
  as the specification states (Lane alignment loss, design review S9).
- The lines in use of a channel that reads nothing are its lines up to the
  one holding its highest claimed segment, and its ahead line, up to the line
  cap. The pool check allows one line of error on the free list and the
  release at xon two lines.

Bring-up
--------

The RTL was not available while the bench was written, so the bench was
brought up against a behavioural stand-in of ILRX written from the same two
documents and kept outside the repository. Verilator 5.046 builds the bench
around an empty design in about 17 s on four threads and 54 s on one, where
a bench of a few lines takes 9 s and 20 s (measured with other jobs running
on the machine). All twelve runs pass on the stand-in for seeds 1 to
8, with random and all-ones initial values of every variable
(``--x-initial unique``), in the four-state simulator, and with a core_clk
period of 1.0 ns. Each run takes 0.1 to 0.3 s of wall time and simulates 2 to
6.5 us, about 56 us and 67,000 core cycles for all twelve.

The bench was seen to fail on each of these faults injected into the stand-in.

=============================================================  ==============================
fault                                                          runs that fail
=============================================================  ==============================
no response to any grant, or no design at all                  all
one line skipped by the read pointer                           all
one data word inverted                                         all
no flush                                                       all but ``bank_overflow``
response one cycle early                                       all
``deq_ready`` not counting the grant just sampled              all
ring answers one cycle late                                    all
PKTS_0 not counted                                             all but ``flush``
timestamp counting twice from cycle 3,000                      six
flush interval halved                                          five
descriptor slots swapped                                       eight
ring writes lost, or configuration never applied               ``line_ends``, ``queue_full``,
                                                               ``ring``, ``flush``
a third event of a cycle accepted                              ``align_crc``
no aborted descriptor after a write side reset                 ``reset_core``
aborted descriptors after a read side reset too                ``reset_sw``
``xoff`` set one line above its threshold, or no pool rule     ``queue_full``
unused register address reading 1                              ``ring``
=============================================================  ==============================

The twelve earlier tests pass on the RTL for seeds 1 to 3 (Verilator 5.046,
core_clk 0.8333 ns, 0.1 to 0.5 s of wall time each). The checks added after
the RTL arrived were seen to fail on these faults injected into a copy of the
bench.

=============================================================  ==============================
fault                                                          runs that fail
=============================================================  ==============================
CHAN_13 xoff written as 2 lines during full-rate traffic       ``workload``
truncated length expected 8 bytes short                        ``line_ends``
aborted descriptor expected on channel 0 too                   ``reset_core``
PKTS_3 expected one higher after the ring reset                ``align_crc``, ``reset_core``
TRNC_0 expected with one refusal fewer in the channel 0 case   ``queue_full``
start after a flush expected one line after the packet's last  ``flush`` (the reservation
data word instead of its last claimed segment                  crossings)
=============================================================  ==============================

Results on the RTL
------------------

The last bench check on the RTL,
``signoff run signoff/ilrx.toml --only lock,design,bench -j 2`` on commit
d478d19, passed all 18 items in 75 s: the twelve runs of the bench list
(seed 1), the single instance of the design, the four clock periods and the
reset share. Most of that time went into building the bench, while a whole
sign-off run shared the machine. The twelve runs took 7.0 s of simulation
together, 0.17 s (``bank_overflow``) to 1.12 s (``reset_core,reset_sw``) each,
and simulated 92 us. ``disabled_channel`` and ``register_clamps`` pass, as the
RTL now closes a disabled channel's open packet and applies both clamps. All
twelve runs also pass for seeds 2 and 3 with the same build (Verilator 5.046,
core_clk 0.8333 ns).

``short_packets`` checks the count of burst control words alone and the cases
that depend on it (design review S1, S13 and S15). On the RTL before that
change, which counted idle ends as events, the run
``in_step,short_mix,short_packets`` failed at the first check of
``short_packets``, ``channel 11 packet 4635 delivered with status 1, expected
0`` at 8,044.9 ns (seed 1): that RTL ignored the third event of a cycle with
three ends and marked every open packet errored. The check for three-end
cycles fails when the source keeps its default spacing. The write latency is
internal to the design and is not measured by the bench. The data check bounds
it only loosely, because a line is read only after its commit count has
crossed to the read side, several cycles after the writes that the 8-cycle
bound covers.

``make bench-fourstate`` runs every run of the bench list in the four-state
simulator with seed 1, on the RTL and the SRAM model, and writes one log a run
to ``build/bench_fourstate``. It passes when every run ends with
``BENCH PASS``. On commit d478d19 (THREADS=2, 13 s for all twelve) every run
ended with ``BENCH PASS``, the same verdict as in the bench check above. The
simulator exited with 1 on every run, because the line pool's assertions fire
337 times in the first 6.25 ns of the start reset from the unknown start
state (see Four-state reset simulation), and no assertion fired later. With
registers started at 0, ``align_crc`` and ``line_ends`` (run by hand) exited
with 0. The target therefore judges a run by its verdict alone. On a copy with
the ``restart_low_end`` patch below it failed, with ``bank_overflow`` stopped
at the same check as in Verilator.

The runs' own summaries differ from the two-state runs in eight of the twelve
runs, although every check passes in both. For example ``align_crc`` delivers
240 packets against 230, and in ``line_ends`` the line-aligned window ends one
core cycle earlier and ``two_descriptor_lines`` is 594 against 595. The
differences remain with registers started at 0, so they do not come from the
unknown start. Their cause was not traced.

The checks that pass on the RTL were seen to fail on these faults.
``tests/bench_faults/run.py`` copies ``rtl`` and ``tb`` to
``build/bench_faults``, applies each patch, builds the bench with Verilator,
and fails unless the run fails at the named check (about a minute for each
patch). The patches marked (bench) change the bench, all others the RTL.

=============================  ===================  ==================================================
patch                          run                  first error
=============================  ===================  ==================================================
``xoff_clear_wins``            ``register_clamps``  ``xoff[5] is 0 with 3 lines in use, xoff 3 and
                                                    xon 6``
``pool_clear_wins``            ``register_clamps``  ``xoff 0000 with at most 88 lines free,
                                                    pool_xoff 90 and pool_xon 40``
``aligned_only_when_valid``    ``idle_align``       ``channel 15 packet 45 delivered with status 0,
                                                    expected 1`` (``align_crc`` passes on this fault)
``restart_low_end`` (bench)    ``bank_overflow``    ``channel 5 packet 37 starts at line 37 segment 1
                                                    (position 25), expected position 20``
``full_grant_answered``        ``queue_full``       ``grant of channel 6 at edge 9334 answered,
                                                    expected no response`` (R1 ignores the full flag)
``full_grant_skips_line``      ``queue_full``       ``channel 6 descriptor 194604000000001d: start
                                                    line 40 is not among the lines delivered since
                                                    the last packet`` (a refused grant moves the
                                                    head line)
``fifo_full_at_11``            ``queue_full``       ``deq_ready[6] is 0 before grant 12 with 11 lines
                                                    in the free FIFO``, then ``grant of channel 6 at
                                                    edge 9326 not answered with a line``
``length_wraps``               ``line_ends``        ``channel 4 packet 2237 length 37, expected
                                                    16381`` (the count of all words but the last
                                                    does not saturate)
``length_rule_swap`` (bench)   ``line_ends``        ``channel 4 packet 2237 length 16381, expected
                                                    16373`` (the two xyz rules exchanged)
``truncated_end_reported``     ``line_ends``        ``channel 8 packet 2008 length 128, expected
                                                    160`` (the end of a truncated packet reaches the
                                                    descriptor writer, which still owes it one)
``truncation_as_error``        ``line_ends``        ``PKTS_8 and ERRS_8 read 913 and 1, expected 913
                                                    and 0``
``timestamp_zero_early``       ``line_ends``        ``channel 8 packet 0 timestamp 21 puts the
                                                    counter's zero at core cycle 55, expected 59 to
                                                    75`` (counter reset 8 higher)
``timestamp_by_slot``          ``workload``         ``channel 2 packet 2 timestamp 20, expected 19``
                                                    (a start in fragment k stamped k later)
``ring_input_not_reset``       ``ring``             ``ring frame d403801c2430 left the node unasked``
``ring_output_not_reset``      ``ring``             ``ring frame 0d015a5a0001 forwarded during a ring
                                                    reset``
``ring_drop_third`` (bench)    ``ring``             ``ring frame d403801c2430 left the node unasked``
                                                    (a frame at the third edge taken as dropped)
=============================  ===================  ==================================================

Mutants
-------

The mutant check was run with
``signoff run signoff/ilrx.toml --only lock,design,bench,mutants --out build/signoff/mutants``.
It needs every run to pass with no mutant, so ``disabled_channel`` and
``register_clamps`` were left out of the bench list for that run (ten runs).

==========================================  ========================  ====================
bench                                       all modules (26 needed)   control (14 needed)
==========================================  ========================  ====================
twelve earlier runs                         24 of 30                  16 of 20
ten runs, with the channel 3 case           25 of 30                  16 of 20
==========================================  ========================  ====================

Mutant 28 was proved equivalent by the check in both runs. Mutant 29 is now
caught by ``queue_full``. The bar of 26 is not met. The five survivors of the
draw over all modules change no output that the documents fix, as argued
below. None of the arguments is a proof. Mutants 24, 26, 29 and 30 were also
run by hand on the twelve earlier tests with seeds 1 to 5 (240 runs) before
the channel 3 case was added, and none was caught.

======  =============================================================================
mutant  analysis
======  =============================================================================
29      ``last_ahead[0]`` stuck at 1 for channel 3 in ``eff_ahead``. When channel 3
        takes its last line as fragment a of a cycle and then idles, it keeps an ahead
        line it does not hold. Caught by the channel 3 case of ``queue_full``: the
        third packet is not truncated at the end of its line.
18      The write clock of bank 4's SRAM inverted. The same address and data are written
        half a core_clk cycle later. A line is read only after its commit count has
        crossed the two-flop synchronizer, more than a sw_clk cycle after its last
        write, and it is written again only after it has been read and freed. No output
        changes in zero-delay simulation. The write timing of the macro is a matter for
        the timing checks.
21      The request flop of the counter copy loses its ring reset, so the copy
        handshake runs on during a ring reset instead of restarting after it. The
        copy itself is still reset, so both designs read 0 right after a ring reset and
        a new copy a few ring cycles later. Only the cycle in which the first copy
        arrives differs, and the documents give no value for those cycles (a copy may
        be 200 ring cycles old, S12).
24      The upper bound of a start's reserved lines inverted for line 1, which sets the
        continue bit of the ahead line when a packet starts and reserves only in the
        current line. Every event that later places a packet in that line writes the
        bit again (a start sets it, an end or truncation there clears it), and a line
        closes only after such an event or after a flush, which needs a packet end in
        the line. The wrong bit is overwritten before the line is delivered, and only
        delivered lines feed the aborted descriptor.
26      Slot b's role bit stuck at 1 in the truncation line. It matters only when slot
        b continues the channel of slot a, and then role 1 reads the same channel, so
        the two limits differ only in the spare line needed for a third line (limit 2
        against 1). A truncation at limit 2 needs a fragment to pass segment 24 of the
        cycle's window, while a cycle starts at segment 8 at most (12 from a
        reservation) and carries at most seven data words.
30      The lower bound of an end's line range inverted for line 0, so line 0's
        continue bit is not set when a packet that covers line 0 ends or is truncated
        in line 1. The bit is already 1, from the packet's start or from the claim of
        the open packet carried across the last line close.
======  =============================================================================

The control survivors are 99, 107, 108 and 109, as before. They were not
analysed further, since that bar is met.

The make signoff run of commit ec87857 (run 09), on the frozen RTL with all
twelve runs, drew its mutants afresh from the changed sources, so its numbers
name other mutants than the table above. It caught 25 of 30 over all modules
(one proved equivalent) and 17 of 20 in control logic. Its survivors over all
modules are analysed below, with the cases added for them. Each mutant was
applied by hand to a copy of the RTL outside the repository and the twelve runs
were simulated on it (seed 1), and the bench was also built on the sign-off
run's own mutated netlist and run with the mutant selected.

======  =============================================================================
mutant  analysis
======  =============================================================================
29      The refusal of a start in slot c, the slot opened by the cycle's second burst
        control word, is taken from the channel's second start in the cycle instead of
        its first. A start whose four segments just fit in the last line of a channel
        without an ahead line is then refused although its data is written. Caught by
        the channel 0 case of ``queue_full``: the 24-byte packet opened by the second
        burst control word of its cycle arrives with no descriptor. The TRNC counter
        of the line cap cases is now checked exactly, so a refusal that is counted
        but not made, or made but not counted, also fails.
30      Lane 7 is left out of the search for a later control word behind lane 4, so a
        control word in lane 4 counts as the last of its cycle when lane 7 holds one
        too. After a CRC failure in lane 4 the data of the next cycle is then
        discarded, although the burst control word in lane 7 was accepted. Caught by
        the CRC lane cases of ``align_crc``, which put the failing control word in
        each lane 0 to 6 and the burst control word in lane 7.
26      Bit 13 of role b's write pointer is lost when a start takes the pointer of a
        channel without an open packet past segment 13 with at most three words. The
        pointer counts segments from the channel's current line and is moved down a
        line when that line closes, so a closed channel starts its cycle at segment 8
        at most. The one way past segment 10 is a flush while the channel holds no
        ahead line (it waits at segment 8 + c mod 8 of the old line), followed by a
        start in the very cycle in which a line becomes free to take. No run was
        found that hits that cycle, and the mutant survives.
18      The write clock of bank 4's SRAM inverted. The same address and data are written
        half a core_clk cycle later. A line is read only after its commit count has
        crossed the two-flop synchronizer, more than a sw_clk cycle after its last
        write, and it is written again only after it has been read and freed. No output
        changes in zero-delay simulation, and the mutant survives.
21      The request flop of the counter copy loses its ring reset, so the copy
        handshake runs on during a ring reset instead of restarting after it. The
        copy itself is still reset, so both designs read 0 right after a ring reset and
        a new copy a few ring cycles later. Only the cycle in which the first copy
        arrives differs, and the documents give no value for those cycles (a copy may
        be 200 ring cycles old, S12). The mutant survives.
======  =============================================================================

The control survivors 98 (the read side's record of the continue bit taken
while stopped), 108 (slot 0 descriptor queue's fourth push stuck at 0) and 109
(the counter copy's request raised before the acknowledge falls) were not
analysed further, since that bar is met.

With these cases the mutant check alone,
``signoff run signoff/ilrx.toml --only mutants --out build/so-mutants``, run on
the same draw with all twelve runs, catches 27 of 30 over all modules (90%,
mutant 27 proved equivalent) and 17 of 20 in control logic (85%), in 11 min.
Both bars are met. The survivors are 18, 21 and 26 over all modules and 98, 108
and 109 in control logic.

The RTL of commit 2578cde, which takes up to three packet ends a cycle, drew
its mutants afresh again. The mutant check alone on that RTL,
``signoff run signoff/ilrx.toml --only mutants``, with all twelve runs, caught
26 of 30 over all modules and 16 of 20 in control logic, so both bars are met.
The figures of a whole sign-off run are those of its own run record. The
survivors 18, 21 and 27 are the bank 4 write clock, the counter copy's ring
reset and bit 13 of the tracker's pointer sum (26 in the table above), and
their analysis stands. The new survivors are analysed below. The cases added
for them were checked by hand: each mutant was applied to a copy of the RTL
outside the repository, and ``in_step,short_mix,short_packets`` was simulated
on it and on the unchanged RTL (seed 1). The unchanged RTL passes and both
mutants fail.

======  =============================================================================
mutant  analysis
======  =============================================================================
2       After an end in fragment c the descriptor writer keeps the packet pending,
        so the channel's register still holds an open packet. No descriptor changes,
        because a start sets the bit anyway and the tracker reports no end,
        truncation or error close for a channel without an open packet. The bit
        reaches the continue bits instead: every line from the packet's first line
        in the cycle to the role's last claimed line is marked as continuing. When
        no later start in the line writes the bit again, as after a flush or a claim
        that reaches the ahead line, the line is delivered with its continue bit
        set, and a reset of the write side alone then gives the channel an aborted
        descriptor. Caught by the write side reset added at the end of
        ``short_packets``, after every packet has been delivered: channels 4 and 7
        last ended packets in the third fragment, and channel 4 receives an aborted
        descriptor although no packet is open.
107     The slot 0 descriptor queue takes no data for descriptor 3, the error close
        of the packet that fragment c's start closes, although its tail moves past
        the entry. When that close is the first end of its line, the descriptor SRAM
        receives the entry's old contents. No run closed a packet by a start in the
        third fragment before any other end in the line. Caught by the case added to
        ``short_packets`` after that reset: channel 9 leaves a five-word packet open,
        and the next cycle carries a packet of channel 2 and then a start of channel
        9 in the third fragment. With the mutant the descriptor in channel 9's line
        names channel 1.
97      The read side records a line's continue bit also while it is stopped. A line
        can be in R3 while the read side is stopped only in the first cycle of a
        stop, and R4 drops it. A stop begins either with the read side's own reset,
        which clears the record with priority, or with the queue hold of a write side
        reset, and ``write_reset_seen`` rises at the same edge as that hold and
        clears the record in exactly that cycle. The record is therefore never
        different, and the mutant is judged equivalent. This follows from the reset
        handshake as written and is not a proof, so no case was added.
======  =============================================================================

The mutant check was run again with these cases
(``signoff run signoff/ilrx.toml --only bench,mutants -j 2`` on commit
c4ea5b7), and once more after the channel 11 case below was added (the same
command on commit d25ae88 with that case, ``--out build/so-mut``, 17 min).
Both runs drew the same 50 mutants.

=======================================  ========================  ====================
bench                                    all modules (26 needed)   control (14 needed)
=======================================  ========================  ====================
commit c4ea5b7                           27 of 30                  16 of 20
commit d25ae88 and the channel 11 case   27 of 30                  17 of 20
commit ed62923 (``make function``)       27 of 30                  17 of 20
=======================================  ========================  ====================

The last row is ``make function`` (the lock, design, bench, coverage and
mutant checks) on commit ed62923, whose bench also has the cases of channels
1, 6 and 14. It drew the same mutants and left the same survivors as the
second run.

Mutant 2 is caught in both runs, and 107 only in the second, by the channel
11 case. The survivors of the second run are 18, 21 and 27 over all modules
and 97 in control logic, analysed above, and 108 and 109 in control logic.
Mutants 107, 108 and 109 are analysed below. Each was applied by hand to a
copy of the RTL outside the repository and simulated beside the unchanged RTL,
107 with ``in_step,short_mix,short_packets`` (seeds 1 to 3) and 108 and 109
with all twelve runs (seed 1). For 107 the bench was also built on the
sign-off command's mutated netlist and run with that mutant selected.

======  =============================================================================
mutant  analysis
======  =============================================================================
107     The sign-off command's mutant withholds descriptor 3 from entry 12 of the
        slot 0 queue's 17 entries only. In its netlist the one changed enable drives
        the entry's data, line and stamp, so the entry keeps the descriptor last
        written there. The queue writes that descriptor to its old line again, and
        the line of the close delivers whatever its slot 0 held before. The channel
        9 case puts its close into entry 1, because the core reset before it clears
        the queue, and the one other such close in the twelve runs goes to entry 3
        (``line_ends``). The copy of the RTL used for the table
        above withheld descriptor 3 from all entries, which is why it was caught
        there. In the new case channel 11 opens a packet with seven words. In the
        next cycle one burst control word continues it for five words and a second
        starts a one-word packet in the third fragment, which closes the open packet
        with the first end of its line. The next round's first control word ends the
        one-word packet. Each round after the first puts two descriptors into the
        slot 0 queue, so the 17 closes go once to each entry. On the unchanged RTL
        the closes arrive with status 1 and 96 bytes and the one-word packets good.
        With the mutant the fourteenth close goes to entry 12, and the bench fails
        with ``descriptor 3d5f000c00000cb9 in a line of channel 11 names channel
        15`` at 13,884.1 ns, a descriptor left in that line before the core reset.
        The copy of the RTL first stops on the line pool's assertion ``write to a
        committed line``, from the old descriptor written to its old line. The
        mutant check reports the same bench failure.
108     The ring side raises the next request one ring_clk cycle after each copy
        instead of waiting until the synchronized acknowledge has fallen, and the
        stale acknowledge lets it take the held value again at the following edge.
        The core side still sees the request fall and rise, since one ring_clk
        cycle spans six core_clk cycles, and copies the counters about three
        core_clk cycles after the rise, before the ring side takes them. Each copy
        is therefore a whole snapshot of the counters, only a fresher one. With a
        probe bound to the counter copy, ``workload`` took 709 copies in 1,442
        ring_clk cycles against 237 on the unchanged RTL, the acknowledge was high
        at each copy, and all twelve runs passed. The documents bound only the age of a copy
        (twelve ring_clk cycles in the read side document, 200 in the interface),
        so no read can fail on a fresher one. What the mutant loses is the margin of
        the crossing. The ring side takes the held value less than one ring_clk
        cycle after it changes instead of after a whole handshake round, which
        rests on the ratio of the clocks and does not show in zero-delay
        simulation. No case was added, and the mutant survives.
109     The core side copies the counters at each core_clk edge at which its
        acknowledge is low, instead of only at the edge at which the synchronized
        request rises. That edge is the last of these copies, and the held value
        stays frozen while the acknowledge is high. The ring side takes the held
        value only when it sees the acknowledge while its request is still high,
        and the acknowledge stays high until the request falls. The acknowledge
        follows the request within about three core_clk cycles, well inside a
        ring_clk cycle, also when a ring reset cuts a handshake short. The value
        taken is therefore the one the unchanged RTL takes. With the same probe,
        the copies in all twelve runs took the same values at the same times as on
        the unchanged RTL, and the acknowledge was high at each copy. The mutant is
        judged equivalent. The argument assumes the clock ratio and is not a proof,
        so no case was added.
======  =============================================================================

The synthesized and routed netlists are simulated by the sign-off command's
gate-level check, which runs the bench on both from three random starts and
from all ones. In run 09, in run 11 (commit 2578cde, the RTL that takes
three ends a cycle) and in run 12 (commit d25ae88, release 1.0) all 24 items
passed, and so did the gate-level check alone
(``signoff run signoff/ilrx.toml --only lock,design,gatesim -j 2``) with the
bench of commit ed62923, which adds the cases of channels 1, 6, 11 and 14, on
the same layout (850 s). In run 11 the mutant check of the whole run caught 26 of 30 over all
modules and 16 of 20 in control logic, with the bench of that commit. In run
12 it caught 27 of 30 and 16 of 20, with the bench of d25ae88, which has the
channel 9 case but not the channel 11 case.

Coverage
--------

Coverage was measured with
``signoff run signoff/ilrx.toml --only lock,design,bench,coverage --out build/signoff/coverage``,
with the same ten runs as the mutant check. The bar is 90% of lines and of
branches.

======================  ========================  ========================
bench                   lines                     branches
======================  ========================  ========================
twelve earlier runs     99.49% (1,758 of 1,767)   97.53% (474 of 486)
ten runs                99.49% (1,758 of 1,767)   97.53% (474 of 486)
run 11, twelve runs     99.50% (1,794 of 1,803)   98.16% (479 of 488)
commit d478d19          99.50% (1,794 of 1,803)   98.16% (479 of 488)
commit 09a895b and the  99.89% (1,801 of 1,803)   98.77% (482 of 488)
channel 1, 6 and 14
cases
======================  ========================  ========================

The row of run 11 is the whole sign-off run of commit 2578cde, with the RTL
that takes three ends a cycle and ``short_packets``.

The row of commit d478d19 comes from
``signoff run signoff/ilrx.toml --only lock,design,bench,coverage -j 2`` on
that commit, whose bench adds the cases of channels 9 and 11 to
``short_packets`` (147 s for coverage). The bar was met before these changes. The additions
that pass on the RTL (``idle_align``, the channel 3 case and the exact
restart) reach no further line or branch, and ``disabled_channel`` and
``register_clamps`` were not counted in the first two rows. The long packets
of ``line_ends`` reach the saturation of the descriptor writer's word count at
2,047 words, which the first two rows missed.

In that run ``coverage/uncovered.txt`` listed the same nine branch points as
in run 11, and the nine lines not reached belonged to the four ``if`` and
``case`` arms among them, at lines 160, 594, 677 and 315, each with its body.

The last row comes from
``signoff run signoff/ilrx.toml --only lock,design,bench,coverage -j 2 --out build/so-cov``
on commit 09a895b with the cases of channels 1, 6 and 14 added to the end of
``short_packets`` (104 s for the bench, 107 s for coverage, every item
passed). The starts of channels 6 and 14 that close the packet started
earlier in their cycle reach the close in phase FIRST in the plan and the
tracker (lines 160 and 677). Channel 6's closed packet runs from segment 6
into the next line, which also reaches the line range of an error close in
the descriptor writer (line 315). The channel 1 case reaches no further
point. The six points below are not reached, and the only lines not reached
are line 594 of the tracker and its body. Four points in constant functions
are not counted.

==============================  ============================================================
point                           arm not reached
==============================  ============================================================
``ilrx_clock_mux.sv:8``         ``scan_mode`` at 1
``ilrx_reset_sync.sv:19``       ``scan_mode`` at 1
``ilrx_burst_tracker.sv:594``   slot 1 in phase SECOND, which the tracker drops
``ilrx_burst_tracker.sv:670``   a start in the third line
``ilrx_crossbar.sv:114``        a truncation that loses one of the first nine segments
``ilrx_crossbar.sv:184``        a word written to the third line
==============================  ============================================================

The two third-line arms cannot be reached within the packet rules. A copy of
the line close model (ILRX protocol models, Line close model) was run with two
further assertions: no packet starts, and no data word is written, at segment
16 or beyond, counted from the oldest line not yet closed. It found no error
in its 15,863 states, and with the limit set at segment 15 both assertions
failed, so starts and words reach segment 15 and no further. A pass therefore
reaches the line taken in its cycle only through the claim of a packet that
starts at segment 13 to 15, as in the channel 1 case. The two arms, and the
third-line terms of the tracker's masks, serve links outside the packet rules
only.

The close in phase FIRST has no sequence within the packet rules. It needs a
start of a channel in a cycle in which an earlier burst control word of the
same channel started a packet that is still open, and within the rules a
channel starts a packet only with none open. The channels 6 and 14 cases
break that rule on purpose. A burst of a disabled channel cannot make the
close, because enable is sampled once a cycle for every burst control word,
so the earlier start of the cycle was disabled too and opened no packet.

Four-state reset simulation
---------------------------

The four-state reset simulation checks that no control output of ILRX is
unknown after reset when every flop and every SRAM word starts unknown. The
testbench ``ilrx_fourstate_tb`` (``tests/fourstate``) instantiates the design
with the SRAM model and sets no initial value inside it. ``pcs_valid``,
``deq_grant``, ``ring_in_valid``, ``scan_mode``, ``scan_en`` and ``scan_in``
are held at 0, the other inputs at 0 except ``pcs_aligned`` at 1. The four
clocks run at their periods from time 0. All three resets are low for the
first 20.3 ns (four ring_clk cycles) and are released together.

The control outputs are sampled on every falling edge of their clock for
4 us from the release, which covers the reset handshake, the first
configuration transfer (ILRX specification, Resets) and the idle state after
them.

====================  ========
output                clock
====================  ========
``xoff``              core_clk
``deq_ready``         sw_clk
``deq_valid``         sw_clk
``deq_desc_valid``    sw_clk
``deq_line_channel``  sw_clk
``ring_out_valid``    ring_clk
``scan_out``          scan_clk
====================  ========

A sample with an X or Z bit is an error that names the output and the time.
The run also fails when ``xoff`` has not left all ones by the end of the
window, since the outputs would then still be held by the handshake. A run
ends with ``FOURSTATE PASS`` or ``FOURSTATE FAIL`` and exits with 1 on any
error. The data outputs (``deq_line``, ``deq_data``, ``deq_desc0``,
``deq_desc1`` and ``ring_out_data``) are not checked.

The design's own assertions are switched off while the resets are low and on
again at the release. In a four-state start the clear of the line pool is
unknown for the first eight core_clk cycles of the reset, an unknown ``if``
takes the assertion branch, and the line pool's assertions then report
failures (commit count, close queue, write to a committed line) that come from
the start state alone. After the release they are active and none fires.

``make fourstate`` runs the testbench on the sources in ``build/fourstate``
and passes only on exit 0 with ``FOURSTATE PASS`` in the log.
``make fourstate-fault`` copies ``rtl`` to ``build/fourstate/bad``, applies
``tests/fourstate/bad_reset.patch``, which removes the reset of the ``xoff``
register, runs the same testbench and passes only when that run fails. A
simulator that does not compile or run the design fails both targets.

===========================================  ==========================================================
run                                          result
===========================================  ==========================================================
``make fourstate``                           pass: the seven outputs known in each of 4,800 core_clk
                                             cycles (20.3 ns to 4020.3 ns), ``xoff`` leaves all ones at
                                             35.8 ns, 2 s of wall time
``make fourstate-fault``                     the check fails as required: ``xoff`` unknown from
                                             20.8 ns, 18 unknown samples, exit 1
reset of the read side's abort flags         fails: ``deq_ready`` unknown from 29.6 ns to the end of
removed (run by hand)                        the window
reset of the ``deq_valid`` register          passes: the flag is reloaded with 0 during the reset from
removed (run by hand)                        pipeline flags that have a reset, so the fault is not seen
                                             at the outputs
===========================================  ==========================================================

Only this idle start was run. Resets of one domain alone, resets during
traffic and the scan mode were not simulated in four states.

Scan shift simulation
---------------------

``make scan-shift`` checks that every scan chain of the routed netlist shifts.
``scripts/scan_chains.py`` traces each chain from ``scan_in[k]`` through
buffers, inverters, scan flops and lockup latches to ``scan_out[k]``, and
records its length, its inversion (the SDFH and SDFL flops have only QN) and
the number of scan_clk cycles from input to output. The trace fails on a chain
count other than 16, a chain that stops, forks, loops or reaches the wrong
output, a scan flop on no chain, and a length, head or tail that differs from
the stitch report of the flow. The simulator then runs ``ilrx_scan_tb`` on the
netlist with the kit's cell models and the SRAM model, without timing, with
``scan_mode`` and ``scan_en`` at 1, the resets released and the functional
clocks stopped. scan_clk runs at 100 MHz, every chain shifts a pseudo-random
pattern for the longest lag plus 64 cycles, and each ``scan_out`` bit after
the flush is compared with the trace's prediction. An unknown or wrong bit
fails the run.

On ``final.v`` of the make signoff run of commit ec87857 all 16 chains shift
(19,608 scan flops, 1,707 cycles, 23 s). ``make scan-shift-fault`` plants two
faults in copies of the same netlist and passes only when each is seen: a
scan enable tied low on chain 5 fails the simulation on chain 5 alone, and two
exchanged scan inputs fail the trace.

=========  ===========  ================  =======
chains     domain       flops per chain   result
=========  ===========  ================  =======
0 to 12    core_clk     1,218 or 1,219    pass
13, 14     sw_clk       1,063, 1,064      pass
15         ring_clk     1,643             pass
=========  ===========  ================  =======

The simulation has no delays, so it checks connections and cell functions in
shift, not shift timing, which the sign-off run times in mode ``shift``.
Capture cycles are not simulated.
