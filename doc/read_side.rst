Read side, crossings and control
================================

The read side (``ilrx_read``) runs on the sw_clk tree and hands one line of a
granted channel to the switch per cycle. It owns the read pointers of the 16
channel queues, reads the eight data banks and the two descriptor SRAMs at one
address, and returns each line it has read to the write side through the free
FIFO. The top (``ilrx``) holds the three clock muxes, the reset control, the ten
SRAM wrappers, the crossings between the domains and the register ring node.

Read pipeline
-------------

=====  ===========================  =================================================
stage  clock edge                   work
=====  ===========================  =================================================
R0     rising edge n                ``deq_grant`` and ``deq_channel`` are registered
                                    at the port, with no logic in front
R1     cycle n to n+1               lookup of the granted channel and update of its
                                    head line and read count, registered at n+1
R2     falling edge n+1.5           ``read_en`` and ``read_addr`` to all ten SRAMs
SRAM   rising edge n+2              the SRAMs take the address, data follow 218 ps
                                    later
R3     rising edge n+3              capture of the 512 data bits and both slots
R4     rising edge n+4              descriptor select and the output registers
=====  ===========================  =================================================

The lookup in R1 reads, for the granted channel, its head line (the oldest
unread line), whether a committed line is waiting, and the line table entry of
the head line (next line, end count and continue bit). A hit moves the head to
the next line and adds one to the read count in the same cycle, so a grant of
the same channel in the next cycle reads the next line. Per channel the read
side keeps:

=============  =====  ========================================================
state          bits   meaning
=============  =====  ========================================================
head line      7      line that the next grant reads, line c after a reset
read count     8      lines read since the queue reset
available      1      the synchronized commit count differs from the read count
abort pending  1      an aborted descriptor is owed to this channel
last continue  1      continue bit of the last line delivered to the switch
=============  =====  ========================================================

A grant is answered in R4 in one of three ways. A channel with an abort pending
gets the aborted descriptor (``deq_valid`` = 0, ``deq_desc_valid`` = 01, status
3 and the channel, every other field 0), and no line is read. A channel with a
committed line gets the line, its number and its data, with slot 0 valid when
the end count is 1 or more and slot 1 valid when it is 2. Any other grant gives
no response. ``deq_line_channel`` carries the channel in both kinds of
response. Outside a response every dequeue output but ``deq_ready`` is 0.

The dequeue latency, counted edge by edge, is four cycles:

==========  ====================================================
edge        event
==========  ====================================================
n           the grant is sampled into R0
n+1         R1 registers the head line and the hit
n+1.5       the falling-edge register launches the read address
n+2         the SRAMs are read
n+3         R3 captures the SRAM outputs
n+4         R4 registers the response on the outputs
n+5         the switch samples the response
==========  ====================================================

``deq_ready[c]`` is registered. It is formed in the cycle in which R1 handles
the grant sampled at the last edge, from the read count after that grant, so it
counts every grant sampled before the edge at which it changes. It also counts
the grant that the same edge samples at the pins, so the switch can grant one
channel from ``deq_ready`` in consecutive cycles. ``deq_ready[c]`` is 1 for a channel
with an abort pending, and all 16 bits are 0 while the free FIFO is full and
while the switch side or its queue state is in reset.

Free FIFO
---------

A line goes back to the write side one cycle after its SRAM read, as an entry
of line and channel in an asynchronous FIFO of 16 entries with Gray-coded
pointers. The FIFO counts as full at 12 entries. The margin of 4 covers the
grants in flight: ``deq_ready`` and the R1 check both use the full flag of two
cycles before the grant reaches R1, and between that flag and the push of the
granted line up to four earlier hits push their lines. R1 refuses a hit while
that same flag is set, so a grant that ``deq_ready`` allowed is never refused
and the FIFO never overflows, whatever the switch grants.

Crossings
---------

==========================  ==============  ===================================================
signals                     direction       scheme
==========================  ==============  ===================================================
commit counts (16 x 8)      core to switch  Gray code, two-flop synchronizer per bit
line table                  core to switch  held data, read only for committed lines
data and descriptor SRAMs   core to switch  written before the commit, read after it
free FIFO entries           switch to core  held data behind Gray pointers, two-flop
                                            synchronizers on both pointers
configuration (376 bits)    ring to core    held copy, four-phase request and acknowledge
counters (784 bits)         core to ring    held copy, four-phase request and acknowledge
reset handshake             both ways       levels through two-flop synchronizers
==========================  ==============  ===================================================

Every synchronizer is the ``ilrx_sync`` wrapper, two flops with no reset. A
line table entry and its SRAM contents are final before the commit count that
covers the line changes, and the write side changes neither until the line has
come back through the free FIFO. The read side registers table data only on a
hit, so a value that is still changing is never taken.

Reset handshake
---------------

Each domain reset is released through a two-flop reset synchronizer, which is
bypassed by ``scan_mode``. The queue state of the two data domains is reset
through a queue reset synchronizer in each data domain and a handshake of
levels between them:

====================  ==================================================================
signal                meaning
====================  ==================================================================
``core_config_rst``   core reset as seen at the pin, held until the write side runs, for
                      the configuration transfer and the FIFO read pointer
``core_rst``          the write side's domain reset, the same as ``core_config_rst``
``core_queue_rst``    the write side's queue state is held in reset
``sw_rst``            switch reset as seen at the pin, held until the read side runs
``sw_queue_rst``      the read side's queue state is held in reset
``write_reset_seen``  one-cycle pulse on the switch side: the core was reset alone
====================  ==================================================================

