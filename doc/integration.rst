ILRX integration
================

ILRX is delivered as a hardened block of ASAP7 standard cells and ten
``fakeregfile_128x64`` SRAMs, with its own supply straps on M7 and nothing
above M7. The chip places it whole, joins its VDD and VSS straps from M8,
drives its four clocks and three resets, and times its ports with the views
that ``make views`` writes. The figures in this document come from the layout
of run 11 (commit 2578cde): the sign-off slack and electrical checks on that
layout, the own layout reports, ``make views`` with its read-back, and the
whole sign-off run of that commit (``make signoff``, SIGNOFF PASS). Run 12,
``make signoff`` of release 1.0 (commit d25ae88), rebuilt that layout byte for
byte, and its views equal those of run 11, so these are the release's
figures. Figures that rest on the SRAM's timing or power are estimates,
because the SRAM has a typical view only.

The RTL of run 11 takes up to three packet ends in one cycle, which legal
Interlaken padding can give (design review, rows S1 and S13 to S16). The
change kept every port, width and budget, and the pin counts below are those
of the earlier layouts.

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
views-layout`` on the views of run 11 (commit 2578cde), which also checks that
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
12.5 mV (1.78%) on VSS and 12.4 mV (1.78%) on VDD, both at bank 0. With a
limit of 3% at the cells, the top's grid down to the M7 straps may take 1.22%
(8.5 mV) at the block's current. The block draws its current over the whole
outline, with the SRAM columns in the middle of it.

Clocks
------

==========  =========  ==========================================  ========================
clock       period     domain                                      insertion SS/TT/FF
==========  =========  ==========================================  ========================
core_clk    833.3 ps   write side, SRAM write ports, counters      335.9 / 254.1 / 208.5 ps
sw_clk      800 ps     read side, dequeue port, SRAM read ports    289.4 / 212.7 / 171.1 ps
ring_clk    5 ns       register ring node and register file        279.7 / 210.2 / 171.8 ps
scan_clk    10 ns      every flop, in shift mode only              336.7 / 254.5 / 208.7 ps
==========  =========  ==========================================  ========================

The insertions are the latest clock arrival at a register or SRAM clock pin,
from the clock's edge at the port and without derates, as the own clock report
measures them on the layout of run 11 (commit 2578cde) with sign-off's
parasitics. For scan_clk the latest of the three trees in shift is given,
which is the core_clk tree. The earliest arrivals at SS are 311.2 (core_clk),
268.5 (sw_clk) and 275.6 ps (ring_clk), and the skew inside one tree is
24.7 ps at most. The three functional clocks are asynchronous to each
other. Every path between them is a listed crossing inside the block, bounded
by ``set_max_delay`` and without hold check, and none leaves the block, so the
top needs no relation between them. Each port is buffered
(``BUFx12f_ASAP7_75t_L``) and then enters a clock mux, flattened by synthesis
into one gate, that selects scan_clk when ``scan_mode`` is 1. Each SRAM clock
pin is driven by a ``BUFx16f_ASAP7_75t_L`` of its own at the leaf level of its
register tree. There are no clock gates in release 1.0.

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
responses are 0. With both data resets pulsed together, the switch side runs
again 10.4 ns and the core side 10.8 ns after the pulse. The top should hold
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
at the block's pin, with the arrival of the reference register of that corner
added, the register whose arrival is nearest the mean. For sw_clk at SS this
gives 792.6 ps for the grant and 287.4 ps for the outputs. The arrivals in the
hand-off constraints of run 11 (commit 2578cde), with derates, are:

==========  ======  ===================  ===================  ===================
clock       mode    SS early / late      TT early / late      FF early / late
==========  ======  ===================  ===================  ===================
core_clk    func    270.7 / 319.3 ps     205.0 / 239.0 ps     168.2 / 195.2 ps
sw_clk      func    232.6 / 272.6 ps     171.9 / 202.1 ps     139.1 / 162.9 ps
ring_clk    func    233.3 / 274.0 ps     176.0 / 205.1 ps     143.8 / 167.2 ps
scan_clk    shift   261.2 / 310.7 ps     196.5 / 232.7 ps     160.9 / 189.6 ps
==========  ======  ===================  ===================  ===================

The comment lines of each hand-off file name its reference registers.

Scan
----

In shift (``scan_mode`` = 1, ``scan_en`` = 1) scan_clk reaches every flop
through the three muxes and the reset synchronizers are bypassed. The 16
chains run from ``scan_in[k]`` to ``scan_out[k]``. Each chain stays in one
domain: 13 on core_clk (1,223 or 1,224 flops), 2 on sw_clk (1,063 or 1,064)
and 1 on ring_clk (1,643), in run 11 (commit 2578cde). Every stage inverts,
and a chain may begin with falling-edge flops. The lengths, heads, tails and
inversions are in ``build/flow/reports/chains.rpt``. The six flops of the
reset synchronizers are on no chain. The functional clocks must be held at 0
in shift, and ``scan_in`` is held at 0 in func.

