Protocol models
===============

Four Murphi models check the protocols that ILRX keeps across bursts and across
its two data clock domains. The burst model follows the write side's packet
state through the link words of two channels. The line pool model follows the
buffer lines, cycle by cycle, from allocation on the write side through commit,
read and return to the free list, including a reset of either side. The line
close model follows one channel's write pointer through legal traffic and checks
that the channel never owes more than one line close. The descriptor queue model
follows the two descriptor queues through alignment close-outs and through links
outside the packet rules, for release 1.2. All four are checked with rumur by
``make model`` in ``formal/``, which runs outside CI.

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

Descriptor queue model
----------------------

The close-out after an alignment loss closes the open packets one a cycle,
where release 1.1 closed two. Every close of a loss can take slot 1, for example
when each channel has ended a packet at segment 3 of a fresh line and holds a
one-word packet open at segment 4. Two closes a cycle then fill D1 by one entry a
cycle, and 14 or more such channels overfill it. ``formal/desc_queues.m`` checks
that one close a cycle keeps both descriptor queues within their depths for
every link within the packet rules, and shows what links outside the rules do to
them, with and without owed error closes.

The model halves the buffer and the link: lines of four segments, a claim of two
segments, four words a cycle and burst control words at least three words apart
(a claim plus its control word, as BurstShort is four words plus one). Four
channels form a scalarset, so that rumur treats channels that differ only by
number as one. The depths are those that the counting of the ILRX derived sizes
(Descriptor write-queue depth) gives for this link and four channels.

=====================  ==============  ==========
figure                 model           ILRX
=====================  ==============  ==========
channels               4               16
segments a line        4               8
claim                  2               4
words a cycle          4               8
burst spacing (words)  3               5
D0 and D1 depth        3 and 2         17 and 7
=====================  ==============  ==========

Each rule takes one link word, as in the line close model: a data word, an idle
control word with or without an end, or a burst control word of any channel with
its sop and eop bits. The link keeps the packet rules, and constants allow three
departures from them: a start on a channel whose packet is still open, a burst
of a disabled channel, and burst control words closer than three words. A data
word of an open packet may also find its bank write queue full, which truncates
the packet, when a fourth constant allows it.

Each channel keeps its pointer from the start of its oldest line not closed, the
claimed segments of its open packet beyond the pointer, and the packet ends in
that line and the next. The slot of a descriptor is the count of ends in the line
of the packet's last claimed segment. A line closes as soon as the pointer lies
beyond it and no open packet claims its last segment. The descriptors decided in
a cycle (C3) pass C4 and enter their queues at the second cycle end. At each
cycle end a queue writes its head, and then takes the descriptors of C4. A queue
overflows when the descriptors that it holds after its write and those entering
exceed its depth, which is the rule of the reference model.

After an alignment loss no link word is taken. Two empty cycles pass before the
first close, then the close-out closes CLOSEOUT_RATE open packets a cycle in any
order of channels (which covers lowest channel first, since the channels are
symmetric). Two empty cycles follow the last close before input is taken again,
as the RTL takes input from the third cycle after the last close. The link's
open packets are then forgotten, so that a burst needs sop = 1. Each
channel starts at any segment of a fresh line, or after one end in its line.

With OWED set, an error close of a start or of a disabled burst that finds no
room promised in its queue is owed by its channel. The room promised is the
depth less the descriptors in the queue, in C4 and decided earlier in the cycle.
A channel that owes refuses a start whole, and the line of the owed close does
not close. At the end of a cycle one owed close whose queue has room is paid into
the cycle's descriptors, and its line may then close. The close-out closes a
packet only where its queue has room, and may wait while any close lacks it. OWED
2 instead owes every such error close and pays it only where its queue, C4 and
the cycle hold no descriptor for that queue.

The model checks these properties:

=====================================================  ==========================================
property                                               checked as
=====================================================  ==========================================
no descriptor queue overflows                          assertion at each queue entry
a line receives at most two packet ends                assertion at each descriptor
a channel owes at most one close                       assertion at each owed close
no line closes while its owed close is unpaid, so      assertion at each line close
the close record covers it
the close-out never waits for room within the packet   assertion at each close-out cycle
rules, so the close-out behaves as with no owed
closes
owed closes are paid and the close-out ends            liveness (from every state, a state with
                                                       input taken and nothing owed is reachable)
