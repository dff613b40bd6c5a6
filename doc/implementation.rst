ILRX implementation
===================

ILRX is implemented flat in ASAP7 as one level named ``ilrx``. Synthesis maps
the RTL to the slow-corner libraries, and the layout flow builds the floorplan,
the power grid, the scan chains and the placement from that netlist. Every
script finds its objects by query: the SRAMs by their master
``fakeregfile_128x64``, their roles by the names ``bank`` and ``desc`` in their
instance paths, the ports by the start of their names and the registers of each
clock domain by the functional constraints. The figures below come from the
present RTL and are recomputed on every run.

Synthesis
---------

Synthesis reads the slow corner (SS, 0.63 V, 100 C) of the LVT and RVT
libraries and the SRAM's Liberty last, since the first library sets the units.
SLVT is not used, so its share of instances is 0 (the limit is 28%). Every
register of the RTL keeps its name and polarity, so that the placed netlist
pairs with the RTL in the equivalence check. Flops without a scan twin are
barred (``DFFHQx4``, ``DFFLQx4``), so that each flop can become a scan flop
later. The asynchronous-reset flop ``DFFASRHQNx1`` stays allowed, because the
reset synchronizers need it. Clock gates are not inferred. Synthesis times the
design with the functional constraints.

=================================  ==================
figure (present RTL)               value
=================================  ==================
instances                          101,267
registers                          19,578
standard-cell area                 14,309 um2
SRAM area (10 macros)              2,809 um2
=================================  ==================

The count is twice the plan of about 50,000 instances and just above the
planned size of 100,000 cells, of which the synthesized netlist may hold 1.5
times. It is recorded in ``build/synth/results.rpt`` and, cell by cell,
in ``build/synth/cells.rpt``.

Floorplan
---------

The core is sized from the synthesized netlist at 53% utilization, counting
cells, taps and SRAMs over the core. Each flop is counted at the size of its
scan twin, and the taps at the count that the row length and tap distance
give. The core is 1.5 times as high as it is wide, long side north-south, and
both sides are rounded to 2.16 um, which is a whole number of rows (0.27 um),
sites (0.054 um) and M4 tracks (0.048 um). The die adds a margin of 2.16 um on
each side for the pins.

=================================  ==================
figure (present RTL)               value
=================================  ==================
cells, scan flops counted          15,736 um2
taps                               163 um2
SRAMs                              2,809 um2
core                               153.36 x 231.12 um
die                                157.68 x 235.44 um
utilization at the floorplan       52.8%
channel logic                      2,817 um2
channel between the columns        47.8 um
=================================  ==================

The data flow sets the places of the SRAMs. PCS words enter on the west edge
and lines leave on the east edge, and every word passes the crossbar into one
of the eight data banks. The banks stand in two columns of four, 134.4 um high
and centred north to south, so that rows and low-metal routing pass above and
below them. Banks 0 to 3 are mirrored (MY) in the west column and banks 4 to 7
unmirrored (R0) in the east column, so that the pins of all eight, which lie on
one long edge on M4, face a central channel. The channel holds the logic that
serves the bank pins: the two register stages before the write pins (the
falling-edge launch registers and the write queues) with the crossbar logic
ahead of them, the read address registers, and the registers that capture the
read data. Its width is their synthesized area over the column height, at the
cell density of the rest of the core, plus a halo on each side. Banks 0 and 4
stand at the north end of their columns and banks 3 and 7 at the south end.

The west region holds the input register, the decoder, the burst tracker, the
descriptor writer and the line pool. The east region holds the grant register,
the lookup and the output register. The two descriptor SRAMs stand in the east
region against the east column, stacked at the core's middle and mirrored, so
that their pins face the output registers at the east edge. The regions are not
fenced. The pins and the SRAMs draw their logic into place.

Each SRAM has a halo of 2.16 um in which rows are cut. Row pieces narrower than
14 um are removed, because such rows beside a macro get no tap. The SRAMs are
placed on the 0.432 um grid in x and the 2.16 um grid in y, so that their M4
pins lie on M4 tracks, and they are fixed.

