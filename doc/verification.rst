ILRX verification
=================

The top-level testbench ``ilrx_tb`` drives ILRX at its ports and checks every
output against the ILRX specification and the ILRX interface document. It was
written from those two documents alone. The design is instantiated once as
``dut``, with no parameter override and no reference inside it. All traffic
is generated from seeds, so the bench reads and writes no files. Twelve runs,
selected by ``+test=NAME``, cover normal operation, the limits of the buffer
and the rows of the design review.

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
====================  ======================================================

The core_clk period is taken from ``+period_ns`` (0.8333 ns at sign-off).
sw_clk runs at 0.8 ns, ring_clk at 5 ns and scan_clk at 10 ns. The clocks start
at unrelated phases and toggle through every run, so the workload run gives
the activity for power. ``scan_mode``, ``scan_en`` and ``scan_in`` are 0. The
time unit is 1 ns with a precision of 1 fs, which makes the 416.65 ps half
period of core_clk exact.

Each run starts with all three resets low for about 40 ns. Outputs are judged
from 30 ns into that reset, when every flop has seen it, so the bench also
serves netlists started from random state. A watchdog ends a run after 40 us
of simulated time. A run ends with ``BENCH PASS`` or, at its first error,
with ``BENCH FAIL`` (``+max_errors=N`` lets it continue for diagnosis).

Traffic
~~~~~~~

The source sends bursts of at most 256 bytes in turn over the channels that
have data. Burst control words are at least four words apart (BurstShort of
32 bytes), a cycle carries at most two events, and each packet's end is in the
control word after its last data word. Unused control word fields, the
channel field of idle control words, the CRC flags of data words and all
inputs of a cycle without ``pcs_valid`` are random. Bits 63 to 36 of a data
word hold its channel, a packet serial and the word's index in its packet, and
the bits below are random, so any word found in a line names its packet. The
random streams are the bench's own and are seeded by ``+seed=N`` (default 1),
so the traffic is the same in every simulator.

The switch side samples ``deq_ready`` and grants the ready channels round
robin, one grant every sw_clk cycle, unless a run stops it. Inputs change on
the falling edge of their clock and outputs are sampled on the falling edge.

Reference model
~~~~~~~~~~~~~~~

The link model applies the decoding rules of the specification (Input
decoding, Lane alignment loss) to every cycle that the write side accepts. For
each channel it keeps the packets in link order with their words, byte count,
status and start cycle. After a reset, input counts as accepted from the first
cycle in which ``xoff`` shows a 0 (ILRX interface, Requests that meet).

Truncation depends on buffer state that the model does not follow. Runs that
must not lose data fail on any truncation. Runs that expect it accept, for the
packets sent while it can happen, a truncated descriptor or none, and check
the outcome of each such packet at the end of the run.

Checks
------

Every response must answer one grant, sampled exactly four sw_clk edges
earlier, on the granted channel. A grant of a channel whose ``deq_ready`` was
1 must be answered. Outside a response every dequeue output except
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
  segments.
- Status and length match the model. A truncated length is a multiple of 8
  and shorter than the packet.
- Every word from the start to the length matches the packet.
- The descriptor comes in the line of the packet's last claimed segment, and
  two descriptors of one line come in link order.
- The timestamp differs from the packet's start cycle by the same amount for
  every packet after a reset.

At the end of each phase the source stops, every packet sent must have been
delivered, and ``deq_ready`` must stay 0 for 24 core cycles (or the flush
interval and 80 more while some packet may still be delivered).

``xoff`` must be all ones from the third core_clk edge of a core reset until
the configuration is taken, and ``xoff[c]`` must be 1 while channel c is
disabled. In ``workload``, ``channels``, ``in_step``, ``short_mix``,
``line_ends`` and the first phase of ``flush`` every channel is granted and
none comes near 36 lines in use, so ``xoff`` must be 0 from the cycle in
which the configuration is taken. During a read side reset ``deq_ready`` and
the responses are 0 from the third sw_clk edge. In four-state simulation no
output may be unknown once checking has started.

Ring frames must leave the node exactly two ring_clk cycles after they enter.
A request to node 5 leaves as an acknowledge with its own data or as a
response with the register's value, and every other frame leaves unchanged.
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
           on top
ERRS_c     error packets delivered, up to the truncated and lost ones on top
TRNC_c     truncated packets delivered, up to the lost ones on top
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

=================  ===================================================  ===========
run                traffic and what it checks in particular             covers
=================  ===================================================  ===========
``workload``       16 channels, packets of 64 to 1500 bytes with one    DR1, DR6
                   in five of 8 to 40 bytes, input and grants every
                   cycle, a window of 4,800 cycles after 600. No loss,
                   counters.
``channels``       channel 5 alone, then channels 3 and 12, then 0, 6,  DR1
                   9 and 15, each for 1,800 cycles at full rate with
                   packets of 64 to 1500 bytes. No truncation. A
                   grant of channel 14, which carries nothing, gets
                   no response.
``in_step``        from reset, 16 channels in step with 65-byte and     DR2, R3
                   96-byte packets for 1,500 cycles, then an idle
                   period past the flush interval and the same traffic
                   again. No truncation, and after the flush every
                   channel restarts at segment c mod 8.
``short_mix``      16 channels of 72/32-byte and then 72/8-byte pairs   DR3
                   at full rate, 1,300 cycles each. No truncation.
