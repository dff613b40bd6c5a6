Protocol models
===============

Three Murphi models check the protocols that ILRX keeps across bursts and across
its two data clock domains. The burst model follows the write side's packet
state through the link words of two channels. The line pool model follows the
buffer lines, cycle by cycle, from allocation on the write side through commit,
read and return to the free list, including a reset of either side. The line
close model follows one channel's write pointer through legal traffic and checks
that the channel never owes more than one line close. All three are checked with
rumur by ``make model`` in ``formal/``, which runs outside CI.

Channel burst model
-------------------

``formal/burst.m`` takes one link word per rule: a control word (idle or burst,
channel, sop, eop_format, CRC flag) or a data word, whose bank write queue may
be full. Further rules end a cycle, lose and regain lane alignment, allocate an
ahead line, flush an idle channel, write CHAN_1.enable and reset either side.
The write side keeps the decoder state (current burst, discard after a rejected
control word, burst control words in the cycle) and for each channel its packet state, its
next segment, the last claimed segment of the open packet and the packet ends in
its current and ahead lines. An observer tracks the link as it was sent, so that
a packet closed good can be compared with the packet that the link carried. It
also records whether the link has carried anything that lets a packet close
with error: a CRC error, an error end, an end with no open burst, a start on a
channel with an open packet, a third burst control word in a cycle, an
alignment loss, a reset or a write of CHAN_1.enable.

The line is scaled down to four segments and the minimum claim to two, which
keeps packet ends half a line apart as eight and four do. Channel 0 starts at
segment 0 and channel 1 at the last segment of its line, so channel 1 stands for
channel 7, whose first reservation crosses into the ahead line. The link may
send any sequence, legal or not, with up to three burst control words and any
number of idle control words that carry an end in a cycle.

Every packet state has a defined action for every event, as listed below. An
event that the state cannot take, such as a second descriptor for one packet or
a descriptor for a line that the channel does not hold, stops the check with an
error.

============  ===============  ==================  ===================  ====================
event         Idle             Open                Errored              Truncated
============  ===============  ==================  ===================  ====================
data word     discarded        written, or         written, or          discarded
                               truncated           truncated
end good      ignored          good descriptor     error descriptor     ends, no descriptor
end error     ignored          error descriptor    error descriptor     ends, no descriptor
sop = 1       packet starts    error descriptor,   error descriptor,    ends, no descriptor,
              or is refused    packet starts       packet starts        packet starts
CRC error     no change        becomes Errored     no change            no change
disabled      no change        error descriptor    error descriptor     ends, no descriptor
burst
alignment     no change        error descriptor    error descriptor     ends, no descriptor
loss
queue reset   no change        dropped             dropped              dropped
============  ===============  ==================  ===================  ====================

The model checks these properties:

====================================================  ===========================================
property                                              checked as
====================================================  ===========================================
every started packet gets exactly one descriptor      assertion at each descriptor and at each
                                                      return to Idle
no packet with lost, corrupted or foreign data is     assertion at each good close
closed good, and a good close is the packet's own
end
no packet is closed with error unless the link has    assertion at each error descriptor
carried one of the causes above
a line holds at most two packet ends                  assertion at each descriptor
a descriptor goes only to a line that the channel     assertion at each descriptor
holds and has not closed
no line is closed while an open packet claims it      assertion at each close
no line stays open after its channel has moved past   invariant
it, so every tail can be flushed
no deadlock                                           rumur deadlock detection (stuttering)
====================================================  ===========================================

The model leaves out the segment rotation, the bank write queues (a full queue is
a free choice on each data word), byte counts, lengths and timestamps, the line
cap and the free list (allocation is a free choice), commit and read, and the
exact flush interval. Alignment loss closes both channels in the cycle of the
loss, which is what two closes a cycle give for two channels. A read side reset
is taken only while input is accepted.

Line pool model
---------------