Taps (``TAPCELL_ASAP7_75t_R``) stand at both ends of each row piece and at a
distance of 25 um, so that every cell lies within 30 um of a tap.

Pins
----

=======  ===================================================  ======
edge     ports                                                layer
=======  ===================================================  ======
west     ``pcs_*``                                            M4
east     ``deq_*``                                            M4
south    ``xoff``, ``ring_in_*``, ``ring_out_*``              M5
north    clocks, resets, ``scan_mode``, ``scan_en``,          M5
         ``scan_in``, ``scan_out``
=======  ===================================================  ======

A port that matches no edge stops the floorplan. The pins are placed again
after the scan chains are stitched, on the same edges, so that each
``scan_in`` and ``scan_out`` stands near its chain.

Power grid
----------

=======  ==============  =========================  ==========================================
layer    width           pitch                      role
=======  ==============  =========================  ==========================================
M1, M2   0.018 um        every row                  rails
M5       0.12 um         5.4 um, pair at 0.192 um   straps over the core and the SRAMs
M6       0.288 um        5.4 um, pair at 0.384 um   straps over the core and the SRAMs
M7       0.544 um        10.8 um                    straps, the block's VDD and VSS pins
=======  ==============  =========================  ==========================================

The SRAMs' supply bars run on M4 across their full width. The M5 straps cross
every SRAM at least once per net and are joined to the bars by V4 vias. The
V6 arrays between M6 and M7 have a cut pitch of 0.08 um, because the stock
arrays stand 34 nm apart where the rules ask for 45. Routing uses M2 to M7,
and nothing lies above M7. The static drop (3% at TT with 2 mW per SRAM) is
judged by sign-off after routing.

Scan
----

After the floorplan every flop with a scan twin is replaced by it: rising-edge
flops by ``SDFH`` and falling-edge flops by ``SDFL`` of the same drive and
flavour. Both keep the output ``QN`` of the plain flop, so the logic function
is unchanged and each chain inverts its data at every stage. Synthesis maps a
falling-edge register to a rising-edge flop behind a clock inverter. Such a flop
takes the clock itself and becomes an ``SDFL``, and the inverter is removed when
nothing else uses it. ``SE`` joins ``scan_en`` and ``SI`` stays open until the
chains are stitched.

The six flops of the three reset synchronizers have an asynchronous reset and
no scan twin, so they stay out of the chains. In shift mode ``scan_mode``
bypasses them.

After a first timing-driven global placement the chains are stitched by
location. The registers of each domain are found from the functional
constraints (``all_registers`` by clock and edge). The 16 chains are shared among
core_clk, sw_clk and ring_clk in proportion to their flops, at least one each.
The flops of a domain are cut into vertical stripes of equal count, one per
chain. Within a stripe the falling-edge flops come first, so that a shift never
passes a falling edge after a rising one, and each group is ordered in bands of
5.4 um from north to south, alternating east and west. A flop whose data come
from a register of another domain, such as a synchronizer's first stage, never
ends a chain, because ``scan_out`` would load it. ``scan_in[k]`` feeds chain
``k``, whose last flop drives ``scan_out[k]``. The layout leaves ``scan_en`` and
``scan_in`` free of their functional case analysis, so that they get port
buffers and ``scan_en`` a buffer tree from design repair.

==========  ======  ===================  ===============================
domain      chains  flops per chain      head
==========  ======  ===================  ===============================
core_clk    13      1,215 or 1,216       falling-edge flops where found
sw_clk      2       1,063 or 1,064       falling-edge flops where found
ring_clk    1       1,643                rising-edge flops only
==========  ======  ===================  ===============================

Placement
---------

Global placement is timing driven at a target density of 0.62. Port buffers
are added after the chains are stitched, and the pins and cells are placed
again incrementally. Design repair then fixes slew, capacitance and fanout (the
``scan_en`` tree among them), and detailed placement and its improvement
legalize the cells. Setup is timed at SS with ideal clocks, the scan flops and
the derates of the constraints, and the target is a worst setup slack within
5% of each period (about -42 ps on core_clk and -40 ps on sw_clk).

