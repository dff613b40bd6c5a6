ILRX integration
================

ILRX is delivered as a hardened block of ASAP7 standard cells and ten
``fakeregfile_128x64`` SRAMs, with its own supply straps on M7 and nothing
above M7. The chip places it whole, joins its VDD and VSS straps from M8,
drives its four clocks and three resets, and times its ports with the views
that ``make views`` writes. Figures that rest on the SRAM's timing or power
are estimates, because the SRAM has a typical view only.

This document describes release 1.3, whose sources and bench are in
``rtl/`` and ``tb/``. Its layout is built from them by commit 8995b62. Run 29,
``make signoff --record`` from a clean clone of 8995b62, built the layout and
gives the sign-off figures below and those of the own port, hold, clock, cell
and scan chain reports. The views and their read-back were made in the same
checkout with run 29's parasitics. Run 29 ends SIGNOFF OPEN, so release 1.3 is
not signed off: 26 checks pass, and the size check, whose cell count is over
its limit, is open. The own checks after sign-off (hold, clock, cell and port
reports, scan shift and the four-state run) pass.

Release 1.3 keeps every port, pin, width and budget of releases 1.1 and 1.2
and the same die and core outline. It mends one fault of release 1.2 (design
review, row F8): a line cap lowered over the ring while traffic ran could let
a channel write into a line that it was never granted, so that data of one
packet came back inside another or a descriptor was delivered twice. A new
line cap now applies one core_clk cycle later than in release 1.2, still
within the 40 ring_clk cycles of the interface. In the layout every dequeue
output register stands beside its pin, and the ``deq_ready`` registers are
clocked two buffer stages late (ILRX implementation, Placement and Clock
trees).

Release 1.2 changed the following against release 1.1. After a loss of lane
alignment the block closes its open packets with error descriptors one a
cycle instead of two, so with n packets open it takes input again at the
earliest n + 4 core cycles after the loss, up to 8 cycles later than release
1.1 with 16 open packets. This mends the loss of descriptors of releases 1.0
and 1.1 when an alignment loss within the packet rules overfills a descriptor
queue (design review, row E1). The descriptors are those of release 1.1,
except that lines freed after a loss can be handed out in another order, so a
later packet may start in a line of another number. Release 1.2 also mends
five faults of release 1.1 in the line flush, the aborted descriptor owed
after a second write side reset, the queue reset handshake, the grant of spare
lines and the ALIGN count (design review, rows F1 to F5). In the layout each
dequeue output path carries one hold buffer at its register, and each scan
link that starts on such a path has a buffer of its own (design review, row
P5, and ILRX implementation, Repair).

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

The pin counts were read from the LEF and the GDS of release 1.3's views
together by ``make views-layout``, which also checks that every LEF pin has a
label of its name on its layer in the GDS. Ports, widths and formats are given
in ILRX interface.

Supplies
--------

VDD and VSS are pins on M7, as north-south straps of 0.544 um from y = 2.151
to 233.289 um: 15 VSS straps from x = 3.888 um and 14 VDD straps from x =
4.912 um, each at a pitch of 10.8 um, so that they stand in pairs with the
last VSS strap alone at the east edge. Below them the block's grid runs M5 and
M6 straps at 5.4 um and the M1 and M2 rails. The top joins each strap from M8
with via arrays of its own. The block has one supply and no power domains.

Run 29's drop analysis fed each net at all its M7 straps and loaded the block
with its power at TT in func mode (139.5 mW at 0.7 V, on the power check's
workload), of which the ten SRAMs took 87.5 mW (about 8.75 mW each, from the
power check's activity on the SRAM's typical Liberty, an estimate). The worst
static drop inside the block was 13.6 mV on VSS (1.95%) and 13.2 mV on VDD
(1.88%), both at bank 2. With a limit of 3% at the cells, the top's grid down
to the M7 straps may take 1.05% (7.4 mV) at the block's current. The block
draws its current over the whole outline, with the SRAM columns in the middle
of it. Release 1.2 drew 139.7 mW (run 26) and release 1.1 139.1 mW (run 16).