``formal/line_pool.m`` has one rule for an edge of core_clk and one for an edge
of sw_clk. Their interleaving is free, so every frequency ratio and phase is
covered. At a core_clk edge the write side returns a freed line to the free list,
pops the free FIFO, and may close and commit the current line of each channel,
with or without a packet continuing into the next line. Allocation of an ahead
line takes any free line, so every order of the free list is covered. At a
sw_clk edge the switch may grant either channel. R0 registers the grant, R1
looks up the head line and advances the head and read count, and R2 pushes the
line and channel into the free FIFO. R3 and R4 only delay the response and are
left out. Closing and committing happen at one edge, since the fixed delay between
them only shifts the commit.

The model holds every table of the pool: the line table (next line and continue
bit), the free list, each channel's current and ahead line and lines in use,
the commit counts, the read side's head lines, read counts and synchronized
commit counts, the free FIFO (two entries with its two pointers and their
synchronized copies) and the abort flags. Each synchronizer is a flop that takes
the new value or keeps its old one at every edge of its receiving clock, which
covers a delay of one, two or more edges. A Gray-coded count through two flops
also shows either its old or its new value, so the model's plain count stands
for it. The queue reset handshake is modelled as decided below (Queue reset
handshake). An observer records, for each line, its owner (free list, a channel,
or on its way back) and, for a committed line, its channel and commit index.

The model runs with two channels, five lines, a line cap of three, counts modulo
four and a free FIFO of two entries. After a reset each channel holds two lines,
so one line is free and both channels compete for it. Lines are a scalarset, and
the reset layout (which lines each channel holds after a reset) is picked anew
at each reset, so that rumur can treat lines that differ only by number as one
state. Resets are asserted asynchronously, of any length down to a pulse between
two edges.

The model checks these properties:

=====================================================  ==========================================
property                                               checked as
=====================================================  ==========================================
ownership: a line is in the free list, held by one     assertions at every allocation, pop and
channel, or on its way back, and lines in use match    return, and three invariants
data: a delivered line is committed and not yet read   assertion in R1
order: a channel's lines are delivered in commit       assertion in R1 (commit index against the
order                                                  read count)
no next pointer is read before it is written           rumur's check of undefined values
the free FIFO never overflows                          assertion in R2
deq_ready = 1 always gets a response                   assertion in R1
after a write side reset alone, each channel with a    assertions at each abort and each line
partly delivered packet gets one abort descriptor
before any new line, and no other channel gets one
no deadlock, and with grants every committed line is   rumur deadlock detection and a liveness
read and the pool drains back to its reset state       property (from every state, such a state
                                                       is reachable)
=====================================================  ==========================================

A stale line after a reset is caught by the data and order assertions, because
the reset takes every line out of the committed state.

The model leaves out packets, data and descriptors (the continue bit is a free
choice at each close), XOFF and the pool thresholds, configuration, R3 and R4,
and the SRAM read timing. A line is taken as read at R2, which holds because its
reuse is several core_clk cycles after it leaves the free FIFO. More than one
allocation a cycle is allowed, which covers a free list that allocates one.

Line close model
----------------

A channel closes at most one line a cycle, although a cycle with three ends can
move its pointer past two lines. The second close is then owed to the channel's
next pass through C3. The specification argues that the pointer advances at
most 8n + 5 segments in any n cycles, so that no second close falls due while
one is owed. ``formal/line_close.m`` checks this over every legal link.

The model keeps the sizes of the buffer: lines of eight segments, a claim of
four segments at each start and eight words a cycle. Each rule takes one link
word: a data word, an idle control word with or without an end, or a burst
control word of the tracked channel or of another channel (one stands for all
15), with its sop and eop bits and, for the tracked channel, an enable of 0. The
link keeps the packet rules as the specification states them:

- a burst control word comes at least five words after the one before it,
- a burst control word is followed by a data word,
- an end is carried only by the control word after a data word,
- the tracked channel starts a packet only with none open, and sends a burst
  with sop = 0 only with one open.