=========  ========  ===========  ==================================================================
clock      period    worst setup  worst paths
=========  ========  ===========  ==================================================================
core_clk   833.3 ps  -28.1 ps     ``u_write.u_slot0_queue.head_q`` to the falling-edge launch
                                  registers ``wdata`` and ``waddr`` of descriptor slot 0 (half a
                                  period), -28.1 ps and then -5.8 ps and better
sw_clk     800 ps    +19.2 ps     ``u_read.channel_r0`` to ``ends_r1`` and ``head_line`` (lookup)
ring_clk   5000 ps   +2572 ps
scan_clk   10000 ps  +1473 ps     shift mode
=========  ========  ===========  ==================================================================

Both fast clocks are within the target. The total negative slack is -47.4 ps.
The placed design holds 110,378 standard cells, 5,579 taps and the 10 SRAMs, at
54.8% utilization. ``build/flow/reports/setup_paths_func.rpt`` lists the ten
worst paths of each clock.

Constraints
-----------

The constraints are in ps and fF, one file for each mode. In ``func``
(``constraints/ilrx_func.sdc``) the three functional clocks run and
``scan_mode`` and ``scan_en`` are 0. In ``shift`` (``constraints/ilrx_shift.sdc``)
``scan_mode`` and ``scan_en`` are 1, and scan_clk reaches every register through
the three clock muxes.

==========  ========  ===============  ======  ======
clock       period    mode             setup   hold
==========  ========  ===============  ======  ======
core_clk    833.3 ps  func             25.0    10
sw_clk      800 ps    func             24.0    10
ring_clk    5000 ps   func             150     10
scan_clk    10000 ps  shift            300     10
==========  ========  ===============  ======  ======

The uncertainties are setup 3% of each period and hold 10 ps.

Port delays count from the mean clock arrival at the registers, through the
sign-off procedure ``at_mean_arrival``, so that they hold before and after the
clock tree. Every input is driven by ``BUFx2_ASAP7_75t_L`` and every output
loads 4 fF. Cells and nets are derated by 5% early and late, and the SRAM
instances by 10%, since the SRAM has a typical view only.

==============================================  ========  ===================  ===========
ports                                           clock     input max / min      output max
==============================================  ========  ===================  ===========
``pcs_*``                                       core_clk  375 / 40 ps          
``xoff``                                        core_clk                       375 ps
``deq_grant``, ``deq_channel``                  sw_clk    520 / 40 ps
other ``deq_*``                                 sw_clk                         520 ps
``ring_in_*``, ``ring_out_*``                   ring_clk  2000 / 40 ps         2000 ps
every port but the clocks (shift)               scan_clk  3000 / 40 ps         3000 ps
==============================================  ========  ===================  ===========

Every output has a minimum output delay of 0.

Exceptions
~~~~~~~~~~

=====================================================  ===========================================================
exception                                              reason
=====================================================  ===========================================================
case analysis ``scan_mode`` 0, ``scan_clk`` 0 (func)   the clock muxes select the functional clocks, and the test
                                                       clock is idle
case analysis ``scan_en`` 0, ``scan_in`` 0 (func)      the chains carry no data in functional operation
case analysis ``scan_mode`` 1, ``scan_en`` 1 (shift)   the muxes select scan_clk, the synchronizers are bypassed,
                                                       every scan flop shifts
case analysis on the functional clocks 0 (shift)       they are idle in shift
``set_max_delay`` from each reset, with no hold        the resets are asserted asynchronously and reach only the
                                                       reset synchronizers, each bounded by its domain's period
``set_max_delay`` 800 ps to ``scan_out``, no hold      nothing samples ``scan_out`` in functional operation, but
                                                       the last flop of each chain stays timed
``set_max_delay`` 800 ps core_clk and sw_clk, both     Gray commit counts, line table, free FIFO and reset
ways, with no hold                                     handshake, bounded by the shorter period
``set_max_delay`` 833.3 ps core_clk and ring_clk,      configuration and counter words qualified by toggles,
both ways, with no hold                                bounded by the shorter period
=====================================================  ===========================================================

The crossings keep a bound (``set_max_delay -ignore_clock_latency``) and lose
only their hold check (``set_false_path -hold``). There are no clock groups and
no false paths in setup. The read side and the ring have no path between them,
so they have no exception.