The input of both queue reset synchronizers is the AND of ``core_rst_n`` and
``sw_rst_n``. Either reset pin therefore asserts the queue reset of both
domains at once, asynchronously, and each synchronizer releases two edges of
its own clock after both pins are high. While its queue reset is asserted, a
side holds its queue state in reset and clears two flops: a level that says its
queue state is clear, and a level that says it runs. After the release, the
side clears its queue state at every edge and sets its cleared level at the
first edge. Each side takes the other's cleared level through a two-flop
synchronizer, and starts to run (``core_queue_rst`` or ``sw_queue_rst`` falls)
at the edge after it sees both cleared levels at 1. Both levels fall at the
same instant in both domains and then only rise, so no level from before a
reset is taken. A domain reset is held until its own side runs. The line pool
protocol model checks this scheme (protocol models document, Queue reset
handshake).

A reset of a single cycle therefore still clears both sides, and a second
reset before both sides run restarts the handshake in both. The write side
clears its queue state on either of its two resets and takes no input before
it runs, because the configuration transfer, and with it ``cfg_ready``, is
reset at once. The FIFO's read pointer is also cleared at once, and the FIFO
offers nothing while its read side is in reset.

Counted from the later of the two reset pins rising, derived from the RTL with
833 ps and 800 ps clocks (zero delays, not measured): each side releases its
queue reset at its second edge and sets its cleared level at its third, and
runs at the third of its own edges after the other side's level rises. Each
side therefore runs again 3.3 to 4.9 ns after the later pin rises; both hold at
once when a pin falls.

The core then waits for its configuration transfer before it takes traffic.

After a reset of the write side alone, the read side sees its queue reset rise,
through a two-flop synchronizer, while its own domain is out of reset, and
pulses ``write_reset_seen``. Each channel
whose last delivered line had its continue bit set then owes an aborted
descriptor, which is given on its next grant once the hold has ended. The abort
state is cleared by a switch reset only, and a switch reset during a core reset
suppresses the pulse. An owed abort is taken off at its R1 lookup; when a
reset stops the read pipeline while that response is in R1 to R3, including
the cycle of ``write_reset_seen``, the abort is owed again.

Configuration transfer
----------------------

The register file on the ring side drives the configuration as one vector of
376 bits. A transfer copies that vector into a held register, raises a request,
and keeps the held value until the request has been acknowledged and the
acknowledge has fallen again. The core side copies the held value at once when
it sees the request, so every register value is applied whole, at a core_clk
edge. A transfer starts when one of these is pending:

- a write to a CHAN, FLUSH or POOL register, including one made while a
  transfer runs, which then follows it,
- the end of a ring reset, which leaves a transfer pending so that the reset
  values reach the core,
- a request from the core side, raised by every core reset and held until the
  first copy after it.

``cfg_ready`` falls with a core reset and rises with the first copy after it,
and until then the core copy holds the register reset values. The
core side takes no copy while it is in reset, so a ring write made during a core
reset takes effect with the transfer that follows the reset. A transfer round
takes six ring_clk cycles, and up to two more when the synchronizers resolve
late. A write therefore takes effect on the write side within nine ring_clk
cycles of its acknowledge, against the 40 that the interface allows (the line
pool applies a line cap one core_clk cycle after the copy, see the write side
document). The register file sends a line cap below 3 as 3 and a pool_xon
above 96 as 96, and the registers read back the values written.

Counter copies
--------------

The counters cross the other way by the same handshake, which runs
continuously. The core side copies all counters into a held register on each
rising request and holds them until the next one. The ring side takes the held
value into its own copy when it sees the acknowledge, and the register file
reads that copy. The handshake on the core side has no reset, so a core reset
never changes the held value while the ring side takes it. A counter read
returns a value at most twelve ring_clk cycles old.

Register ring node
------------------

The node registers each frame at its input and again at its output, so a frame
leaves two ring_clk cycles after it enters. A request with node 5 is answered
in place by the register file, as the interface document gives in its Ring
frame and Registers sections, and every other frame is forwarded unchanged.
``ring_out_data`` is 0 when ``ring_out_valid`` is 0. During a ring reset the
node forwards nothing.

Clocks, SRAMs and test
----------------------

Each functional clock passes through its own ``ilrx_clock_mux``, which selects
scan_clk when ``scan_mode`` is 1, and every flop of the domain, including the
SRAM ports, uses the mux output. The ten SRAMs are ``ilrx_sram_128x64``
wrappers of the macro with the write mask tied high. Their write ports are on
the core tree and their read ports on the switch tree. The simulation model of
the macro writes through the mask at the rising wclk edge, registers the read
data at the rising rclk edge, and gives unknown read data when a read and a
write of one address fall in the same time step. ``scan_out`` is driven 0,
because the chains are stitched in the layout.

Timing
------

The dequeue ports have 520 ps of the 800 ps period outside the block, so the
grant goes straight into R0 flops and every output comes from an R4 flop. The
longest path of the read side is the R1 loop, from the R0 channel register
through the head line and the line table to the head line register. The read
address has half a period from the falling edge to the SRAM setup. The read
side synthesized alone at the SS corner meets a 700 ps clock, which leaves about
100 ps of the period for placement, scan and wires. This is an estimate before
layout.

Assertions
----------

======================  =====================================================================
module                  check
======================  =====================================================================
``ilrx_read``           a hit answers four cycles after its lookup, an abort likewise, and a
                        grant with nothing to read gives no response
``ilrx_free_fifo``      no push into a full FIFO, and both pointers move as Gray steps
``ilrx``                each commit count moves as a Gray step
======================  =====================================================================