The most events of a cycle (two burst control words, three ends, two idle ends)
follow from these rules, and the model does not count them. Further rules take
a cycle with ``pcs_valid`` = 0, a cycle of alignment loss and the end of a
cycle.

The write side keeps the pointer, counted from the oldest line not yet closed,
whether a packet is open, and how many of its claimed segments lie beyond the
pointer. A data word of an open packet moves the pointer by one. A good end and
every error close (a disabled burst, an alignment loss) move it over the rest of
the claim. After an error close the rest of the packet is discarded. A line is
closable when the pointer lies in a later line and no open packet has its last
claimed segment in it.

At the end of a cycle in which the channel wrote, started or ended a packet, its
pass closes the oldest line if that line is closable. In any other cycle the
maintenance slot may close it, leave it, or flush a line of a channel with no
open packet and nothing owed, which puts the pointer at any segment of the next
line. An owed close is therefore met at the next pass or earlier by the
maintenance slot, and may wait for any number of idle cycles.

The model checks these properties:

=====================================================  ==========================================
property                                               checked as
=====================================================  ==========================================
the pointer advances at most 8n + 5 segments in any n  assertion at each move, against the
cycles                                                 largest excess over eight segments a
                                                       cycle of any run of cycles that ends in
                                                       the current one
at most one close is owed, so an owed close is met     invariant at each cycle boundary: the line
before another falls due                               after the oldest open line is not
                                                       closable
after each cycle the pointer and the claim end of the  invariant at each cycle boundary
open packet are at most 16, the range of their
registers
a pass needs no line beyond the owed line, the         assertions at each move and each start
current line and a line taken in its cycle
(position 24)
two lines passed in one cycle, an owed close met by    cover properties, each of which fails the
the next pass, an owed close waiting for the           run when it is never reached
maintenance slot, a pass that reaches a line taken
in its cycle, and an advance of 8n + 1 segments are
all reached
no deadlock                                            rumur deadlock detection (stuttering)
=====================================================  ==========================================

The model takes every line as available: the line cap, the free list and the
allocation of ahead lines are left out, so no packet is refused or truncated
for want of a line. A refusal or a line truncation only stops the pointer, and
without its next line a channel cannot move past the line that waits to close.
Also left out are the bank write queues (a word dropped for a full queue moves
the pointer as a written one does), CRC errors and rejected control words (they
only mark packets and discard data), descriptors and ends per line, byte
counts, the flush interval and the idle count (a flush may follow any idle
cycle), the pipeline from the input to C3 and the other channels' state. A
channel whose only event in a cycle is a burst control word with sop = 0 and no
data gets no pass in the model, while its role in C3 may close a line, so the
model closes no more often than the RTL. Alignment loss closes the open packet
in the cycle of the loss. The close-out may come later, but no input is taken
meanwhile. After the loss the model lets the next burst control word come at
once, which is earlier than a link could send it. The enable of the channel is
a free choice at each of its burst control words. A reset returns the channel
to a start state, in which the pointer stands at any segment of its line.

The largest advance reached is 8n + 1 segments in n cycles, and 9 in one cycle,
against the 8n + 5 of the specification. The model therefore also runs with a
slack of 1, and with a slack of 0 it must fail. An advance of 9 in one cycle is
reached by a packet that starts at word 7 and writes five words in the next
cycle, whose end starts a packet of one word that an idle control word ends
(``B(start) | d d d d d B(end, start) d I(end)``). The largest pointer reached
in a pass is 17 and the largest claim end 19, so a pass reaches into a line
taken in its cycle and stays 5 segments short of position 24. After each cycle
the pointer is at most 9 and the claim end at most 11. These figures come from
cover statements in a scratch copy. Counters in another scratch copy confirmed
that a cycle of the model holds at most two burst control words, three ends,
two idle ends and four control words with a start or an end, and reaches each
of them, and further covers saw an alignment loss and a disabled burst close an
open packet, a maintenance close, a flush and an empty cycle inside a burst.