Running the flow
----------------

The flow is driven by make from the repository's root. Its results go to
``build/synth`` and ``build/flow``, with a database after each stage.

.. list-table::
   :header-rows: 1

   * - target
     - work
     - results
   * - ``synth``
     - synthesis
     - ``build/synth/ilrx.v``, ``cells.rpt``
   * - ``floorplan``
     - outline, SRAMs, rows, taps, grid and pins
     - ``1_floorplan.odb``
   * - ``place``
     - scan flops, global placement, chains, repair and detailed placement
     - ``2_scan.odb``, ``3_global.odb``, ``4_placed.odb``, ``placed.def``, ``placed.v``
   * - ``reports``
     - timing and physical checks in both modes
     - ``build/flow/reports``
   * - ``check-timing``
     - unconstrained endpoints, constraints that name nothing, illegal SRAMs, open supplies and an illegal placement
     -
   * - ``check-layout``
     - the placed DEF against the floorplan and scan settings
     -
   * - ``equivalence``
     - the placed netlist against the RTL, with ``scan_en`` held at 0 and ``scan_out`` left out
     - ``build/equivalence``
   * - ``signoff-early``
     - the sign-off run on the placed DEF before routing
     - ``build/signoff/ilrx.early``
   * - ``test-checks``
     - each own check seen to fail on a small bad input
     - ``tests/cases/layout``
   * - ``ci-flow``
     - all of the above but the picture
     -
   * - ``picture``
     - the placed layout
     - ``doc/images/ilrx_placed.png``
   * - ``clean``
     - removes the flow's results
     -

A stage is redone when the content of its inputs changes, not their dates. A
stamp file in ``build/stamps`` holds a hash of the stage's scripts, its input
netlist or database and its sections of ``flow/settings.mk``, and is rewritten
only when the hash changes. Every step uses eight threads, so runs repeat
exactly. ``RTL_DIR`` and ``BUILD`` name another source folder and build folder.

On the present RTL ``make ci-flow`` took 12 minutes 32 seconds from a clean
build folder: synthesis 1 minute, the layout stages and reports 1 minute, the
equivalence check 1 minute and the sign-off run on the placed DEF 10 minutes.
On a netlist with a planted fault the equivalence check ran 14 minutes before
it gave up without an answer, which fails the target.

.. image:: images/ilrx_placed.png
   :width: 400

Clock trees and global route
----------------------------

Each functional domain has one clock tree, rooted at the output of its clock
mux. Synthesis flattens each mux into one gate, so the mux is found as the cell
that both its functional clock and ``scan_clk`` enter. The SRAM clock pins
(``wclk`` on the core_clk tree, ``rclk`` on the sw_clk tree) are taken off their
nets before the trees are built, since the tree builder would otherwise give
the SRAMs a macro tree clocked well apart from the registers. After the trees
are built each SRAM clock pin gets a copy of the nearest leaf buffer of its
tree, driven from that buffer's input and placed at the pin. The tree builder's
own repair of standing trees is then run with the SRAMs on them, and on the
present netlist it changed no cell. Clock wires are estimated on M5.
The trees are built from ``BUFx12``, ``BUFx8`` and ``BUFx4`` (LVT) with a skew
limit of 80 ps per domain.