``line_ends``      channel 8 alone with 24-byte packets (two ends in    DR5, R1
                   one cycle and one line), 16 channels of 24-byte and
                   of line-aligned 64-byte packets at full rate. With
                   line cap 2 and no grants, two 16-byte packets end
                   in one line, a 160-byte packet is truncated to 64
                   bytes and a fourth is refused. Two 16-byte packets
                   and a third cut by alignment loss after its first
                   word give good, good and an 8-byte error.
                   Channel 8 alone with 104/112-byte packets, so that
                   starts at segment 5 or later follow each line
                   crossing. Two directed cycles after a reset: four
                   slot 0 descriptors in one cycle (an end, an error
                   close by a new start, an end in the second fragment
                   and a truncation at line cap 2 in the third), and
                   two fragments ending packets of channel 0 in slots
                   0 and 1 of one line while channel 8 takes slot 1 of
                   its own line. A third cycle in which each control
                   word ends one packet and closes another by a new
                   start. Each outcome exactly.
``bank_overflow``  the overflow traffic stated in the ILRX derived      DR2
                   sizes, one packet per channel that brings its
                   pointer to segment 0 and then 20 rounds of 65-byte
                   packets in turn at full rate. At least one
                   truncation, every other packet good, TRNC.
``queue_full``     channel 1 (line cap 12, xoff 8, xon 5) and channel   DR5, R2
                   2 (line cap 4) with no grants, one 64-byte packet
                   each 12 cycles. ``xoff[1]`` matches the lines in
                   use exactly, channel 1's twelfth packet is
                   truncated to 56 bytes at the end of its last line
                   and its thirteenth refused, channel 2 ends a
                   48-byte packet exactly at its cap and then refuses
                   one. ``xoff[1]`` clears at xon once grants resume.
                   After a reset, 16 channels of 256-byte packets, no
                   grants and a source that obeys ``xoff``. All bits
                   rise together as the free list reaches pool_xoff,
                   nothing is truncated, and they clear when grants
                   resume.
``align_crc``      16 channels of mixed traffic, one packet in twenty   DR5, R4
                   ending with error, alignment lost for 32 cycles.
                   After a reset, channel 4 sends a burst that ends at
                   the end of its second line while channel 9 has a
                   packet open, then alignment is lost. Control words
                   with CRC errors every 150 cycles of traffic, and a
                   cycle with three events. Every open packet closes
                   with an error descriptor of the bytes written, no
                   corrupted packet is good, ALIGN.
``reset_core``     16 channels of mixed traffic. ``core_rst_n`` alone   DR7, R5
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
``reset_sw``       the same with ``sw_rst_n`` (26, 1 and 4.6 sw         DR7, R5
                   cycles). No aborted descriptor, and no response to
                   the grants during and right after the reset.
``ring``           reset values, masks, read-only and unused addresses  DR7, R6
                   and forwarding. During traffic with idle input
                   cycles and gaps in the grants, channel 7 disabled
                   and enabled again, CHAN_3, POOL and FLUSH changed,
                   counters read twice and never going back.
                   ``ring_rst_n`` alone with reads in the first ring
                   cycles after it. CHAN_9 disabled by a write made
                   during a core reset.
``flush``          16 channels of 100-byte packets in turn at full      DR4, DR6
                   rate. After a reset, channel 2 sends a 100-byte
                   packet, idles 400 cycles, sends 16 bytes and idles
                   again. FLUSH 40 with four packets 90 cycles apart,
                   and a packet paused for 150 cycles after its first
                   burst. Each tail arrives between FLUSH - 4 and
                   FLUSH + 60 cycles after its end, the second packet
                   starts in the next line, the paused one is whole.
=================  ===================================================  ===========

Every run prints ``FIGURE deq_latency_cycles``. A line ``FIGURE NAME VALUE``
becomes the figure ``bench_NAME``.

=================  ============================================================
run                figures
=================  ============================================================
``workload``       ``throughput_gbyte_s``, ``xoff_cycles``
``channels``       ``one_channel_gbyte_s``, ``two_channels_gbyte_s``,
                   ``four_channels_gbyte_s`` and their ``_truncations``
``in_step``        ``in_step_gbyte_s``, ``in_step_after_flush_gbyte_s``
``short_mix``      ``short_mix_72_32_gbyte_s``, ``short_mix_72_8_gbyte_s``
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
- Ring frames that enter in the first three ring_clk cycles after
  ``ring_rst_n`` rises may be dropped, which allows the two-flop reset
  synchronizer and one cycle. Later frames must be answered as usual.
- A register write is taken as in force 42 ring cycles after its
  acknowledge. A write that enables a channel counts at once for the
  ``xoff`` check.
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

On the RTL all twelve runs pass for seeds 1 to 3 (Verilator 5.046, core_clk
0.8333 ns, 0.1 to 0.5 s of wall time each). The checks added after the RTL
arrived were seen to fail on these faults injected into a copy of the bench.

=============================================================  ==============================
fault                                                          runs that fail
=============================================================  ==============================
CHAN_13 xoff written as 2 lines during full-rate traffic       ``workload``
truncated length expected 8 bytes short                        ``line_ends``
aborted descriptor expected on channel 0 too                   ``reset_core``
PKTS_3 expected one higher after the ring reset                ``align_crc``, ``reset_core``
=============================================================  ==============================

The mutant check of the sign-off command, run before the third directed
cycle of ``line_ends`` was added, caught 24 of 30 mutants over all modules
(one proved equivalent) and 16 of 20 in control logic. Not yet run: the
synthesized and routed netlists.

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