Clocks
------

==========  =========  ==========================================  ========================
clock       period     domain                                      insertion SS/TT/FF
==========  =========  ==========================================  ========================
core_clk    833.3 ps   write side, SRAM write ports, counters      321.7 / 240.1 / 194.6 ps
sw_clk      800 ps     read side, dequeue port, SRAM read ports    341.3 / 251.8 / 201.8 ps
ring_clk    5 ns       register ring node and register file        287.0 / 215.4 / 175.5 ps
scan_clk    10 ns      every flop, in shift mode only              342.0 / 252.2 / 202.1 ps
==========  =========  ==========================================  ========================

The insertions are the latest clock arrival at a register or SRAM clock pin,
from the clock's edge at the port and without derates, as run 29's own clock
report measures them on sign-off's parasitics. For scan_clk the latest of the
three trees in shift is given, which is the sw_clk tree at every corner. The
earliest arrivals at SS are 303.5 (core_clk), 300.0 (sw_clk) and 279.4 ps
(ring_clk), and the skew inside one tree is 41.4 ps at most (sw_clk, SS,
shift). The sw_clk tree starts with three
``BUFx12f`` stages after its mux, which bring it near the core_clk tree, and
each dequeue output path carries one hold buffer (``output_hold<N>``) for
shift mode. The 16 ``deq_ready`` registers stand two ``BUFx12f`` stages after
their leaf buffers (ILRX implementation, Clock trees). At SS their mean
derated arrival is 327.0 ps, against 295.1 ps for the whole sw_clk domain
(port report). The three functional clocks are asynchronous to each other. Every
path between them is a listed crossing inside the block, bounded by
``set_max_delay`` and without hold check, and none leaves the block, so the
top needs no relation between them. Each port is buffered
(``BUFx12f_ASAP7_75t_L``) and then enters a clock mux, flattened by synthesis
into one gate, that selects scan_clk when ``scan_mode`` is 1. Each SRAM clock
pin is driven by a ``BUFx16f_ASAP7_75t_L`` of its own at the leaf level of its
register tree. There are no clock gates in release 1.3.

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
arrives at 281.2 ps, which gives 801.2 ps for the grant and 238.8 ps for the
outputs. The arrivals of release 1.3 are:

==========  ======  =========================  =========================  =========================
clock       mode    SS, no derates             TT, no derates             FF, no derates
                    (early / late derated)     (early / late derated)     (early / late derated)
==========  ======  =========================  =========================  =========================
core_clk    func    288.9 (265.8 / 313.0) ps   216.8 (200.0 / 234.2) ps   176.5 (163.3 / 190.2) ps
sw_clk      func    281.2 (258.6 / 304.8) ps   209.1 (192.7 / 226.1) ps   169.0 (156.2 / 182.4) ps
ring_clk    func    259.8 (239.2 / 281.3) ps   196.2 (181.1 / 212.0) ps   160.8 (148.5 / 173.5) ps
scan_clk    shift   285.2 (261.8 / 309.6) ps   213.6 (196.1 / 231.8) ps   173.7 (160.0 / 187.9) ps
==========  ======  =========================  =========================  =========================

The comment lines of each hand-off file name its reference registers and give
these arrivals.

Sign-off reads the same budgets against a reference register of its own
choice with its derated arrivals, and takes for each check the lenient side
for outputs and the strict side for inputs: an output's setup counts from the
reference's late arrival and its hold from the early one, while an input
launches from the late arrival for setup and from the early one for hold. In
release 1.3 sign-off's reference is the views' register only for sw_clk at SS
and TT and for ring_clk at SS. Its port figures therefore differ from the
views'. The dequeue port reads as follows at SS in func mode (sign-off of run
29 against the port report's view rows, in ps):

==========================  ========  =====
path group                  sign-off  views
==========================  ========  =====
dequeue outputs, setup      +65.2     +41.4
dequeue inputs, setup       +11.3     +46.7
==========================  ========  =====