Once the trees stand, the functional and shift constraints are read again, so
that the port delays count from the mean clock arrival of the built trees, and
the clocks are propagated. Both modes are timed at the slow corner (SS) and the
fast corner (FF, with the SRAM's typical view at both). Setup is repaired first
and hold after it, with a hold margin of 10 ps. The repairs do not buffer nets
against crosstalk, which no limit asks for. Detailed placement then legalizes
the new cells.

Global routing uses M2 to M7. The capacity of M2 is reduced by 50% and that of
M3 by 30%, because the rails and the pin access take tracks there that the
track count does not show, and M4 to M7 by 25%. A reduction of 15% on M4 to M7
left fewer edges over capacity (37 against 198) but a hot spot of 111% and
1.2% of the die above what detailed routing can fill, so it was not kept.
Timing after global route uses parasitics estimated from the routes, and
nothing is repaired at this stage.

Clock trees
~~~~~~~~~~~

Latency and skew are given at the slow corner, at the register and SRAM clock
pins. The tree's own figures count from the mux output and have no derates.
The timed figures count from the clock port and include the derates of 5%
early and late, which alone spread a latency of 300 ps by 30 ps.

==========  =====  =======  ==================  ==========  =============================
domain      sinks  buffers  tree latency        tree skew   timed latency (rise), skew
==========  =====  =======  ==================  ==========  =============================
core_clk    15837  677      278.9 to 294.3 ps   33.3 ps     284.2 to 349.8 ps, 65.6 ps
sw_clk      2129   98       222.8 to 232.5 ps   72.1 ps     244.8 to 337.4 ps, 92.6 ps
ring_clk    1645   88       250.8 to 252.6 ps   20.0 ps     272.1 to 321.8 ps, 49.7 ps
==========  =====  =======  ==================  ==========  =============================

The tree's own insertion delay stays under 350 ps in every domain. With the
late derate the latest core_clk pin is at 349.8 ps on the rising edge and at
359.9 ps on the falling edge. The sw_clk tree misses
the skew limit of 80 ps in the timed figures, and its latest pin is the
``rclk`` of bank 0, whose nearest sw_clk leaf buffer stands 66 um away. In
shift mode scan_clk passes all three trees, which are not balanced against
each other, so its skew is 91.9 ps (125.8 ps with the derates).

Slack after the repairs
~~~~~~~~~~~~~~~~~~~~~~~

The repairs added 3,657 hold buffers (60 during the setup repair and 3,597 in
the hold repair), with an area of 284 um2 for the latter, and the utilization
rose to 56.0%. The hold repair left ends between 6.5 ps and its margin of 10 ps.
After global route the setup slack of both fast clocks is negative again, with
the wire estimates of the routes.

==========  ======  =============  ============  =================  ==================
clock       mode    setup SS       hold FF       setup SS, routes   hold FF, routes
==========  ======  =============  ============  =================  ==================
core_clk    func    +2.8 ps        +10.0 ps      -16.2 ps           +4.9 ps
sw_clk      func    +0.4 ps        +6.5 ps       -10.2 ps           +6.5 ps
ring_clk    func    +2528.7 ps     +11.8 ps      +2526.0 ps         +11.8 ps
scan_clk    shift   +1373.4 ps     +6.5 ps       +1393.6 ps         +4.5 ps
==========  ======  =============  ============  =================  ==================

Hold at SS and setup at FF have slack in every case (at least +16.3 ps and
+122.8 ps after the repairs). The figures are in ``build/flow/reports/cts.rpt``
and ``groute.rpt``, the clock latencies in ``cts_latency.rpt`` and
``groute_latency.rpt`` and the worst paths in ``cts_setup_paths.rpt``,
``cts_hold_paths.rpt``, ``groute_setup_paths.rpt`` and ``groute_hold_paths.rpt``.

Global route
~~~~~~~~~~~~

=================================  ==================
figure                             value
=================================  ==================
routed nets                        116,207
wire length                        1,084,209 um
vias                               1,076,615
edges over adjusted capacity       198 (195 on M6, 3 on M2), each with free tracks
fullest area                       101% of what detailed routing can fill
die above 100%                     0.0%
=================================  ==================

The congestion report is ``build/flow/reports/congestion.rpt``, and the log of
the route with 15% on M4 to M7 is ``build/flow/logs/global_route_upper15.log``.

``make cts`` writes ``5_cts.odb`` and ``make groute`` writes ``6_groute.odb``,
with their logs in ``build/flow/logs``. The clock tree stage took 5 minutes and
global route half a minute. Timing at global route was not repaired, the SRAM
clock pins were not judged against sign-off's clock checks, the netlist after
the repairs (which rebuilt 943 cones of logic) was not checked for
equivalence, and detailed routing was not run.

Not done yet
------------

Detailed routing, antenna repair, fill, the GDS and the ECO scripts are not
written. Neither setup nor hold is repaired at placement or after global
route, and the power grid's static drop is not yet measured.