no deadlock                                            rumur deadlock detection (stuttering)
=====================================================  ==========================================

The model leaves out data, byte counts and CRC errors, the bank write queues
(a full queue is a free choice), the flush (a channel starts from a fresh line
only at the start of a run) and the line cap and free list, so that an ahead line
is always held. A line that is held for an owed close is the only reason for a
refusal or a line truncation. Closes are not limited to one a channel a cycle,
which the line close model covers. The close queue, the commit count, the read
and the return of a line are left out. A close record covers the descriptors
decided in its cycle and the next, so the model checks instead that every
descriptor of a line is decided by the cycle in which the line closes. The line
pool model covers the rest of the line's way.

Results
~~~~~~~

``make model`` runs the model in the configurations below, with four threads
and a limit of 300 s, after the three models above. The runs that must fail
pass the target only when the verifier stops with a descriptor queue overflow.
The owed closes run with three channels, since four exceed the limit, and with
three channels the derived depths are the same, 3 and 2. Each run's figures come
from one run of each configuration with the commands of the target.

=================================  ===========================  ==========  ===========  ========  ====================
run                                configuration                states      rules fired  time (s)  result
=================================  ===========================  ==========  ===========  ========  ====================
desc_queues                        as above, one close a cycle  23,535,301  59,931,361   177       no error
desc_queues_owed                   OWED 1                       2,472,119   4,909,409    12        close-out waited
                                                                                                   (expected)
desc_queues_closeout_two           two closes a cycle           11,091,809  26,053,943   52        overflow (expected)
desc_queues_bank_full              full bank queues             22,447,097  52,977,019   88        overflow (expected)
desc_queues_open_starts            starts on open channels      2,148,360   4,524,701    8         overflow (expected)
desc_queues_disabled_bursts        disabled bursts              5,791,914   15,357,456   24        overflow (expected)
desc_queues_short_bursts           short bursts                 5,749,156   15,150,763   25        overflow (expected)
desc_queues_owed_open_starts       3 channels, OWED 1, starts   3,147,195   7,820,498    11        overflow (expected)
                                   on open channels
desc_queues_owed_disabled_bursts   3 channels, OWED 1,          12,631,382  42,811,696   83        no error
                                   disabled bursts
desc_queues_owed_short_bursts      3 channels, OWED 1, short    2,753,152   7,655,988    9         overflow (expected)
                                   bursts
desc_queues_empty_open_starts      3 channels, OWED 2, starts   15,474,440  49,023,907   205       no error
                                   on open channels
=================================  ===========================  ==========  ===========  ========  ====================

The states of a failing run are those explored before the error and vary with
the thread schedule. The first run took 177 s, close to the limit on a shared
machine, and the others 9 min 33 s together. The three models above were
not run again.

With one close a cycle no link within the packet rules overfills a queue. With
two closes a cycle the verifier finds the fault of release 1.1 at this scale.

A close-out that waits for room promised (OWED 1 or 2) waits within the packet
rules. Three packets open at segment 2 of lines with one end each are closed into
D1 one a cycle. At the third close, D1 holds one and C4 one, which leaves no room
promised in a queue of two, although the head is written before the close
enters. The close-out then ends a cycle later than in release 1.1 and input is
taken again a cycle later, so traffic within the rules no longer behaves as
before. At full size the same holds for the sixteen closes of the slot 1
sequence above, which D1 takes at one a cycle. A close-out at one a cycle needs
no room, since a queue that takes one and writes one a cycle does not grow, and
the payment of owed closes counts the close-out's descriptors as it counts every
other. Owed closes with a close-out that does not wait were not run.

A truncation by a full bank queue at a packet's first data word places its
descriptor one word after its burst control word, up to four words before the end
that the counting of the derived sizes charges (two for an end in an idle control
word). With that allowance the counting gives 4 and 3 for the model and 18 and 8
for ILRX, one entry more than built in each queue. Whether a bank queue can be
full at the first word of every packet of such a sequence was not checked. The
model with depths of 4 and 3 and full bank queues did not finish within 300 s
(62 million states).