On both sides the worst output is ``deq_data[344]`` and the worst input path
runs from ``deq_channel[1]`` to ``deq_ready[0]``. The port report also times sign-off's
constraints in the router's timer, whose sign-off rows read +48.4 ps for the
outputs and +12.3 ps for the input. That timer takes the
strict side of the reference's arrival for outputs as well (ILRX
implementation, Repair).

Scan
----

In shift (``scan_mode`` = 1, ``scan_en`` = 1) scan_clk reaches every flop
through the three muxes and the reset synchronizers are bypassed. The 16
chains run from ``scan_in[k]`` to ``scan_out[k]``. Each chain stays in one
domain: 13 on core_clk (1,231 or 1,232 flops), 2 on sw_clk (1,061) and 1 on ring_clk
(1,643). Every stage inverts, and a chain may begin with falling-edge flops.
The lengths, heads, tails and inversions are in
``build/flow/reports/chains.rpt``. The ten flops of the reset synchronizers
and the four levels of the queue reset handshake are on no chain. Each of the
669 scan links that start on a dequeue output path has a ``BUFx2`` of its own
(``scan_link<N>``) at the next register's scan input, and the hold repairs pad
the link behind it. The functional clocks must be held at 0 in shift, and
``scan_in`` is held at 0 in func.

Views
-----

``make views`` writes every view into ``build/views`` from whatever layout
``build/flow/final.*`` holds, with the parasitics that sign-off extracted for
it. Those files are written by the ECO stage, which follows detailed routing
and repairs the routed layout where its own timing asks for it (ILRX
implementation, ECO). On release 1.3's layout it found nothing to repair
(setup +5.4 ps at SS in func and hold +10.9 ps at FF by its own timing) and
changed no cell. Each file whose format allows a comment begins
with a line that names what it was made from and by which step. The GDS has no
such line, and is a byte copy of ``build/flow/final.gds``.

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
the scan ports are timed too. On the views of release 1.3 the worst slack of
each port group agreed within 0.4 ps, against a tolerance of 5 ps (ILRX
implementation, Hand-off views). The slacks are in ps.

======  ======  ====================  ==========  ==========  ==========  ==========
mode    corner  ports                 setup,      setup,      hold,       hold,
                                      flat        model       flat        model
======  ======  ====================  ==========  ==========  ==========  ==========
func    SS      ``pcs_*`` in          308.7       308.7       44.1        44.1
func    SS      ``deq_*`` in          46.7        46.7        50.9        50.9
func    SS      ``ring_*`` in         2572.8      2572.8      48.5        48.5
func    SS      ``xoff``              206.0       205.8       95.0        95.0
func    SS      ``deq_*`` out         41.4        41.3        80.5        80.3
func    SS      ``ring_*`` out        2596.0      2595.7      151.9       151.8
func    FF      ``pcs_*`` in          369.0       369.0       29.4        29.4
func    FF      ``deq_*`` in          144.4       144.4       37.8        37.8
func    FF      ``ring_*`` in         2711.4      2711.4      32.6        32.6
func    FF      ``xoff``              324.7       324.5       39.2        39.2
func    FF      ``deq_*`` out         146.6       146.4       34.6        34.5
func    FF      ``ring_*`` out        2729.3      2729.2      64.6        64.5
shift   SS      ``pcs_*`` in          6577.6      6577.6      39.8        39.8
shift   SS      ``deq_*`` in          6484.6      6484.6      53.9        53.9
shift   SS      ``ring_*`` in         6395.3      6395.3      72.9        72.9
shift   SS      ``xoff``              6468.3      6468.1      97.2        97.2
shift   SS      ``deq_*`` out         6488.4      6488.2      74.3        74.2
shift   SS      ``ring_*`` out        6470.4      6470.1      124.4       124.2
shift   SS      resets                5638.2      5638.2      33.7        33.7
shift   SS      ``scan_in``           1507.8      1507.8      49.0        49.0
shift   SS      ``scan_out``          6205.7      6205.3      150.3       150.1
shift   FF      ``pcs_*`` in          6637.2      6637.2      26.4        26.4
shift   FF      ``deq_*`` in          6582.4      6582.3      42.1        42.1
shift   FF      ``ring_*`` in         6547.1      6547.1      45.1        45.1
shift   FF      ``xoff``              6588.5      6588.3      40.7        40.7
shift   FF      ``deq_*`` out         6594.9      6594.7      28.5        28.4
shift   FF      ``ring_*`` out        6591.8      6591.7      50.3        50.2
shift   FF      resets                6163.1      6163.1      23.9        23.9
shift   FF      ``scan_in``           1601.9      1601.9      32.5        32.5
shift   FF      ``scan_out``          6462.4      6461.9      71.7        71.7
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

