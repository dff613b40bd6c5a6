ILRX integration
================

ILRX is delivered as a hardened block of ASAP7 standard cells and ten
``fakeregfile_128x64`` SRAMs, with its own supply straps on M7 and nothing
above M7. The chip places it whole, joins its VDD and VSS straps from M8,
drives its four clocks and three resets, and times its ports with the views
that ``make views`` writes. The figures in this document come from the layout
of release 1.1 (commit de0a33c), which run 16, ``make signoff`` from a clean
checkout, built and signed off, and which is byte for byte the layout of run
15e: the sign-off checks on that layout, the own layout reports and ``make
views`` with its read-back. Run 19, the release run of the same commit on
its layout built again, passed with every sign-off figure equal. Release 1.1
keeps release 1.0's RTL, constraints and ports and changes the clock trees,
the pins and the hand-off constraints (design review, rows P1 to P4).
Figures that rest on the SRAM's timing or power are estimates, because the
SRAM has a typical view only.

The RTL of run 11 takes up to three packet ends in one cycle, which legal
Interlaken padding can give (design review, rows S1 and S13 to S16). The
change kept every port, width and budget, and the pin counts below are those
of the earlier layouts.

Release 1.2, in work, is a functional ECO on release 1.1's routed layout. It
keeps every port, pin, width, budget and register of the ring, and the
outline, placement and clock trees of release 1.1. At the ports one thing
changes: after a loss of lane alignment the block closes its open packets
with error descriptors one a cycle instead of two, so with n packets open it
takes input again at the earliest n + 4 core cycles after the loss, up to 8
cycles later than release 1.1 with 16 open packets. The descriptors are those
of release 1.1, except that lines freed after a loss can be handed out in
another order, so a later packet may start in a line of another number. The
figures below are release 1.1's until release 1.2 is signed off.

Outline and pins
----------------

The block is 157.68 by 235.44 um (die), with a core of 153.36 by 231.12 um
inside a margin of 2.16 um. Its origin is the lower left corner. M1 to M7 are
blocked over the whole block. The abstract also lists the threshold-voltage
implant layers (LVTN, LVTP, RVTN, RVTP) as obstructions, which a top with its
own cells beside the block must allow for at the abutment.

=======  =====  ======  =============================================================
edge     layer  pins    ports
=======  =====  ======  =============================================================
west     M4     530     ``pcs_*``
east     M4     675     ``deq_*``
south    M5     114     ``xoff``, ``ring_in_*``, ``ring_out_*``
north    M5     41      the four clocks, the three resets, ``scan_mode``, ``scan_en``,
                        ``scan_in``, ``scan_out``
=======  =====  ======  =============================================================

The pin counts were read from the LEF and the GDS together by ``make
views-layout`` on the views of release 1.1, which also checks that
every LEF pin has a label of its name on its layer in the GDS. Ports, widths
and formats are given in ILRX interface.

Supplies
--------

VDD and VSS are pins on M7, as north-south straps of 0.544 um from y = 2.151
to 233.289 um: 15 VSS straps from x = 3.888 um and 14 VDD straps from x =
4.912 um, each at a pitch of 10.8 um, so that they stand in pairs with the
last VSS strap alone at the east edge. Below them the block's grid runs M5 and
M6 straps at 5.4 um and the M1 and M2 rails. The top joins each strap from M8
with via arrays of its own. The block has one supply and no power domains.

In run 11 the sign-off drop analysis fed each net at all its M7 straps and
loaded the block with its TT power (139.1 mW at 0.7 V), of which the ten SRAMs
took 87.5 mW (8.75 mW each, from the power check's activity on the SRAM's
typical Liberty, an estimate). The worst static drop inside the block was
12.5 mV (1.78%) on VSS and 12.4 mV (1.78%) on VDD, both at bank 0, and run 16
gave the same drops at 139.1 mW (139.06 against 139.13 mW). With a
limit of 3% at the cells, the top's grid down to the M7 straps may take 1.22%
(8.5 mV) at the block's current. The block draws its current over the whole
outline, with the SRAM columns in the middle of it.

Clocks
------

==========  =========  ==========================================  ========================
clock       period     domain                                      insertion SS/TT/FF
==========  =========  ==========================================  ========================
core_clk    833.3 ps   write side, SRAM write ports, counters      331.8 / 249.5 / 203.8 ps
sw_clk      800 ps     read side, dequeue port, SRAM read ports    341.1 / 253.1 / 203.8 ps
ring_clk    5 ns       register ring node and register file        315.1 / 236.3 / 192.0 ps
scan_clk    10 ns      every flop, in shift mode only              342.5 / 254.0 / 204.4 ps
==========  =========  ==========================================  ========================