Each link outside the packet rules overfills a queue of release 1.1 with the
close-out at one a cycle. With owed closes as planned (OWED 1), the error close
of a start takes room that ends of other channels need in later cycles, and the
queue overflows at one of those ends. With the same rule a disabled burst no
longer overfills a queue with three channels, although it does without owed
closes. OWED 2 holds for starts on open channels, and its run with
disabled bursts explored 23 million states with no error but did not finish the
liveness check within 300 s. Bursts shorter than BurstShort overfill D0 with
good ends alone, which no owed close can defer, under either rule.

Findings and tests
~~~~~~~~~~~~~~~~~~

Each counterexample is a case for the testbench. The link words are given at the
model's scale, with ``Bn`` a burst control word of channel n, ``s`` and ``e``
its sop and eop bits, ``d`` a data word, ``I`` an idle control word, ``|`` a
cycle boundary and ``-`` an empty cycle. Each channel starts with one end in its
line and its pointer at segment 2 unless stated.

=============================  ==================================================  =============================================
run                            counterexample                                      test
=============================  ==================================================  =============================================
desc_queues_closeout_two       ``I I B2s d | d B0s d d | B3s d d B1s |`` and the   Channels 0 to 15 each end a packet at segment
                               loss. Four packets are open at segment 2 of lines   3 of a fresh line and open a one-word packet
                               with one end each, so every close takes slot 1,     at segment 4, then the alignment is lost.
                               and two a cycle put 3 entries in D1.                Sixteen error descriptors of 8 bytes, one a
                                                                                   cycle, and no D1 overflow (14 overflow it
                                                                                   with two closes a cycle).
desc_queues_bank_full          ``I B0s d d | B2se d d B1se | d d B3se d |``, the   The D1 worst sequence of the derived sizes
                               last data word finding its bank queue full. Three   with the last packet truncated at its first
                               second ends and a truncation at a first word put    data word by a full bank queue. D1 holds at
                               four slot 1 descriptors in two cycles.              most 7 entries, or the sequence is recorded
                                                                                   as a limit.
desc_queues_open_starts        ``I I B1s d | d B2s d d | B3se d d B1se |``. The    Starts on channels whose packets are open,
                               last burst control word ends channel 3's packet     each with one end in its line, two a cycle.
                               and starts on channel 1, whose packet is open:      The outcome of a full queue is stated by the
                               two ends and an error close in slot 1 in one        specification (review row S14).
                               cycle.
desc_queues_disabled_bursts    The same with the last word a burst of disabled     Bursts of channels disabled while their
                               channel 1 that ends channel 3's packet.             packets are open, each with an end of
                                                                                   another channel in the same control word.
desc_queues_short_bursts       ``I B0s d B0se | d B2se d B3se | d B1se d Ie |``.   Packets of one word on every channel with
                               Bursts two words apart end a packet in slot 1 at    burst control words two words apart. Good
                               every other word.                                   ends alone overfill a queue.
desc_queues_owed_open_starts   Three channels in fresh lines at segments 0, 1 and  A start on an open channel with room in D0
                               2. ``I B0s d d | d B1s d d | B1s d d B0se | d d     for its error close, then first ends of the
                               B2se d | d B2se d Ie |``. The error closes of the   other channels at the legal rate. No D0
                               starts on channels 1 and 0 take the room left in    overflow and the error close written.
                               D0, and the good ends of the next two cycles
                               overfill it.
desc_queues_owed_short_bursts  The same channels. ``I B0s d d | d B0se d B1se |    As for desc_queues_short_bursts.
                               d B1se d B2se | d B2se d Ie |``.
=============================  ==================================================  =============================================

``make model-faults`` has three further faults of the owed closes, on two
channels with OWED 2 and starts on open channels, each run once with its settings
outside the target. A line that closes while its
owed close is unpaid stops the check at the close (NO_HOLD, 414 states), an
owed close that is never paid fails the liveness property (NEVER_PAID, 462,386
states), and a start admitted on a channel that owes gives a second owed close
(NO_REFUSAL, 4,839 states).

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
rise, no stale level survives a reset and none can be missed. The RTL builds
this scheme (``ilrx_reset_ctrl``, read side document, Reset handshake). A
scheme of request and acknowledge levels that outlive a reset fails: when
sw_rst_n is asserted while the read side acknowledges a write side reset, the
read side takes the stale request as a new one, clears its queue and runs,
while the write side never clears again.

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