Runs
----

``make model`` installs rumur if it is missing, generates each verifier,
compiles it with ``cc -O2 -mcx16 -pthread`` and runs it with four threads and a
limit of 300 s. An error, a deadlock, a failed liveness check, a cover statement
never reached, a time-out or a crash fails the target. The line pool model runs
in three configurations. The first has one reset and the liveness check. The
second has two resets, the second taken while the handshake of the first is in
progress, and no liveness check, because both together exceed the limit. The
third has the smallest line cap, 2, with one reset and the liveness check. A
second reset after a completed handshake starts from the reset state again,
which the first configuration covers. Fields that hold nothing in a state (the
claim of an idle channel, the line of an empty stage, a popped FIFO entry, the
next pointer of a line already read) are undefined, which keeps equal states
equal. The line close model runs with the slack of the specification, 5, and
again with 1, the smallest that holds.

The runs below are one run of the whole target, made after the line close
model was added, with rumur v2025.02.02-1 and gcc 12.4.0 on a machine shared
with other jobs. It took 6 min 38 s. The burst and line pool models gave the
same counts of states and rules as in their earlier runs.

==================  ======================  ==========  =============  ========  =========
run                 configuration           states      rules fired    time (s)  result
==================  ======================  ==========  =============  ========  =========
burst               as above                1,305,508   48,499,432     26        no error
line_pool           one reset, liveness     3,271,315   18,295,178     190       no error
line_pool_resets    two resets              7,169,896   42,352,631     126       no error
line_pool_cap2      line cap 2, liveness    420,499     2,250,246      25        no error
line_close          slack 5                 15,863      39,879         < 1       no error
line_close_tight    slack 1                 15,863      39,879         < 1       no error
==================  ======================  ==========  =============  ========  =========

The same line pool model with two resets and the liveness check took 430 s. With
six lines and no resets it took more than 300 s. Cover statements in a scratch
copy confirmed that the runs reach good closes, truncations into the ahead line,
refusals, two ends in a line, a closed line waiting for its ahead line, an empty
free list, a full free FIFO, back-to-back reads, aborts, and each side running
while the other is still held.

``make model-faults`` builds each deliberate fault below and passes only if the
verifier stops with an error naming the property. It was last run after the
line close model was added, took 1 min 20 s, and every fault failed as listed.
The states explored before the error vary from run to run with the thread
schedule. ``make model`` was also seen to fail on a copy with a fault and on a
limit of 5 s.

==============================  ===============================================  ======  ==============================
fault                           change                                           states  property that failed
==============================  ===============================================  ======  ==============================
burst FLUSH_IN_PACKET           flush allowed with a packet open                 463     line closed while an open
                                                                                         packet claims it
burst CLOSE_IN_PRACTICE         lines close only on a word beyond them or an     162     no line left open after its
                                end in their last segment                                channel moved past it
burst TRUNCATED_STAYS_OPEN      a truncated packet is closed with error again    836     second descriptor for one
                                by an end, a start or an alignment loss                  packet
burst DISABLED_KEEPS_PACKET     a burst of a disabled channel leaves the open    4,436   packet with lost or foreign
                                packet as it is                                          data closed good
burst IDLE_ENDS_COUNTED         idle control words that carry an end count       1,776   packet of a clean link closed
                                against the limit of a cycle, as burst control           with error
                                words do
line_pool NO_ACKNOWLEDGE        each side releases when its own queue reset      877     line delivered that is not
                                synchronizer releases                                    committed or was read before
line_pool SYNCHRONIZED_ENTRY    the other domain learns of a reset through a     1,319   line delivered that is not
                                two-flop synchronizer                                    committed or was read before
line_pool                       deq_ready tests only a full free FIFO            2,545   deq_ready was 1 and the grant
READY_IGNORES_INFLIGHT                                                                   got no response
line_pool CLOSE_WITHOUT_AHEAD   a line closes while its channel holds no         438     read of an undefined next
                                ahead line                                               pointer