The insertions are the latest clock arrival at a register or SRAM clock pin,
from the clock's edge at the port and without derates, as the own clock report
measures them on the layout of run 16 with sign-off's parasitics. For
scan_clk the latest of the three trees in shift is given, which is now the
sw_clk tree. The earliest arrivals at SS are 314.9 (core_clk), 313.2 (sw_clk)
and 310.3 ps (ring_clk), and the skew inside one tree is 27.9 ps at most. The
sw_clk tree starts with three ``BUFx12f`` stages after its mux, so that it
ends with the core_clk tree and the dequeue port needs no hold buffers in
shift mode, and its 16 ``deq_ready`` registers stand one ``BUFx12f`` after
their leaf buffers, 16.4 ps after the tree's mean at SS (ILRX implementation,
Clock trees). The three functional clocks are asynchronous to each
other. Every path between them is a listed crossing inside the block, bounded
by ``set_max_delay`` and without hold check, and none leaves the block, so the
top needs no relation between them. Each port is buffered
(``BUFx12f_ASAP7_75t_L``) and then enters a clock mux, flattened by synthesis
into one gate, that selects scan_clk when ``scan_mode`` is 1. Each SRAM clock
pin is driven by a ``BUFx16f_ASAP7_75t_L`` of its own at the leaf level of its
register tree. There are no clock gates in release 1.1.

The clock tree path arcs of each model give the insertion at its corner, so
that the top's tree can be balanced against it.

Resets
------

``core_rst_n``, ``sw_rst_n`` and ``ring_rst_n`` are active low, asserted
asynchronously and released through two-flop synchronizers in their own
domains. No order among them is needed, and they may be asserted together or
alone. A reset of either data side runs a handshake that clears the queue
state of both sides, so a pulse of one cycle is enough.

=======================  =========================================================================
reset alone              effect
=======================  =========================================================================
core (write side)        the queue state of both sides is cleared; the read side then answers the
                         next grant of each channel whose last delivered line continued into a
                         packet with one aborted descriptor (status 3); the write side takes
                         traffic again after its configuration transfer
switch (read side)       the queue state of both sides is cleared; the write side drops every open
                         packet without a descriptor
ring                     the register reset values return and reach the write side by a forced
                         configuration transfer; a ring frame may be lost for three ring_clk cycles
=======================  =========================================================================

While a handshake runs, ``xoff`` is all ones and ``deq_ready`` and the
responses are 0. Each side runs again 3.3 to 4.9 ns after the later of the
two data resets rises (derived from the RTL, read side document). The top should hold
``scan_mode`` and ``scan_en`` at 0 during and after reset in functional
operation, and should send PCS data only once ``xoff`` has a 0.
The reset sequences are given in Read side, crossings and control (Reset
handshake).

Port budgets
------------