- Run 29's sign-off timing gives the block's worst setup slack, +11.3 ps at
  SS in func mode, on the dequeue input path from ``deq_channel[1]`` to the
  ``deq_ready[0]`` register (release 1.2: +7.4 ps). Its logic takes
  195.2 ps at SS (port report), about 42 ps of it in one ``AO331x1``. The ``deq_ready``
  registers stand two buffer stages after their leaf buffers, and the sw_clk
  tree's insertion is 342.0 ps at SS against the limit of 350 ps, so a
  third stage has little room.
- The worst hold slack in run 29's sign-off is +8.1 ps at TT in shift mode
  (``ring_rst_n`` to its synchronizer, whose reset pin acts directly in
  shift), and +10.5 ps at FF in both modes on a path inside the
  configuration copy (``u_cfg_sync.held``). Release 1.2 read +15.3 ps. The
  sign-off command's help ("closing", ASAP7 at 20,000 cells and more) reports
  hold inside a block read 4 to 6 ps worse in a top's flat timing than in the
  block alone. No flat timing of a top with this block was run.
- Each dequeue output path carries one hold buffer at its register, put in as
  a ``BUFx2`` before the repairs, which are kept off the path (ILRX
  implementation, Repair), so its hold in shift rests on that buffer. In the
  routed netlist 8 of the 670 output hold buffers are ``BUFx4`` and 662
  ``BUFx2``, so a later step resized a few of them. At FF sign-off reads the
  outputs' hold at +47.4 ps in func and +42.2 ps in shift (``deq_line[4]``),
  and the views' read-back at +34.6 and +28.5 ps. The port report's rows on
  sign-off's constraints, whose timer counts an output's hold from the
  reference's late arrival, read +15.4 ps in shift at FF.
- The router's copy of the reference helper counts the SRAM clock pins among
  the sinks, where sign-off's leaves them out. In one trial layout it took an
  SRAM pin as sw_clk's reference. In release 1.3 every reference of the views
  is a register, as in sign-off, though not always the same register.
- The bank write queues hold four entries (WQ_DEPTH 4). Traffic whose write
  pointers meet on one segment truncates packets: the constructed pattern of
  ILRX derived sizes, "Bank write-queue depth", truncates 180 of its 320
  packets at the ports, each at its first word with a descriptor of length 0
  (the reference model, which starts the next packet after the last word
  written, truncates 14). Random traffic on 16 channels overflows
  rarely: the model truncated none of 3,000 packets of 1 to 120, 1 to 300 or
  1 to 1,500 bytes at this depth. A truncated packet's descriptor has status
  2, and it counts in TRNC.
- The descriptor queues are sized for traffic within the Interlaken packet
  rules. A run of starts on channels whose packets are still open, bursts of
  disabled channels and bursts shorter than BurstShort (all outside the
  rules) can overfill them, and the block does not guard against it:
  descriptors not yet written are lost (design review, rows S14 and E2 to E7,
  open in release 1.3). Whether a full bank queue at the first word of every
  packet of a sequence can overfill them within the rules (row E8) was not
  checked.
- Release 1.3 has no clock gates, so the clock power is spent in every cycle
  (12.0 mW of 139.5 mW at TT in run 29).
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