line_pool NO_TABLE_RESET        the queue reset leaves the line table unset      118     read of an undefined next
                                                                                         pointer
line_close                      a pass closes only a line that its own cycle     13,234  at most one close owed
OWED_LEFT_TO_MAINTENANCE        made closable, and leaves an owed close to the
                                maintenance slot
line_close REACH 16             a pass reaches only the owed and the current     1,928   claim beyond the lines that a
                                line                                                     pass reaches
line_close SLACK 0              a bound of 8n segments in n cycles               10,865  pointer advanced more than
                                                                                         8n + SLACK segments in n
                                                                                         cycles
==============================  ===============================================  ======  ==============================

Decisions
---------

The specification left these points open. The models take them as follows.

Control words and packets
~~~~~~~~~~~~~~~~~~~~~~~~~

- An end of packet is ignored when its channel has no open packet or when no
  burst is open.
- A truncated packet already has its descriptor. Its end, a start on its
  channel, an alignment loss and a CRC error write nothing more, and the packet
  only stops discarding data at its end or at a new start. It counts as open for
  the flush, so a flush waits for its end.
- A burst control word of a channel whose enable is 0 closes that channel's
  open packet with an error descriptor, discards the burst's data and starts no
  packet. Enable is sampled when the burst control word is accepted.
- After a rejected control word the current burst stays as it was, so an end of
  packet in the next accepted control word closes that burst's packet, which the
  rejection has already marked errored.
- After a read side reset alone the decoder keeps its current burst. Its packet
  has been dropped, so the data is discarded.

Lines
~~~~~

- A line is closed by the rule of Closing, flushing and committing lines in the
  specification, evaluated after every data word, end, truncation, error close
  and allocation of its channel. The shorter description there ("in practice")
  is not used.
- A line is closed only while its channel holds an ahead line, because the
  line's next pointer is written when that ahead line is allocated. A line that
  meets the closing rule without one stays current until the allocation, and a
  flush waits for it in the same way. A packet start or a data word that needs
  the next line meanwhile is refused or truncated as for a missing ahead line.
- The queue reset writes the line table entry of each channel's first line
  (next line of line c is 16 + c).

Read side
~~~~~~~~~

- deq_ready[c] is 1 only if the free FIFO has room for the lines of all grants
  already sampled and not yet pushed, plus one.
- A grant whose line would find no room in the free FIFO at R1 gets no
  response, like a grant of a channel with nothing committed.
- An abort descriptor is owed to a channel when the read side's queue reset is
  asserted without its own reset and the channel's last delivered line had its
  continue bit set. It is answered before any line of the new queue. The
  switch's own receive state is taken to be reset with sw_rst_n, so a read side
  reset owes no abort.

Queue reset handshake
~~~~~~~~~~~~~~~~~~~~~

Each data domain has a queue reset synchronizer whose input is the AND of
core_rst_n and sw_rst_n. It asserts asynchronously in both domains at once when
either reset is asserted, and releases two edges of its own clock after both are
high. While it is asserted, the queue state of its domain is held in reset and
its handshake flops are cleared. After it releases, the domain clears its queue
state at every edge until it runs, and sets a level that says its queue state is
clear. The level stays 1 until the next reset. Each domain synchronizes the
other's level, and starts to run at the edge after it sees both levels at 1. The
synchronized commit counts and free FIFO pointers are part of the queue state.

Because the levels are cleared at the same instant in both domains and then only
rise, no stale level survives a reset and none can be missed. An earlier draft
used request and acknowledge levels that outlived a reset. It failed when
sw_rst_n was asserted while the read side was acknowledging a write side reset.
The read side took the stale request as a new one, cleared its queue and ran,
while the write side never cleared again.

Findings and tests
------------------

The first column names the part of the specification that needs the decision
above. Each counterexample is a case for the testbench.

