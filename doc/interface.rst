ILRX interface
==============

ILRX has four clocks, three functional resets, a test interface and four
functional interfaces. Every port is a scalar or a packed vector. Bit 0 is the
least significant bit of every field. A cycle of an interface means a rising
edge of its clock.

Ports
-----

Clocks, resets and test (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================  =====  =====  ==========================================================
port              dir    width  function
================  =====  =====  ==========================================================
core_clk          in     1      write side clock, 1.2 GHz (833.3 ps)
sw_clk            in     1      read side clock, 1.25 GHz (800 ps), asynchronous to core_clk
ring_clk          in     1      register ring clock, 200 MHz, asynchronous to both
scan_clk          in     1      test clock, 100 MHz in shift
core_rst_n        in     1      write side reset, active low, asynchronous assertion
sw_rst_n          in     1      read side reset, active low, asynchronous assertion
ring_rst_n        in     1      register ring reset, active low, asynchronous assertion
scan_mode         in     1      1 selects scan_clk on every clock tree and bypasses the reset synchronizers
scan_en           in     1      1 shifts the scan chains
scan_in           in     16     scan chain inputs, chain k on bit k
scan_out          out    16     scan chain outputs, chain k on bit k
================  =====  =====  ==========================================================

In functional operation ``scan_mode`` and ``scan_en`` are 0. Before scan
insertion ``scan_out`` is driven low.

PCS input (west edge, core_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================  =====  =====  ==========================================================
port              dir    width  function
================  =====  =====  ==========================================================
pcs_valid         in     1      the eight words of this cycle are present
pcs_data          in     512    word w in bits 64w+63:64w, word 0 first on the link
pcs_ctrl          in     8      bit w: word w is a control word
pcs_crc_err       in     8      bit w: CRC24 failed on the span that control word w closes
pcs_aligned       in     1      the PCS has lane alignment
================  =====  =====  ==========================================================

``pcs_crc_err[w]`` is meaningful only where ``pcs_ctrl[w]`` is 1. ``pcs_aligned``
is sampled in every cycle, whatever ``pcs_valid``, and the other inputs are
ignored in a cycle with ``pcs_valid`` = 0. All of them are ignored while the
write side is in reset or has not yet received its configuration (see Resets
in the specification).

A control word has this layout, taken from the burst and idle control word of
the Interlaken Protocol Definition (revision 1.2, section 5.3.2) with the
framing bits removed by the PCS:

=======  ==========  ================================================================
bits     field       meaning
=======  ==========  ================================================================
63       control     1 in every control word (not checked)
62       type        1: burst control word, 0: idle control word
61       sop         a packet starts with the burst that this word opens
60:57    eop_format  0000: no end of packet; 0001: end of packet with error;
                     1xyz: end of packet, the last data word holds xyz bytes (000 means 8)
56:40    other       not used
39:32    channel     channel of the burst that this word opens; 16 and above are not on this port
31:0     other       not used (bits 23:0 carry the CRC24, checked by the PCS)
=======  ==========  ================================================================

XOFF (south edge, core_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

================  =====  =====  ==========================================================
port              dir    width  function
================  =====  =====  ==========================================================
xoff              out    16     bit c: the PCS must stop sending channel c
================  =====  =====  ==========================================================

Dequeue (east edge, sw_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  =====  =====  ==========================================================
port               dir    width  function
=================  =====  =====  ==========================================================
deq_grant          in     1      the switch requests one line of channel deq_channel
deq_channel        in     4      channel of the grant
deq_ready          out    16     bit c: channel c has a committed line or an abort descriptor waiting
deq_valid          out    1      deq_data carries one line of channel deq_line_channel
deq_line_channel   out    4      channel of this response
deq_line           out    7      buffer line number of this line
deq_data           out    512    the line, segment s in bits 64s+63:64s
deq_desc_valid     out    2      bit k: deq_desc<k> holds a descriptor
deq_desc0          out    64     first descriptor of this response
deq_desc1          out    64     second descriptor of this response
=================  =====  =====  ==========================================================

A response is the set of outputs in one cycle in which ``deq_valid`` or a bit of
``deq_desc_valid`` is 1. In every other cycle all the dequeue outputs except
``deq_ready`` are 0.

Register ring (south edge, ring_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================  =====  =====  ==========================================================
port              dir    width  function
================  =====  =====  ==========================================================
ring_in_valid     in     1      ring_in_data holds a frame
ring_in_data      in     48     frame from the previous node
ring_out_valid    out    1      ring_out_data holds a frame
ring_out_data     out    48     frame to the next node
================  =====  =====  ==========================================================

Formats
-------

Descriptor
~~~~~~~~~~

=======  ============  ==========================================================
bits     field         meaning
=======  ============  ==========================================================
63:62    status        0: good; 1: error; 2: truncated; 3: aborted by a write side reset
61:58    channel       channel of the packet
57:51    start_line    line of the packet's first byte
50:48    start_seg     segment of the packet's first byte
47:34    length        bytes written to the buffer for this packet
33:32    reserved      0
31:0     timestamp     core_clk cycle counter when the packet's start was decoded
=======  ============  ==========================================================

Status 2 takes precedence over status 1. An aborted descriptor (status 3) has
every other field 0 except channel.

The length counts at most 2,047 words. A longer packet reports 16,376 bytes.
When it ends good with xyz from 001 to 111 it reports 16,376 + xyz bytes if
the cycle that carries its end also carries one of its data words, and
16,368 + xyz bytes if it does not.

The timestamp is the value of a core_clk cycle counter at the edge at which
the input register takes the burst control word that starts the packet. The
counter is 0 at the first core_clk edge that samples the write side's domain
reset released, rises by one at every edge and wraps at 2^32. Two starts that
the PCS presents k core_clk cycles apart therefore have timestamps k apart.

Ring frame
~~~~~~~~~~

=======  ============  ==========================================================
bits     field         meaning
=======  ============  ==========================================================
47:46    kind          0: write request; 1: read request; 2: write acknowledge; 3: read response
45:42    node          node address; ILRX is node 5
41:32    address       register word address
31:0     data          write data, read data, or 0
=======  ============  ==========================================================

The node registers every frame on input and again on output, so a frame leaves
two ring_clk cycles after it enters. A request with node 5 is answered in
place: a write request leaves as a write acknowledge with the same node,
address and data, and a read request leaves as a read response carrying the
register's value. Every other frame, and every acknowledge and response, is
forwarded unchanged. A write to a read-only or unused address changes nothing
and is acknowledged. A read of an unused address returns 0.

Registers
---------

Every register is 32 bits. Bits not listed read 0 and ignore writes.

=============  ======  ======  ======================================  ==============
address        name    access  fields                                  reset
=============  ======  ======  ======================================  ==============
0x000 + c      CHAN_c  RW      31 enable; 22:16 xon; 14:8 xoff;          0x80_1c_24_30
                               6:0 line_cap, applied as 3 at least
0x010          FLUSH   RW      9:0 interval, in core_clk cycles          0x0000_0100
0x011          POOL    RW      14:8 pool_xon, applied as 96 at most;     0x0000_3018
                               6:0 pool_xoff
0x020 + c      PKTS_c  RO      15:0 good packets of channel c            0
0x030 + c      TRNC_c  RO      15:0 truncated or dropped packets of c    0
0x040 + c      ERRS_c  RO      15:0 packets of c closed with error       0
0x050          ALIGN   RO      15:0 losses of lane alignment             0
=============  ======  ======  ======================================  ==============

The reset value of CHAN_c is enable = 1, xon = 28, xoff = 36 and
line_cap = 48. The reset value of POOL is pool_xoff = 24 and pool_xon = 48. The
counters count in core_clk and wrap at 65,535. Each packet with a descriptor
counts once, by the status of its descriptor. A truncated packet counts in TRNC when
it is truncated, and its later end, good or with error, writes no descriptor
and counts in no counter. A counter read returns a copy that is at most 200
ring_clk cycles old. The limits on line_cap and pool_xon keep the port from
stalling: a cap of 2 leaves no line to take after the first crossing, and the
free list holds at most 96 lines while every channel has its current and ahead
line. A read returns the value written, not the value applied.

Configuration writes take effect on the write side within 40 ring_clk cycles
of their acknowledge. The read side takes no configuration.

Requests that meet
------------------

==========================================================  ======================================================================
case                                                        outcome
==========================================================  ======================================================================
two or three packet ends in one cycle                       every descriptor is written; each takes the next free slot of its own
                                                            line, in the order of the ends on the link
two packet ends in one line                                 the first end on the link takes slot 0, the second slot 1;
                                                            deq_desc_valid is 11 when that line is read
a third packet end that would fall in one line              cannot occur: every packet claims at least four segments
three words for one bank in one cycle                       all three enter the bank's write queue in link order if it has room;
                                                            the first word refused truncates its packet
back-to-back grants of one channel                          answered in consecutive cycles with consecutive lines of the channel
a grant of a channel with nothing committed                 answered four cycles later with deq_valid = 0 and deq_desc_valid = 00
                                                            (no response)
a grant of a channel whose deq_ready bit is 0               looked up like any other grant: a channel with an abort pending gets
                                                            its aborted descriptor, and otherwise the grant reads the oldest
                                                            committed unread line unless the free FIFO was full two sw_clk
                                                            cycles before the lookup; any other grant gives no response and
                                                            leaves the channel's lines in place
a grant that reads no line                                  no SRAM read enable; the read address keeps its last value
a line read by a grant sampled at sw_clk edge n             read from the SRAMs at edge n + 2 and pushed into the free FIFO at
                                                            edge n + 3, before its response leaves at edge n + 4
closed lines of several channels                            committed in the order in which they closed; the lines closed in one
                                                            core_clk cycle commit together, 8 cycles after the close, or later
                                                            while a descriptor of the close cycle or the next still waits for
                                                            its write, and a channel's commit count rises by at most one a cycle
a grant while the read side is in reset                     ignored; no response
a freed line returning while lines are allocated            the return enters the free list one cycle after it leaves the free
                                                            FIFO; allocation in the same cycle takes lines already in the list
a ring write while traffic runs                             the new value applies from a core_clk cycle boundary; each register
                                                            value is applied whole, never a mix of old and new fields
alignment loss inside a burst                               the burst's data from that cycle on is dropped and every open packet is
                                                            closed with an error descriptor
descriptors meeting on one descriptor queue                 within the packet rules every descriptor is written in the queue of its
                                                            slot and none over another; every packet with a byte in the buffer
                                                            gets exactly one descriptor, a refused start writes no byte and counts
                                                            in TRNC, and every line returns to the free list once read
closes of an alignment close-out and a queue                one open packet a cycle, lowest channel first, whatever the queues
                                                            hold, so no queue grows; n open packets take n cycles (at most 16),
                                                            and input is taken again from the first cycle with pcs_aligned = 1
                                                            after the last close (release 1.1: two a cycle, which overfills D1
                                                            when every close takes slot 1)
starts on open channels, disabled bursts, short bursts      outside the packet rules; a sequence of them can still overfill a queue,
                                                            and the descriptors not yet written are then lost (open)
set and clear of one xoff bit in one cycle                  the bit is set; this happens where xon is at or above xoff, or pool_xon
                                                            below pool_xoff
a PCS word in the first core cycle after a core reset ends  ignored while xoff is all ones; accepted from the first cycle in which
                                                            xoff has a 0 (configuration received)
a grant in the first sw cycle after a read side reset ends  ignored until deq_ready has been low for the reset handshake; a grant
                                                            of a channel with nothing committed then gives no response
a ring frame during and just after a ring reset             dropped if it reaches the input register at a ring_clk edge while
                                                            ring_rst_n is low or at one of the first two edges that sample it
                                                            high, and so is a frame held in the input register when ring_rst_n
                                                            falls; from the third edge that samples ring_rst_n high frames are
                                                            answered or forwarded as usual, with the reset values in force on
                                                            the write side once the forced transfer completes
==========================================================  ======================================================================