Views
-----

``make views`` writes every view into ``build/views`` from whatever layout
``build/flow/final.*`` holds, with the parasitics that sign-off extracted for
it. Those files are written by the ECO stage, which follows detailed routing
and repairs the routed layout where its own timing asks for it (ILRX
implementation, ECO). In run 11 it resized 156 cells for setup and added none.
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
the arrival of the block's reference register added (late for max, early for
min), an output gets it subtracted (early for max, late for min). Their
comment lines name the register and its arrivals. The drivers
(``BUFx2_ASAP7_75t_L`` in sign-off) are left to the top. The two derates on
``*/fakeregfile_128x64`` match no cell in a top that holds only the model, and
the timer warns about them.

``make views-readback`` times the block flat (routed netlist with the SPEF)
and as its model inside ``tests/readback/ilrx_readback.v``, both with the
hand-off constraints, at SS and FF. On the views of the layout of run 11
(commit 2578cde) the worst slack of each port group agreed within 0.3 ps (from
the unrounded slacks), against a tolerance of 5 ps (ILRX implementation,
Hand-off views).

======  ====================  ==========  ==========  ==========  ==========
corner  ports                 setup,      setup,      hold,       hold,
                              flat        model       flat        model
======  ====================  ==========  ==========  ==========  ==========
SS      ``pcs_*`` in          225.2 ps    225.2 ps    29.9 ps     29.9 ps
SS      ``deq_*`` in          18.0        17.9        27.9        27.9
SS      ``ring_*`` in         2552.4      2552.4      28.4        28.4
SS      ``xoff``              208.3       207.9       69.2        69.2
SS      ``deq_*`` out         -24.9       -25.1       103.8       103.7
SS      ``ring_*`` out        2561.4      2561.2      133.1       133.1
FF      ``pcs_*`` in          336.4       336.4       21.7        21.7
FF      ``deq_*`` in          120.4       120.4       25.5        25.5
FF      ``ring_*`` in         2699.4      2699.4      20.7        20.7
FF      ``xoff``              323.9       323.7       24.4        24.4
FF      ``deq_*`` out         114.5       114.3       44.8        44.7
FF      ``ring_*`` out        2710.7      2710.6      53.0        52.8
======  ====================  ==========  ==========  ==========  ==========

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
- Hold at the block's inputs against the model's hold arcs at the fast corner.
  The models are written one corner a session, so the FF model carries the
  fast clock-to-output.

Known misses and weaknesses
---------------------------

- With the hand-off constraints the dequeue outputs miss setup at SS by
  24.9 ps flat and 25.1 ps in the model, where sign-off passed them at
  +15.1 ps (``deq_data[47]``, run 11, commit 2578cde). Sign-off measured the
  budget from a register of the block's own tree and credited the clock path
  that it shares with the output registers. A plain delay against the pin has
  no such credit, and a top whose capture registers are on its own tree gets
  none either. The top must find those 25 ps, or the budget of 520 ps must
  shrink.
- The dequeue input path from ``deq_channel`` to the ``deq_ready`` registers
  has the block's worst setup slack, +1.3 ps at SS in sign-off (run 11). The
  short clock branches to the east-edge registers that review row S10 once
  asked for were not built, and the port meets its budgets with the tree as it
  stands. The dequeue outputs carry 1,290 hold buffers.
- The bank write queues hold four entries (WQ_DEPTH 4). Traffic whose write
  pointers meet on one segment truncates packets (the constructed pattern of
  ILRX derived sizes, "Bank write-queue depth", truncates 14 packets in 20
  rounds in the reference model). Random traffic on 16 channels overflows
  rarely: the model truncated none of 3,000 packets of 1 to 120, 1 to 300 or
  1 to 1,500 bytes at this depth. A truncated packet's descriptor has status
  2, and it counts in TRNC.
- The descriptor queues are sized for traffic within the Interlaken packet
  rules. A run of starts on channels whose packets are still open (outside
  the rules) can overfill them, and the block does not guard against it:
  descriptors not yet written are lost (review row S14, open).
- Release 1.0 has no clock gates, so the clock power (12.2 mW of 139.1 mW at
  TT in run 11) is spent in every cycle.
- The SRAM has a typical view only. Its timing at SS and FF, its share of the
  power and the drop it causes are estimates.
- The models leave out exceptions written with ``-to`` (the router warns).
  These are the crossings inside the block and the bound on ``scan_out``,
  which keeps its clock-to-output arc and finds its bound in the hand-off
  constraints.
- The views' SPEF is sign-off's. On the layout of run 09 the router's own
  extraction gave 8.7% more wire capacitance (147.2 against 135.4 pF at SS),
  and it is not used.