=============================  ==================================================  =============================================
specification                  counterexample                                      test
=============================  ==================================================  =============================================
Input decoding, steps 2 and 3  A packet is truncated on its first data word, then  Truncation by a full bank queue, and by a
and Lane alignment loss        the alignment is lost. The close-out writes a       missing ahead line, each followed by an end,
                               second descriptor for it.                           a new start, an alignment loss and a CRC
                                                                                   error. Exactly one status 2 descriptor.
Input decoding, step 3         Channel 7 has an open packet and its enable is      Open packet, CHAN_c.enable written 0, a burst
                               written 0. A burst of channel 7 starts a new        of c with data and a good end. One status 1
                               packet on the link, the write side discards it,     descriptor and no good one. After enable 1 a
                               and the next good end closes the old packet good.   burst with sop = 0 is discarded.
Closing, flushing and          Channel 7's first packet after reset has one word   Channel 7 from reset, one packet of 8 bytes,
committing lines               and ends. Its descriptor goes to the next line,     then idle. Both lines are delivered within
                               the line with its data holds no end, so the         the flush interval and the round trip.
                               shorter rule never closes it and no flush applies.
Closing, flushing and          A flush closes a line inside a packet (only in the  A packet paused between bursts for longer than
committing lines               fault). The checked rule keeps such a line open.    the flush interval, then continued. Its data
                                                                                   is contiguous and its descriptor in place.
Closing, flushing and          A channel at its line cap closes a line with no     Channel at its line cap, a packet truncated
committing lines               ahead line held (only in the fault). The read side  exactly at a line end, then grants. No line is
                               follows the unwritten next pointer.                 delivered before its successor is allocated.
Resets                         The queue reset leaves next[c] unset (only in the   Channels in step from reset, two lines of each
                               fault). The second line read after reset is         read. The second line of channel c is 16 + c.
                               garbage.
Read side                      Two lines committed on one channel, back-to-back    Drain a full buffer with back-to-back grants.
                               grants, the free FIFO almost full. deq_ready is 1   No grant of a ready channel goes without a
                               for a grant that then gets no response, or the      response and the free FIFO never overflows.
                               FIFO overflows.
Resets                         core_rst_n pulses between two core_clk edges. The   core_rst_n for less than one core_clk cycle
                               read side leaves reset two sw_clk edges later and   with lines committed and a grant in flight.
                               delivers a line from the old commit count (only     No line of the old queue is delivered.
                               without acknowledge).
Resets                         core_rst_n is asserted with a grant in R0. The      Each reset asserted with a grant in R0 and
                               write side clears its line table while the read     with a line in R2. No response after the
                               side, told through a synchronizer, answers the      assertion and every line is free after it.
                               grant with a line that is an ahead line again.
Resets                         sw_rst_n is asserted while the read side            sw_rst_n asserted a few sw_clk cycles after
                               acknowledges a write side reset (earlier draft).    core_rst_n is released, then traffic. All
                                                                                   lines free and no stale line.
Resets                         sw_rst_n and core_rst_n overlap. No abort is owed,  Both resets overlapping in either order. No
                               since the switch side was reset too.                abort descriptor after the reset.
Input decoding                 Two burst control words and an end in an idle       ``B0s d d d d B0 d I(end)``, then
                               control word fall in one cycle. If idle ends are    ``I I B0s d I(end)``; and the same with the
                               counted (only in the fault), the end is ignored as  first burst continuing an open packet of
                               the third, the packet is marked errored and the     channel 1. Every packet of channel 0 good,
                               next start closes it with error.                    none with error.
Closing, flushing and          A channel writes into its next line and ends two    The three-ends cycle of one channel, then words
committing lines               packets in one cycle, which passes two lines. A     of that channel in every cycle. Every line is
                               pass that leaves the owed close to the maintenance  delivered once, in order, with its data and
                               slot (only in the fault) owes a second close at     descriptors in place.
                               the next cycle, since a channel with words in
                               every cycle never gets the slot.
=============================  ==================================================  =============================================