The block's budgets count from the mean clock arrival at its registers
(sign-off's ``at_mean_arrival``). Each port has one clock, and every output
has a minimum output delay of 0.

==========================================  =========  ============  =============  ============
ports                                       clock      mode          input max/min  output max
==========================================  =========  ============  =============  ============
``pcs_*``                                   core_clk   func          375 / 40 ps
``xoff``                                    core_clk   func                         375 ps
``deq_grant``, ``deq_channel``              sw_clk     func          520 / 40 ps
other ``deq_*``                             sw_clk     func                         520 ps
``ring_in_*``, ``ring_out_*``               ring_clk   func          2000 / 40 ps   2000 ps
resets                                      own clock  func          period bound
``scan_out``                                none       func                         max 800 ps
every port but the clocks                   scan_clk   shift         3000 / 40 ps   3000 ps
==========================================  =========  ============  =============  ============

The switch grants combinationally from ``deq_ready``, so ``deq_ready`` to the
arbiter to ``deq_grant`` is one sw_clk cycle through the top. With 520 ps
outside on each side, the outputs stand 280 ps after the edge and the grant is
due 520 ps after it, which leaves 240 ps for the wires to the switch, its
arbiter and the wires back, counted from the block's mean clock arrival. In
the hand-off constraints the same budgets are written against the clock edge
at the block's pin. Each counts from the arrival of that corner's reference
register, the register whose arrival is nearest the mean, without derates:
an input delay gets the arrival added and an output delay gets it subtracted,
for the maximum and the minimum alike. The outside thus gets exactly its
budget (520 ps, 375 ps, 2 ns) from the reference's edge, and the top derates
its own launch and capture paths against it. For sw_clk at SS the reference
arrives at 297.2 ps, which gives 817.2 ps for the grant and 222.8 ps for the
outputs. The arrivals of release 1.1 are:

==========  ======  =========================  =========================  =========================
clock       mode    SS, no derates             TT, no derates             FF, no derates
                    (early / late)             (early / late)             (early / late)
==========  ======  =========================  =========================  =========================
core_clk    func    296.6 (272.9 / 321.2) ps   223.6 (206.1 / 241.8) ps   183.1 (169.3 / 197.5) ps
sw_clk      func    297.2 (274.0 / 321.1) ps   220.3 (203.7 / 237.5) ps   177.4 (164.5 / 190.7) ps
ring_clk    func    288.1 (266.5 / 310.4) ps   216.1 (200.2 / 232.4) ps   175.6 (163.0 / 188.7) ps
scan_clk    shift   295.3 (270.9 / 320.7) ps   222.0 (203.8 / 240.9) ps   181.2 (166.9 / 196.0) ps
==========  ======  =========================  =========================  =========================

The comment lines of each hand-off file name its reference registers and give
these arrivals.

Sign-off reads the same budgets with the reference's derated arrivals, and
takes for each check the lenient side for outputs and the strict side for
inputs: an output's setup counts from the reference's late arrival and its
hold from the early one, while an input launches from the late arrival for
setup and from the early one for hold. Its port figures therefore differ from
the views' by about half the reference's spread. At SS in func mode the
dequeue outputs read +45.5 ps in sign-off and +21.5 ps in the views,
and the worst dequeue input reads +4.0 ps in sign-off and +44.1 ps in the
views. Release 1.0's hand-off constraints counted the outputs' maximum delay
from the early arrival and the minimum from the late one, which gave the
outside 540 ps and read its outputs 20.4 ps worse still (run 14).

Scan
----

In shift (``scan_mode`` = 1, ``scan_en`` = 1) scan_clk reaches every flop
through the three muxes and the reset synchronizers are bypassed. The 16
chains run from ``scan_in[k]`` to ``scan_out[k]``. Each chain stays in one
domain: 13 on core_clk (1,223 flops), 2 on sw_clk (1,061) and 1 on ring_clk
(1,643) in release 1.2 (run 24). Every stage inverts,
and a chain may begin with falling-edge flops. The lengths, heads, tails and
inversions are in ``build/flow/reports/chains.rpt``. The ten flops of the
reset synchronizers and the four levels of the queue reset handshake are on no
chain. The functional clocks must be held at 0
in shift, and ``scan_in`` is held at 0 in func.

Views
-----

``make views`` writes every view into ``build/views`` from whatever layout
``build/flow/final.*`` holds, with the parasitics that sign-off extracted for
it. Those files are written by the ECO stage, which follows detailed routing
and repairs the routed layout where its own timing asks for it (ILRX
implementation, ECO). In run 11 it resized 156 cells for setup and added none,
and in run 16 it found nothing to repair and changed no cell.
Each file whose format allows a comment begins with a line that names what it
was made from and by which step. The GDS has no such line, and is a byte copy
of ``build/flow/final.gds``.

==================================  =========  ========  ==============================================
file                                corner     mode      contents
==================================  =========  ========  ==============================================
``ilrx.gds``                        none       none      layout, the SRAMs as empty cells of their name
``ilrx.lef``                        none       none      abstract: pins, supplies on M7, obstructions
``ilrx.v``                          none       none      routed netlist, scan chains included
``ilrx_func_SS.lib`` and so on      each       func      timing model of cell ``ilrx``
``ilrx_shift_SS.lib`` and so on     each       shift     timing model of cell ``ilrx``
``ilrx_SS.spef``, ``_TT``, ``_FF``  each       both      sign-off's parasitics of the routed block
``ilrx_func_SS.sdc`` and so on      each       func      hand-off constraints, port delays resolved
``ilrx_shift_SS.sdc`` and so on     each       shift     hand-off constraints, port delays resolved
``hold_SS_func.rpt`` and so on      each       each      hold slack and hold buffers by cause
==================================  =========  ========  ==============================================

The shift models hold the arcs of shift mode, all of them against scan_clk.
The models carry no derates, so the top's own derates apply to them once.
They are written without input drivers, each in a session with one corner
and one mode. The SRAM's arcs are typical at every corner, so any
model figure of a path through an SRAM is an estimate. No boundary path of
the block passes an SRAM: every input enters a register and every output
leaves one.

The hand-off constraints need nothing from outside the views folder. Each is
the block's constraint file with the sign-off helper removed and each port
delay written as a number against its clock at the block's pin: an input gets
the arrival of the block's reference register without derates added, and an
output gets it subtracted. The views session measures that arrival as its last
step, with the derates taken off. Their comment lines name the register and
its arrivals with and without derates. The drivers
(``BUFx2_ASAP7_75t_L`` in sign-off) are left to the top. The two derates on
``*/fakeregfile_128x64`` match no cell in a top that holds only the model, and
the timer warns about them.

``make views-readback`` times the block flat (routed netlist with the SPEF)
and as its model inside ``tests/readback/ilrx_readback.v``, both with the
hand-off constraints, in both modes at SS and FF. In shift mode the resets and
the scan ports are timed too. On the views of release 1.1 the worst slack of
each port group agreed within 0.5 ps, against a tolerance of 5 ps (ILRX
implementation, Hand-off views).

======  ======  ====================  ==========  ==========  ==========  ==========
mode    corner  ports                 setup,      setup,      hold,       hold,
                                      flat        model       flat        model
======  ======  ====================  ==========  ==========  ==========  ==========
func    SS      ``pcs_*`` in          252.7       252.7       52.2        52.2
func    SS      ``deq_*`` in          44.1        44.1        58.4        58.4
func    SS      ``ring_*`` in         2547.0      2547.0      48.1        48.1
func    SS      ``xoff``              233.0       232.7       94.9        94.8
func    SS      ``deq_*`` out         21.5        21.4        70.5        70.5
func    SS      ``ring_*`` out        2600.8      2600.6      137.3       137.3
func    FF      ``pcs_*`` in          348.7       348.7       33.5        33.5
func    FF      ``deq_*`` in          141.4       141.4       41.7        41.7
func    FF      ``ring_*`` in         2698.1      2698.1      33.2        33.2
func    FF      ``xoff``              338.7       338.6       36.3        36.2
func    FF      ``deq_*`` out         138.6       138.4       29.9        29.9
func    FF      ``ring_*`` out        2732.0      2732.0      55.5        55.5
shift   SS      ``pcs_*`` in          6519.1      6519.1      50.3        50.3
shift   SS      ``deq_*`` in          6487.8      6487.8      55.7        55.7
shift   SS      ``ring_*`` in         6387.5      6387.5      54.6        54.6
shift   SS      ``xoff``              6497.8      6497.5      94.6        94.6
shift   SS      ``deq_*`` out         6462.8      6462.7      70.1        70.1
shift   SS      ``ring_*`` out        6457.2      6457.0      127.8       127.8
shift   SS      resets                5346.8      5346.8      65.0        65.0
shift   SS      ``scan_in``           1507.1      1507.1      56.0        56.0
shift   SS      ``scan_out``          6235.5      6235.1      144.1       143.9
shift   FF      ``pcs_*`` in          6615.9      6615.9      31.5        31.5
shift   FF      ``deq_*`` in          6580.1      6580.1      45.3        45.3
shift   FF      ``ring_*`` in         6541.0      6541.0      38.5        38.5
shift   FF      ``xoff``              6603.5      6603.3      36.9        36.8
shift   FF      ``deq_*`` out         6586.2      6586.0      24.7        24.6
shift   FF      ``ring_*`` out        6587.3      6587.3      48.4        48.4
shift   FF      resets                6037.4      6037.4      41.0        41.0
shift   FF      ``scan_in``           1595.3      1595.3      41.0        41.0
shift   FF      ``scan_out``          6466.4      6465.9      67.6        67.6
======  ======  ====================  ==========  ==========  ==========  ==========

What the top must constrain
---------------------------

- The four clocks at the block's pins, with the periods above, the hold
  uncertainty of 10 ps and the setup uncertainty of 3% of the period.
- The port budgets of both modes against those clocks, as the hand-off
  constraints give them for the corner, and the loads (4 fF) and drivers.
- ``scan_mode`` and ``scan_en`` at 0 in func, at 1 in shift, and the
  functional clocks off in shift.
- The resets as asynchronous inputs with a bound of their domain's period and
  no hold check.
- Derates of 5% on its own cells and nets, none again on the block's model.
  The port delays count from the block's reference without derates, so the
  top's launch and capture paths carry the top's derates against them.
- Hold at the block's inputs against the model's hold arcs at the fast corner.
  The models are written one corner a session, so the FF model carries the
  fast clock-to-output.

Known misses and weaknesses
---------------------------

- The dequeue input path from ``deq_channel`` to the ``deq_ready`` registers
  has the block's worst setup slack in sign-off, +4.0 ps at SS (release 1.0:
  +1.3 ps). Its seven gates take about 180 ps, and the ``deq_ready``
  registers already stand one buffer after the tree's mean. A later clock for
  them would make them the tree's latest sinks over the insertion limit of
  350 ps (run 15).
- The dequeue output paths are left out of the router's hold repairs. Where a
  scan chain link runs from an output register's output, which is on that
  path, to the next register, it is left out too, and the block's worst hold
  is such a link: ``deq_data[242]`` to ``deq_data[243]``, +4.2 ps at FF in
  sign-off (release 1.0: +16.6 ps on another link). The sign-off command's
  help ("closing", ASAP7 at 20,000 cells and more) reports hold inside a
  block read 4 to 6 ps worse in a top's flat timing than in the block alone.
  A top that times this block flat may therefore read this link at about
  -2 to 0 ps at FF; that was not run here. Run 17 (a trial, not in the
  release) opened such links to the hold repair and gave +13.6 ps on the
  router's extraction. Release 1.2's ECO, in work, puts a delay cell at the
  scan input of this link and of 98 more, on the link alone, and sign-off
  then reads hold at FF at +11.8 ps or more everywhere (run 21).
- The router's copy of the reference helper counts the SRAM clock pins among
  the sinks, where sign-off's leaves them out. In one trial layout it took an
  SRAM pin as sw_clk's reference. In release 1.1 every reference of the views
  is a register, as in sign-off.
- The bank write queues hold four entries (WQ_DEPTH 4). Traffic whose write
  pointers meet on one segment truncates packets: the constructed pattern of
  ILRX derived sizes, "Bank write-queue depth", truncates 180 of its 320
  packets at the ports, each at its first word with a descriptor of length 0
  (the reference model, which starts the next packet after the last word
  written, truncates 14). Random traffic on 16 channels overflows
  rarely: the model truncated none of 3,000 packets of 1 to 120, 1 to 300 or
  1 to 1,500 bytes at this depth. A truncated packet's descriptor has status
  2, and it counts in TRNC.
- Releases 1.0 and 1.1 lose descriptors on an alignment loss within the
  packet rules. The close-out closes two open packets a cycle whatever the
  descriptor queues hold, and when fourteen or more channels each have an
  end at segment 3 of a line and a one-word packet open at segment 4, every
  close takes slot 1 and the 7-entry D1 queue overflows. Descriptors not yet
  written are lost and the lines concerned are undefined. D0 overflows the
  same way when every close is a first end and D0 already holds ten or more
  entries (review row E1). Release 1.2 closes one packet a cycle.
- The descriptor queues are sized for traffic within the Interlaken packet
  rules. A run of starts on channels whose packets are still open, bursts of
  disabled channels and bursts shorter than BurstShort (all outside the
  rules) can overfill them, and the block does not guard against it:
  descriptors not yet written are lost (review rows S14, E2, E3 and E6, open
  in every release so far).
- Release 1.1 has no clock gates, so the clock power is spent in every cycle
  (12.2 mW of 139.1 mW at TT in run 11; the split was not taken again in run
  16, whose total is 139.1 mW).
- The SRAM has a typical view only. Its timing at SS and FF, its share of the
  power and the drop it causes are estimates.
- The func models' arcs from the resets and to ``scan_out`` come from bounds
  written with ``set_max_delay -ignore_clock_latency``, which a model cannot
  hold: their setup slack in the model differs from the flat figure by up to
  291 ps (resets, SS, found on release 1.0's layout), so the read-back leaves
  those groups out in func mode. The hand-off constraints keep the bounds.
- The models leave out exceptions written with ``-to`` (the router warns).
  These are the crossings inside the block and the bound on ``scan_out``,
  which keeps its clock-to-output arc and finds its bound in the hand-off
  constraints.
- The views' SPEF is sign-off's. On the layout of run 09 the router's own
  extraction gave 8.7% more wire capacitance (147.2 against 135.4 pF at SS),
  and it is not used.
