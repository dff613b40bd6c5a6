ILRX implementation
===================

ILRX is implemented flat in ASAP7 as one level named ``ilrx``. Synthesis maps
the RTL to the slow-corner libraries, and the layout flow builds the floorplan,
the power grid, the scan chains and the placement from that netlist, then the
clock trees, the routing and the fill. Every script finds its objects by query:
the SRAMs by their master ``fakeregfile_128x64``, their roles by the names
``bank`` and ``desc`` in their instance paths, the ports by the start of their
names and the registers of each clock domain by the functional constraints.

The flow lays out the sources in ``rtl/``, release 1.3's. Run 29, ``make
signoff --record`` from a clean checkout of commit 8995b62, built the layout
that the block hands over, and its figures and those of its own checks equal
run 28's, the earlier layout of the same sources at commit 5ade6f4. Where a
section gives a figure of another run, it names that run.

The RTL now takes up to three packet ends a cycle (design review, rows S1 and
S13 to S16). The synthesis, floorplan, scan, clock tree and hold figures below
are those of run 11 (commit 2578cde), the layout of that RTL, whose whole
sign-off run gave SIGNOFF PASS. Run 12, ``make signoff`` of release 1.0
(commit d25ae88), rebuilt that layout byte for byte. Release 1.1 (commit
de0a33c, run 16) keeps that netlist and changes the pins, the sw_clk tree, the
clocks of the ``deq_ready`` registers and the hold repair of the dequeue
outputs; the sections on those steps and the own report table give its
figures as those of run 16 or run 15e, whose layout run 16 rebuilt byte for
byte. Other figures, and every section that names no run, come from run 09
(the make signoff run of commit ec87857) on the RTL before the change, whose
synthesis and layout stages repeated the figures of an earlier build of the
same commit exactly.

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

=================================  ==================  ==================
figure                             run 09              run 11
=================================  ==================  ==================
instances, SRAMs included          100,535             100,921
registers                          19,614              19,682
standard-cell area                 14,309 um2          14,345 um2
SRAM area (10 macros, LEF)         2,809 um2           2,809 um2
=================================  ==================  ==================

The figures are recorded in ``build/synth/results.rpt`` and, cell by cell, in
``build/synth/cells.rpt``. The total area there (17,097 um2 in run 11) counts
the SRAMs at their Liberty area of 2,752 um2.

Size
----

The requirements plan ILRX at about 50,000 instances, with the bank
write-queue depth (2 to 6 accepted) as the main lever on size at the same
throughput; the synthesized netlist may hold up to 1.5 times that, 75,000
cells without buffers and ties. ILRX misses it: the synthesis of ``rtl/``
(run 29) has 102,698 cells, 102,222 of them without buffers and ties, and
19,790 registers. WQ_DEPTH is 4, the least depth
that keeps sixteen channels in step free of truncation, and the eight bank
queues hold only 12 % of the cells (table below); the line pool, the burst
tracker, the descriptor writer and the descriptor queues hold half of them.
The sign-off size check fails, and signoff/pending lists it.

The size of each unit comes from a second synthesis with the same libraries,
settings and constraints, in which every module keeps its borders.
``make unit-report`` runs it and writes ``build/synth/units.rpt``. The table
is from its run on commit d478d19 (THREADS=4, 46 s), whose RTL is that of
run 11. No logic is optimized across the borders, so this netlist has
105,461 instances, 4,540 (4.5 %) more than the flat synthesis of run 11,
19,684 registers (2 more) and 14,536 um2 of standard cells (1.3 % more). The
flat synthesis was not repeated on that commit. The shares of the units
therefore hold for the flat netlist only approximately.

=========================  ===============================  =======  =========  ==========
unit                       instance                         cells    registers  area (um2)
=========================  ===============================  =======  =========  ==========
write side, between units  ``u_write``                      1,639    697        262.2
decoder (C0, C1)           ``u_write/u_decoder``            2,825    1,111      436.2
plan (C2)                  ``u_write/u_plan``               4,050    1,303      572.6
burst tracker (C3)         ``u_write/u_tracker``            15,238   1,382      2,022.5
crossbar (C4)              ``u_write/u_crossbar``           7,255    100        860.9
bank write queues (8)      ``u_write/g_bank[*].u_queue``    12,978   2,936      1,911.7
descriptor writer (C5)     ``u_write/u_desc_writer``        10,424   1,474      1,373.2
D0 write queue (17)        ``u_write/u_slot0_queue``        8,061    1,415      1,188.1
D1 write queue (7)         ``u_write/u_slot1_queue``        3,420    633        504.5
line pool                  ``u_write/u_line_pool``          16,600   2,697      2,183.6
XOFF                       ``u_write/u_xoff``               460      33         51.6
counters                   ``u_write/u_counters``           4,962    929        616.6
**write side**             ``u_write`` and below            87,912   14,710     11,983.7
read side                  ``u_read``                       5,731    1,662      880.3
ring node                  ``u_ring``                       289      98         42.2
register file              ``u_ring/u_registers``           2,025    376        272.2
free FIFO                  ``u_free_fifo``                  828      217        117.0
commit count synchronizer  ``u_commit_sync``                512      256        85.8
configuration transfer     ``u_cfg_sync``                   2,295    763        349.5
counter copies             ``u_stat_sync``                  4,734    1,574      714.6
reset control              ``u_reset_ctrl``                 77       28         12.0
clock muxes (3)            ``u_*_clock_mux``                6        0          0.6
top level                  ``ilrx``                         1,042    0          78.4
SRAM wrappers (10)         ``g_bank[*].u_sram``,            10       0          2,751.9
                           ``g_desc[*].u_sram``
**total**                                                   105,461  19,684     17,288.3
=========================  ===============================  =======  =========  ==========

The write side holds 83 % of the cells and 82 % of the standard-cell area, and
its line pool, burst tracker, descriptor writer and descriptor queues alone
hold half of the cells. The eight bank queues have 1,619 to 1,626 cells each.
The top level holds 1,039 inverters and buffers that the kept borders leave
between modules and at the ports, one OR gate and two tie cells (counted by
cell type in a second session of the same script). The SRAM wrappers hold the
macros alone, counted at their Liberty area.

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
figure (run 11)                    value
=================================  ==================
cells, scan flops counted          15,779 um2
taps                               163 um2
SRAMs                              2,809 um2
core                               153.36 x 231.12 um
die                                157.68 x 235.44 um
utilization at the floorplan       52.9%
channel logic                      2,834 um2
channel between the columns        47.83 um
=================================  ==================

The figures are in ``build/flow/reports/floorplan.rpt``. On the RTL of run 09
the channel logic was 2,797 um2 and the channel 46.97 um.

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
placed on the 2.16 um grid in y, so that their M4 pins lie on M4 tracks, and
they are fixed. In x the west column and the descriptor SRAMs stand on the
0.432 um grid. The east column is moved off that grid by the amount that puts
its pins at the same place between the vertical M5 tracks as the west column's
pins, which is 32 nm, so it stands at x = 102.848 um, 32 nm east of the grid
point 102.816 um. On the grid every east pin centre lay exactly on an M5 track,
and detailed routing could not escape the pins (see Detailed route and fill).

==============================  ===========  ==========  ===================
SRAMs (run 11)                  orientation  x           y (lower left)
==============================  ===========  ==========  ===================
banks 0 to 3, north to south    MY           46.656 um   150.48 to 49.68 um
banks 4 to 7, north to south    R0           102.848 um  150.48 to 49.68 um
descriptor SRAMs 0 and 1        MY           115.776 um  117.84 and 84.24 um
==============================  ===========  ==========  ===================

The positions are those of the ``fakeregfile_128x64`` instances in the
COMPONENTS of ``final.def`` (1,000 units a micron, orientations ``FN`` and
``N``), and ``floorplan.rpt`` gives the same. The channel logic of the RTL of
run 11 is wider by one step of the 0.432 um grid on each side, so the west
column moved 0.432 um west and the east column and the descriptor SRAMs
0.432 um east of the places of run 09 (47.088, 102.416 and 115.344 um).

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
after the first global placement and the scan chains, on the same edges, so
that each pin stands near the cells it serves and each ``scan_in`` and
``scan_out`` near its chain. The port buffers are inserted after that, beside
their pins. Up to release 1.0 the buffers came first, so the second placement
of the pins followed the buffers, which stood where the floorplan had put the
pins with no cell placed, and the ``deq_line`` outputs ended 105 um from
their registers (run 14).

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
chains are stitched. In run 11 18,948 flops became ``SDFH`` and 728 became
``SDFL``, all 728 from behind a clock inverter, and 2 clock inverters were
removed (``build/flow/reports/scan_swap.rpt``).

The ten flops of the five reset synchronizers (three domain resets, two queue
resets) and the four levels of the queue reset handshake have an asynchronous
reset and no scan twin, so they stay out of the chains. In shift mode
``scan_mode`` bypasses the synchronizers, and with it the handshake's resets.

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
core_clk    13      1,223                falling-edge flops where found
sw_clk      2       1,061                falling-edge flops where found
ring_clk    1       1,643                rising-edge flops only
==========  ======  ===================  ===============================

In run 24 (release 1.2) the chains hold 19,664 flops (run 11: 19,676). Chains 0 and 8 of core_clk and chain
14 of sw_clk found no falling-edge flop in their stripes and begin with a
rising-edge one.
``build/flow/reports/chains.rpt`` lists each chain's domain, length, first
edge, head and tail.

Placement
---------

Global placement is timing driven at a target density of 0.62. Port buffers
are added after the chains are stitched, and the pins and cells are placed
again incrementally. Every cell of each dequeue output path (the register,
its output inverter and, once inserted, the port buffer) is moved to the
core's east edge twice: after the first global placement at the register's
height, so that the chains, the pins and the port buffers follow it, and
before legalization at the pin's height (``flow::pull_output_paths``,
``OUTPUT_PULL_INSET`` of 2 um). No repair may touch these paths (see
Repair), so a register left inside the core drives the wire to its pin
unbuffered. Placed freely in run 27a, many of the 670 registers stood 63 to
98 um from the west edge, and the hand-off views read the outputs' setup at
+4.7 ps. In run 27f every register stands within 9 um of its pin and the
legalizer moves no cell more than 11 um. Design repair then fixes slew, capacitance and fanout (the
``scan_en`` tree among them), and detailed placement and its improvement
legalize the cells. Setup is timed at SS with ideal clocks, the scan flops and
the derates of the constraints, and the target is a worst setup slack within
5% of each period (about -42 ps on core_clk and -40 ps on sw_clk).

=========  ========  ===========  ==================================================================
clock      period    worst setup  worst paths
=========  ========  ===========  ==================================================================
core_clk   833.3 ps  -74.2 ps     ``u_write.u_plan.slot_start_resv[50]`` through a chain of AND gates
                                  to ``u_write.u_tracker.w_start_seg[6]`` and ``[7]`` (-74.2 and
                                  -63.6 ps) and ``w_mask[48]`` (-41.8 ps), seven ends below 0
sw_clk     800 ps    +24.8 ps     ``u_read.channel_r0`` to ``ends_r1`` and ``head_line`` (lookup)
ring_clk   5000 ps   +2575.9 ps   ``ring_in_valid`` to ``u_ring.in_data``
scan_clk   10000 ps  +1453.2 ps   shift mode
=========  ========  ===========  ==================================================================

core_clk misses the target by 32.5 ps at placement, and sw_clk is within it.
The clock tree stage's setup repair closes core_clk (see Repair). The total
negative slack is -251.2 ps. The placed design holds 109,861 standard cells,
5,579 taps and the 10 SRAMs, at 54.7% utilization. These slacks were timed for
this document with the flow's report stage (``flow/report.tcl`` in both modes)
on the placed database of commit ec87857, since the make signoff run does not
run that stage. ``build/flow/reports/setup_paths_func.rpt`` lists the ten
worst paths of each clock when ``make reports`` is run.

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
     - timing and physical checks of the placed design in both modes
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
   * - ``cts``
     - clock port buffers, clock trees, setup and hold repair
     - ``5_cts.odb``
   * - ``groute``
     - global route and repair on its wires
     - ``6_groute.odb``
   * - ``route``
     - detailed route, repair on extracted wires, fill
     - ``7_route.odb``
   * - ``eco``
     - repairs and named changes on the extracted routed layout, incremental route
     - ``final.odb``, ``final.def``, ``final.v``, ``final_power.v``, ``reports/eco.rpt``
   * - ``gds``
     - the routed DEF merged with the kit's cell layouts
     - ``final.gds``
   * - ``signoff``
     - the whole sign-off run on the routed layout, then ``own-checks``
     - ``build/signoff/ilrx``
   * - ``own-checks``
     - ``hold-report``, ``clock-report``, ``cell-report``, ``scan-shift`` and ``fourstate``, each run even when an earlier one fails
     - ``build/flow/reports``, ``build/scan``
   * - ``views``
     - hand-off views of the routed block, their hold reports, read-back and layout check
     - ``build/views``
   * - ``views-readback``, ``views-layout``
     - the block's boundary flat against its model, and the LEF against the GDS
     - ``build/flow/reports/readback.rpt``, ``lef_gds.rpt``
   * - ``test-reports``, ``test-views``, ``views-readback-fault``
     - the report, view, read-back and layout checks seen to fail on bad inputs
     -
   * - ``scan-shift-fault``, ``scan-shift-cases``
     - the scan shift check on netlists with planted faults and on a small netlist
     - ``build/scan``
   * - ``picture``
     - the routed layout
     - ``doc/images/ilrx_routed.png``
   * - ``clean``
     - removes the flow's results
     -

A stage is redone when the content of its inputs changes, not their dates. A
stamp file in ``build/stamps`` holds a hash of the stage's scripts, its input
netlist or database and its sections of ``flow/settings.mk``, and is rewritten
only when the hash changes. Every step uses eight threads, so runs repeat
exactly. The layout reports and views use four threads a session. ``RTL_DIR``
and ``BUILD`` name another source folder and build folder.

On the RTL of run 04 ``make ci-flow`` took 12 minutes 32 seconds from a clean
build folder: synthesis 1 minute, the layout stages and reports 1 minute, the
equivalence check 1 minute and the sign-off run on the placed DEF 10 minutes.
On a netlist with a planted fault the equivalence check ran 14 minutes before
it gave up without an answer, which fails the target. In the make signoff
run of commit ec87857 the clock tree stage took 9 minutes, global route
2 minutes and the route stage 2 minutes.

``make picture`` draws the routed layout (``build/flow/final.def``, or the DEF
given as ``PICTURE_DEF``) into ``doc/images/ilrx_routed.png``. Routing, power
straps and fill are hidden, the SRAMs are filled and labelled, and the pin
markers stay on the die edges. The floorplan fences no region, so the picture
script adds the west region, the channel and the east region as regions of its
own copy of the database, bounded by the core and the two bank columns, and
the shading marks them only. The comment of the PNG names the DEF it was drawn
from.

.. image:: images/ilrx_routed.png
   :width: 400

Clock trees
-----------

Each functional domain has one clock tree, rooted at the output of its clock
mux. Before the trees are built, each clock port (core_clk, sw_clk, ring_clk
and scan_clk) gets a ``BUFx12f_ASAP7_75t_L`` ahead of its mux, named
``<port>_port_buffer``. Sign-off asks for a buffer at every port that
switches, and the first routed layout, whose clock ports drove the muxes
directly, failed that check (run 08). The stage stops if a clock port drives
any pin but its buffer. ``BUFx12f`` drives the few fF of the mux inputs in
about 16 ps at SS, where the ``BUFx4`` of run 09 took 27 ps. The ports and
muxes stand at the north edge, about 110 um above the centre of the core_clk
sinks, and every tree begins with a trunk from there.

Synthesis flattens each mux into one gate, so the mux is found as the cell that
both its functional clock and ``scan_clk`` enter, behind their port buffers.
The SRAM clock pins (``wclk`` on the core_clk tree, ``rclk`` on the sw_clk
tree) are taken off their nets before the trees are built, since the tree
builder would otherwise give the SRAMs a macro tree clocked well apart from the
registers. After the trees are built each SRAM clock pin gets a buffer of its
own (``SRAM_CLOCK_BUFFER``, ``BUFx16f_ASAP7_75t_L``), driven from the input of
the nearest leaf buffer of its tree and placed at the pin, so that the SRAM is
clocked at the leaf level with its neighbours. An SRAM clock pin loads about
as much as a full leaf. In run 10 the buffer was a copy of the nearest leaf,
which may drive only a few registers, and the ``BUFx4`` and ``BUFx8`` copies
made two SRAM pins the latest sinks of core_clk. In run 11 the 20 buffers
(``clkbuf_sram_0`` to ``clkbuf_sram_19``) are all ``BUFx16f``. The leaf
buffers beside them stand 5.2 to 13.0 um from the ``wclk`` pins and 5.9 to
52.7 um from the ``rclk`` pins (``build/flow/logs/cts.log``). The tree
builder's own repair of standing trees is then run with the SRAMs on them, and
in run 11 it changed no cell.

In shift mode every tree carries scan_clk, and every port's budget counts
from scan_clk's reference register, the register nearest the mean arrival of
all 18,964 scan_clk sinks. The core_clk tree holds 15,188 of them, so the
reference is a core_clk register. A dequeue output register at arrival
:math:`t_o` meets hold in shift when
:math:`t_o + d_{min} \ge t_{ref} + u_{hold}`, where :math:`d_{min}` is its
clock-to-output, inverter and port buffer (about 45 ps at FF) and
:math:`u_{hold}` is 10 ps. In release 1.0 the sw_clk tree ended about 30 ps
(FF) and 42 ps (SS) before the core_clk tree, and every dequeue output got two
or three hold buffers, 77 to 133 ps of delay at SS in func mode (run 14).

A clock offset :math:`D` on a group of :math:`n` of a domain's :math:`N`
registers moves the domain's mean by :math:`D n / N`, and the reference
register, which stands nearest the mean, moves with it. The dequeue port
registers are 675 of sw_clk's 2,131 (:math:`n/N = 0.32`), so an offset of
their own gains only about :math:`0.7 D` against the reference in func mode.
In shift mode the scan_clk reference does not move, so an earlier branch for
the output registers would lose the whole :math:`D` of hold there, and hold
buffers cost 1.5 to 2 times as much delay at SS as they buy at FF.

The sw_clk tree is therefore delayed as a whole. After the trees are built,
``BUFx12f`` stages (``CLOCK_DELAY_BUFFER``) are inserted at the sw_clk root
(``CLOCK_DELAYED_TREES``), one at a time, until the tree's mean arrival at SS
is within half a stage of the core_clk tree's. Every sw_clk register and the
func reference move by the same amount (:math:`n/N = 1`), so the func port
timing keeps its shape, while in shift the gap to the scan_clk reference
closes. Stages of buffers, not wire, are used so that the delay follows the
core_clk tree's own buffers over the corners. In run 15e three stages (22.4,
16.7 and 16.4 ps at SS) moved the sw_clk mean from about 272 to 318.8 ps
against 325.7 ps for core_clk, in the tree stage's estimate. The stages stop
at ``CLOCK_DELAY_STAGES_MAX`` (3), which the insertion limit sets: the
tree's latest sinks, the SRAM read clocks (each behind a BUFx16f driving the
25 fF pin) and the 16 late ``deq_ready`` registers, end some 35 ps after its
mean. In run 23 five stages brought the tree's estimated mean to the core_clk
tree's, but after routing those sinks reached 360 to 377 ps at SS, over
350 ps. With three stages the sw_clk mean ends before the core_clk mean (the
figures of run 24), and in shift the dequeue outputs' hold at FF, +43 ps in
run 23, loses about as much as the tree moves, so each output path carries
one hold buffer (see Repair). ring_clk may be listed as
well, and after the pins' change its tree needed no stage.

The longer tree spreads the derated arrivals further apart. The input paths
launch from the reference's late arrival and are captured at the early one,
without reconvergence credit, and in run 15c, without more, the worst input
path from ``deq_channel`` missed by 15.8 ps in the router's timing. The 16
``deq_ready`` registers that end those paths drive only the ``deq_ready``
outputs, whose setup has room once they carry no hold buffer, so each leaf net
that clocks them gets ``BUFx12f`` stages (``CLOCK_LATE_BUFFER``) placed amid
its registers. They are found as the registers behind the ports
``CLOCK_LATE_PORTS``. A ``BUFx4`` there (runs 15a and 15b) put them 30 ps
after the mean at SS, made them the tree's latest sinks at 373.1 ps (limit
350 ps) and drew hold buffers onto the input paths. Since release 1.3 each
leaf net gets two ``BUFx12f`` stages (``CLOCK_LATE_STAGES``), the second
adding about 14 ps at SS. With the output registers left where global
placement put them, two stages brought the insertion to 352.1 ps (run 27b).
With every output path at the east edge the tree ends at 324.6 ps with one
stage and at 342.0 ps with two (runs 27f and 27g). The same step sets these
registers to the low threshold flavour (``CLOCK_LATE_FLAVOUR``). Synthesis
chooses each register's flavour, and in run 27a four of them came out in the
regular one, whose setup time is about 10 ps longer. The closed output paths
keep every repair from changing it.

The trees are built from ``BUFx16f``, ``BUFx12f``, ``BUFx12``, ``BUFx8`` and
``BUFx4`` (LVT) with a skew limit of 80 ps per domain, and clock wires are
estimated on M5. ``BUFx16f`` and ``BUFx12f`` drive the 40 to 50 fF of a trunk
level some 8 to 10 ps faster than ``BUFx12``. Once the trees stand, every clock
net above the leaves gets the rule ``clock_trunk`` at twice the width and
spacing of each layer (``CLOCK_TRUNK_RULE``). The trunk runs on M6 and M7 over
up to 270 um a level, where the resistance of a plain wire took most of each
stage's delay, and double width halves it. The leaf nets keep the plain rule.
In run 11, 78 trunk nets got the rule. The tree's own figures count from the
mux output at SS, on placement wires and without derates.

==========  ======  =======  ============  ======  ==================  =========
domain      sinks   buffers  leaf buffers  depth   latency             skew
==========  ======  =======  ============  ======  ==================  =========
core_clk    15,908  416      361           7       268.2 to 282.3 ps   14.1 ps
sw_clk      2,129   81       70            5 to 6  208.1 to 214.0 ps   5.9 ps
ring_clk    1,645   57       48            5       222.1 to 225.0 ps   2.9 ps
==========  ======  =======  ============  ======  ==================  =========

The figures are those of run 11. The SRAM clock pins are not among the sinks
above. In shift mode scan_clk passes all three trees, which are not balanced
against each other, and the tree repair estimated its skew at 92.4 ps.

The timed latencies count from the clock port, through the port buffer and the
mux, at SS with the derates of 5% early and late, which alone spread a latency
of 300 ps by 30 ps. They are given at the register and SRAM clock pins after
the trees are built (placement wires, before the repairs) and after detailed
routing (extracted wires).

==========  =====  ===============================  ===============================
domain      edge   after the trees (run 11)         after detailed routing (run 11)
==========  =====  ===============================  ===============================
core_clk    rise   272.4 to 346.6 ps, skew 74.2     269.4 to 349.7 ps, skew 80.3
core_clk    fall   261.9 to 346.6 ps, skew 84.7     258.6 to 351.2 ps, skew 92.6
sw_clk      rise   238.0 to 305.9 ps, skew 68.0     233.5 to 303.7 ps, skew 70.2
sw_clk      fall   225.5 to 306.6 ps, skew 81.1     222.6 to 305.8 ps, skew 83.1
ring_clk    rise   242.8 to 294.5 ps, skew 51.7     238.9 to 290.7 ps, skew 51.8
ring_clk    fall   231.8 to 300.0 ps, skew 68.2     229.8 to 297.6 ps, skew 67.8
==========  =====  ===============================  ===============================

In run 09, with ``BUFx4`` port buffers, ``BUFx12`` trees and the tree's own
rule on the trunk, the latest pins were at 396.1 (core_clk), 343.7 (sw_clk)
and 382.2 ps (ring_clk) after the trees and at 361.8, 318.8 and 353.4 ps after
detailed routing, rising edges. The figures are in
``build/flow/reports/cts_latency_tree.rpt`` and ``route_latency.rpt``, with
``cts_latency.rpt`` and ``groute_latency.rpt`` for the stages between.

These derated figures are for information. The skew and insertion judged
against the limits of 80 ps and 350 ps are those of the project's clock report
(``make clock-report``, see Own layout reports), which measures every tree
without derates on the parasitics that the sign-off run extracts.

=========================  =======  ===============  ===============  ===============  ===============
clock report               limit    run 08           run 09           run 10           run 11
=========================  =======  ===============  ===============  ===============  ===============
skew per tree, SS          80 ps    41.7 ps at most  41.5 ps at most  40.0 ps at most  24.7 ps at most
insertion per tree, SS     350 ps   333.9 ps at      351.6 ps         340.9 ps         336.7 ps
                                    most             (missed)
latest register, SS        none                      347.2 ps         320.7 ps         336.6 ps
=========================  =======  ===============  ===============  ===============  ===============

In run 10 the latest sinks of core_clk were two SRAM clock pins, ``wclk`` of
``g_desc[1]`` (340.9 ps in shift) and of bank 6 (324.0 ps), whose copied
leaf buffers were a ``BUFx4`` and a ``BUFx8``. In run 11, with a ``BUFx16f``
at every SRAM clock pin, the latest sink of core_clk is ``wclk`` of bank 3
(335.9 ps in func, 336.7 ps in shift), within 0.1 ps of the latest registers
(``u_write.u_plan.role_amount``, 336.6 ps in shift). The other trees end at
289.4 ps (sw_clk) and 279.7 ps (ring_clk) in func, and 290.2 and 280.4 ps in
shift. The figures are in ``build/flow/reports/clock.rpt``.

Repair
------

Timing is repaired at three stages. Once the trees stand, the functional and
shift constraints are read again, so that the port delays count from the mean
clock arrival of the built trees, and the clocks are propagated. Every repair
times both modes at the slow corner (SS) and the fast corner (FF, with the
SRAM's typical view at both). Setup is repaired first, with a margin of 0, and
hold after it, with a margin of 10 ps. The repairs do not buffer nets against
crosstalk, which no limit asks for, and detailed placement legalizes the new
cells after each.

The dequeue output paths, from the launching register through its inverter
and port buffer to the pin (``HOLD_FREE_OUTPUTS``, found by walking back from
each port through one-input cells), are set dont_touch during every setup and
hold repair and released after it. The setup repair is included because it
mends hold misses of its own. The router's timer reads the reference
register's late arrival for an output's hold check, where sign-off reads its
early one, which at FF is about 30 ps stricter, and with the hold margin the
repairs padded these paths two or three times over (runs 15c and 24). In
shift the sw_clk tree still reaches the output registers before the outputs'
scan_clk reference, so each output needs about one buffer's delay for hold:
before the repairs, the clock tree stage puts one ``BUFx2``
(``OUTPUT_HOLD_BUFFER``, named ``output_hold<N>``) at the register end of
every output path. The repairs may resize it: in run 26 213 of the 670 were
``BUFx4``, and in run 29, with every output path at the east edge, 8. The output register's own net also starts the scan link
to the next register of its chain. A ``BUFx2`` (``SCAN_LINK_BUFFER``, named
``scan_link<N>``) in front of that scan input takes the link off the path,
and the repairs pad the link behind it. The hold of the outputs is judged by
the port report, in both modes with sign-off's and with the hand-off
constraints, and by sign-off.

- The clock tree stage repairs on placement wires.
- The global route stage repairs on parasitics estimated from the global
  routes. The nets that the repair changes are routed again incrementally.
- The route stage repairs on wires extracted with the platform's
  ``rcx_patterns.rules``, in up to three rounds. Each round repairs, routes
  the changed nets in detail, extracts again, and is taken back if timing got
  worse.

On placement wires the built trees left core_clk at -20.4 ps before repair,
and hold missed at 1,949 ends by up to 59.9 ps. On the global routes setup fell
to -23.8 ps at 202 ends. On the extracted wires of the first detailed route
setup was -7.6 ps at 57 ends and hold +10.2 ps.

=============  ============  ===========================================  ============  ===========
stage          hold buffers  other changes                                cells added   utilization
=============  ============  ===========================================  ============  ===========
clock trees    4,534         1,818 buffers in and 1,804 out, 40,016        not counted   56.1%
                             cells resized, 1,208 logic cones rebuilt
global route   2,084         648 buffers in and 326 out, 19,559 cells      2,718         56.4%
                             resized, 3 buffers from design repair
route          1,612         2 buffers, 155 cells resized, in two          1,614         56.8%
                             rounds, both kept
=============  ============  ===========================================  ============  ===========

At the clock tree stage 10 of the hold buffers came from the setup repair and
4,524 (364.2 um2) from the hold repair, which could not reach its margin
everywhere. At global route 70 came from the setup repair and 2,014 from the
hold repair. At the route stage no end was below the hold margin, and the
router still padded 4,620 ends that it judged too close for coupling and
variation. The routed design of run 09 holds 8,230 hold buffers (593.7 um2,
3.47% of the standard-cell area), counted for this document from the instance
names in ``final.def``, and that of run 11 holds 7,028 (486.44 um2, 2.85%, own
hold report). The utilization is that of detailed placement, which counts the
taps and the SRAMs in the core.

=========  ======  ===========  =========  ===========  =========  ===========  =========
clock      mode    trees,       trees,     global       global     route,       route,
                   setup SS     hold FF    route,       route,     setup SS     hold FF
                                           setup SS     hold FF
=========  ======  ===========  =========  ===========  =========  ===========  =========
core_clk   func    -3.2 ps      +10.0 ps   +11.0 ps     +10.1 ps   +18.0 ps     +12.8 ps
sw_clk     func    -2.2 ps      +11.3 ps   +0.1 ps      +11.2 ps   +1.1 ps      +12.9 ps
ring_clk   func    +2510.0 ps   +13.4 ps   +2509.4 ps   +15.7 ps   +2514.5 ps   +18.4 ps
scan_clk   shift   +1368.1 ps   -3.8 ps    +1418.0 ps   +5.4 ps    +1430.9 ps   +11.4 ps
=========  ======  ===========  =========  ===========  =========  ===========  =========

Hold at SS and setup at FF have slack in every case, at least +16.5 ps and
+113.7 ps after the clock tree stage and +32.8 ps and +117.6 ps after the
route stage. The figures are in ``build/flow/reports/cts.rpt``, ``groute.rpt``
and ``route.rpt``, and the worst paths in ``cts_setup_paths.rpt``,
``cts_hold_paths.rpt``, ``groute_setup_paths.rpt``, ``groute_hold_paths.rpt``,
``route_setup_paths.rpt`` and ``route_hold_paths.rpt``. The route stage's
figures are timed by the router on its own extraction. Sign-off times the
routed layout again on the parasitics that it extracts.

Global route
------------

Global routing uses M2 to M7. The capacity of M2 is reduced by 50% and that of
M3 by 30%, because the rails and the pin access take tracks there that the
track count does not show, and M4 to M7 by 25%. On the netlist of run 06 a
reduction of 15% on M4 to M7 left fewer edges over capacity (37 against 198)
but a hot spot of 111%, so it was not kept. Congestion is allowed, so that the
route ends with a report instead of stopping, and detailed routing works from
the saved guides.

=================================  ===========================================
figure                             value
=================================  ===========================================
routed nets                        116,412
wire length                        1,059,300 um
vias                               1,068,927
edges over adjusted capacity       394, by 396 tracks (386 on M6, 5 on M4,
                                   4 on M2, 1 on M3), each with free tracks
after the repairs                  257 edges, by 261 tracks
fullest area                       106% of what detailed routing can fill,
                                   at (52.4, 106.0) to (54.7, 108.3) um
die above 100%                     0.1%
=================================  ===========================================

The figures are from ``build/flow/logs/global_route.log``. The congestion
reports are ``build/flow/reports/congestion.rpt`` and, after the repairs,
``congestion_repaired.rpt``.

Detailed route and fill
-----------------------

Detailed routing runs on the global route's guides over M2 to M7, with at most
64 iterations and 600 s. The router stopped after six iterations of the first
pass, and a last pass and its own mending of the few markers left brought the
count to 0. The repairs of the route stage then routed the nets that they
changed (1,918 nets after the first round and 146 after the second) with no
violation left.

=================================  ===========================================
figure                             value
=================================  ===========================================
violations after each iteration    13,602, 2,900, 698, 322, 182, 74, then 5
                                   in the last pass and 0
violations at the end              0 (``route_drc.rpt`` is empty)
antenna violations                 0 nets, 0 pins
wiring faults                      0
wire length                        817,818 um after the first route,
                                   819,135 um at the end
vias                               1,342,548 after the first route,
                                   1,349,784 at the end
standard cells                     118,823, with 5,579 taps and 10 SRAMs
fill cells                         486,981
utilization                        56.7%
=================================  ===========================================

Most violations of the first iteration were metal spacing on M2 (10,733).
The wire length by layer at the end is 116,583 um on M2, 205,665 um on M3,
173,882 um on M4, 132,881 um on M5, 116,562 um on M6 and 73,559 um on M7.
The cell counts and utilization are those of the cell report, run for this
document on ``final.def``.

The east column's pins needed the phase described under Floorplan. The SRAM
pins are 24 nm squares at the column's edge. With the east column on the
0.432 um grid, every pin centre stood exactly on an M5 track (x = 0.012 +
0.048 k um), while the west column's pin centres fall 32 nm past a track. The
first detailed route of run 07 left 1,490 violations, all but 19 on one
vertical line at the west edge of the east column, and the west column had
none. With the east column moved by 32 nm the same netlist fell to 2
violations, and to 0 after repair.

After the repairs the rows are filled with plain filler cells
(``FILLERxp5`` and ``FILLER``, LVT and RVT), and no decap cell is used. A
decap cell beside some logic cells, for example ``DECAPx6`` beside
``NAND3xp33``, leaves the gate cut at their common edge with no gate under it.
The DRC deck's own marker files held 140 such markers (``GCUT.AUX.1``) on the
first routed layout (run 08), although its drc check passed. After the fill the
router mends the markers that the fill leaves and checks the wiring metal by
metal. On the frozen layout it found no marker and no fault.

The route stage writes ``7_route.odb`` before it extracts for its slack
report, because that extraction drops the router's patches from the database.
The ECO stage reads it and writes the files that sign-off reads.

ECO
---

The ECO stage (``flow/eco.tcl``, ``make eco``) takes the routed database of
the route stage, ``7_route.odb``, and writes ``final.odb``, ``final.def``,
``final.v`` and ``final_power.v``, which sign-off and the own reports read. It
times both modes at SS and FF, like the repairs before it. The routed wires are
extracted with the platform's ``rcx_patterns.rules`` and written to
``build/flow/7_route.spef``, which every scene then reads
(``read_spef -corner``). The rules have one process corner, so the corners
differ only by their libraries. The constraints are read again after the
parasitics, and the parasitics once more after them, for the reason given
under Own layout reports.

The stage repairs only where its own timing asks for it. It repairs setup
where a slack falls below ``ECO_SETUP_MARGIN``, hold where one falls below
``ECO_HOLD_MARGIN`` (both 0 ps), and slew, capacitance and fanout where any
limit is broken. Setup repair aims at ``ECO_SETUP_TARGET`` (5 ps) and hold
repair at the flow's hold margin of 10 ps, because the route of the changed
nets takes back a little. On the first try of run 10 setup repair aimed at
0 ps and ended at -0.2 ps once routed, which stopped the stage.
``ECO_CHANGES`` can name a Tcl file of named changes (for
example ``size_cell`` or ``insert_buffer`` with ``-buffer_name``), which is
run first. Setup repair changes a few cells at a time, and no repair moves
cells, swaps pins or rebuilds logic, so the netlist stays close to the one
that was proven equal.

=====================================  =============================================
step                                   what is done
=====================================  =============================================
fill                                   removed before any edit, placed again after
edits                                  named changes, ``repair_design``,
                                       ``repair_timing -setup``, ``-hold``, inside
                                       ``global_route -start_incremental``
legalization                           unchanged cells are set ``LOCKED`` around
                                       ``detailed_placement``, so that only new and
                                       resized cells move
wires                                  every net whose pins changed or moved loses
                                       its wires (``odb::dbWire_destroy``), then
                                       ``global_route -end_incremental`` and
                                       ``detailed_route``
blocked pins                           if the router stops with DRT-1231, the nets
                                       that it names lose their wires too and the
                                       route is run once more
mending                                the route stage's finish hook, on every run,
                                       since the extraction drops the router's
                                       patches
=====================================  =============================================

When nothing asks for repair and no change is named, no cell or wire is
changed, and the stage only mends, checks and writes the database. It stops
with an error if the router leaves a violation or a wiring fault, or if a
slack or limit still asks for repair afterwards. ``build/flow/reports/eco.rpt``
gives the slacks and limit counts before and after by scene, the repairs
made, the cells added, removed, resized and moved, the nets routed again, and
the router's violations.

In run 11 the stage began at -8.6 ps of setup at SS in func and repaired setup
alone. It resized 156 cells, moved 22, added and removed none, and routed
301 nets again with no violation and no wiring fault. Setup at SS in func
ended at +0.1 ps by the stage's own timing, and hold stayed at +29.9 ps (SS)
and +18.4 ps (FF). Sign-off's slack check of the same layout gives +1.3 ps.

Functional ECO 1
----------------

Release 1.2 was first built as a functional ECO on release 1.1's routed
layout: ``eco/eco1_rtl.patch`` and ``eco/eco1_tb.patch`` on copies of the
sources, the changed cones found by ``scripts/eco_cones.py`` and put into the
routed database by ``flow/eco1.tcl`` (``make eco1-gds``). Its targets
(``eco/eco1.mk``) and its sign-off configuration (``signoff/ilrx_eco1.toml``)
are outside the build and run at commit 1aa8ed4; runs 20 and 21 record them.
The layout of ``rtl/`` is built by the whole flow above and uses no ECO of
the sources.

GDS
---

``make gds`` runs ``scripts/merge_gds.py``, which reads ``final.def`` with the
technology LEF, the LVT and RVT cell LEFs and the SRAM's LEF through KLayout's
DEF reader and the kit's KLayout technology file. The cell layouts come from
the kit's GDS libraries of the two flavours, so the LEF abstracts of the cells
are not drawn. The kit has no layout of ``fakeregfile_128x64``, so the SRAMs
are written as empty abstract cells of that name. Any other cell without a
layout stops the merge. The sign-off LVS takes the SRAMs as black boxes.

On the frozen layout the merge wrote ``build/flow/final.gds`` with 2,033,489
instances, the fill cells and vias among them. KLayout warns that the DEF's unit
(1 nm) is not the technology's database unit, and the GDS is written in the
latter (0.25 nm).

Own layout reports
------------------

``make own-checks``, which ``make signoff`` runs after the sign-off command,
judges the routed layout by the project's own reports. Each runs even when an
earlier one fails, and the target fails if any of them fails.

==================  ==================================================  =============================
report              measures                                            limit
==================  ==================================================  =============================
``hold-report``     area of the hold buffers over the standard-cell     8%, and no hold slack below 0
                    area, their count by cause, worst hold slack and
                    the ends below 0, in both modes at SS, TT and FF
``clock-report``    skew and insertion of each tree, in func with its   80 ps skew, 350 ps insertion
                    own clock and in shift with scan_clk, at SS, TT
                    and FF, without derates
``cell-report``     share of SLVT among the standard cells, and the     28% SLVT, 60% utilization
                    utilization of cells, taps and SRAMs over the core
``scan-shift``      every chain traced in ``final.v`` and shifted in    every bit of every chain
                    simulation
``fourstate``       the control outputs after reset, in four-state      no unknown sample
                    simulation of the RTL (ILRX verification,
                    Four-state reset simulation)
==================  ==================================================  =============================

The hold and clock reports time the routed database (``final.odb``) with one
router session a corner, each in both modes, because with several corners
loaded the fast corner is timed with slow delays. Each session reads the SPEF
that the sign-off run extracts for its corner
(``build/signoff/ilrx/parasitics/<corner>.spef``), and fails unless every
loaded net that is not constant in both modes has parasitics. A dry run on
parasitics estimated from the placement is possible
(``REPORT_PARASITICS=estimate``), and its report says so in its first line.
The constraints are read again once the scenes and parasitics stand, and the
SPEF once more after them, as in the sign-off run. The port delays count from
the register nearest the mean clock arrival, and the constraints choose that
register as they are read. Read before the parasitics, they chose
``u_write.g_bank[2].u_queue.entry_data[3][62]`` in shift mode, which the
clock reaches later than sign-off's ``u_write.u_decoder.data[59]``, and the
hold report gave
+7.6 ps at FF in shift (output ``deq_data[363]``) where sign-off gave +12.5 ps.
The sessions write raw reports, which ``scripts/hold_report.py`` and
``scripts/clock_report.py`` read and judge. They write ``hold.rpt`` and
``clock.rpt`` in ``build/flow/reports``, and ``make views`` has the hold
report also write one file for each corner and mode beside the views
(``hold_SS_func.rpt`` to ``hold_FF_shift.rpt``). Each of the six gives the
worst hold slack and the ends below 0 of its corner and mode, the hold buffers
by cause against 8% of the standard-cell area, and its own verdict.

The router times the inputs of a gate that switch together as one event,
where the sign-off timer takes them one at a time. The sessions of the hold
report and of the views turn that off (``tools/signoff_timing.tcl``), so that
they time as sign-off does. Before, the own hold report read +7.6 ps at FF in
shift where sign-off read +12.5 ps. With this setting the worst hold slacks
read:

================  ==========  ==========  ==========  ==========  ==========  ==========
report            SS func     SS shift    TT func     TT shift    FF func     FF shift
================  ==========  ==========  ==========  ==========  ==========  ==========
own, run 09       +36.6 ps    +37.2 ps    +21.0 ps    +21.0 ps    +12.5 ps    +10.1 ps
sign-off, run 09  +33.8 ps    +32.1 ps    +21.0 ps    +21.0 ps    +12.5 ps    +12.5 ps
own, run 11       +29.2 ps    +25.5 ps    +24.8 ps    +21.0 ps    +16.6 ps    +16.6 ps
sign-off, run 11  +27.6 ps    +24.7 ps    +24.0 ps    +20.7 ps    +16.6 ps    +16.6 ps
================  ==========  ==========  ==========  ==========  ==========  ==========

The sign-off figures of run 11 are those of its slack check, run alone on the
layout. Sign-off's worst hold at FF is a shift path inside the read side
(``u_read.bank_r3[430]`` to the scan input of ``bank_r3[419]``), which it
times in both modes.

The hold buffers and the area are those of the layout and do not change with
the setting.

A hold buffer is an instance whose name matches ``hold[0-9]*``, the names
that the hold repair gives the buffers it inserts, and an instance of that name
that is no buffer stops the report. Each buffer is given exactly one cause by
the first of these rules that holds, from the pins that it feeds through any
further buffers and from what drives it through buffers:

1. shift: it feeds a scan input (``SI``) of a flop.
2. macro pins: it feeds an input pin of an SRAM.
3. ports: it feeds a block output, or a block input drives it.
4. functional paths: any other.

The cause depends on the netlist alone, so it is the same in all six reports,
and only the slacks differ between them. The standard-cell area leaves out the
SRAMs, taps, fill and decap.

Hold at the SRAM pins, the dequeue port and in shift
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three places were expected to need many hold buffers. The figures are those of
the layout of run 11 (commit 2578cde), from its hold report and sign-off's
slack check, with those of run 09 beside them.

====================================  ==========  ==========  ======  ==========  ==========  ======
place                                 run 11                          run 09
------------------------------------  ------------------------------  ------------------------------
\                                     buffers     area        share   buffers     area        share
====================================  ==========  ==========  ======  ==========  ==========  ======
SRAM input pins                       0           0 um2       0%      0           0 um2       0%
dequeue outputs (east edge)           1,290       96.13 um2   0.56%   1,859       148.85 um2  0.87%
PCS inputs (west edge)                1,064       76.47 um2   0.45%   1,058       79.93 um2   0.47%
other ports                           78          5.31 um2    0.03%   52          3.79 um2    0.02%
scan inputs (shift)                   3,688       242.94 um2  1.42%   3,828       262.50 um2  1.53%
functional paths                      908         65.59 um2   0.38%   1,433       98.63 um2   0.58%
**total**                             7,028       486.44 um2  2.85%   8,230       593.70 um2  3.47%
====================================  ==========  ==========  ======  ==========  ==========  ======

The share is that of the standard-cell area (17,068.85 um2 in run 11). The
split of the port buffers by port group (2,432 in run 11, 2,969 in run 09) was
traced for this document through the buffers of ``final.v``, by the same rule
as the report, and is not part of the report. In run 11 the other ports are
the ring outputs (76) and ``core_rst_n`` (2). No port buffer stands on
``deq_grant`` or ``deq_channel``.

The SRAMs' write pins are on the core_clk tree (``wclk``) and their read pins
on the sw_clk tree (``rclk``). Their data, address and enables come from
falling-edge registers (the write launch registers and the read address
register), so each SRAM input has half a period of hold margin against its own
clock, and no path from one tree reaches a pin of the other, since writes and
reads of one line are kept apart by the commit count. Each SRAM clock pin is
taken off the macro tree and driven by a copy of the nearest leaf buffer of
its register tree, so that the SRAM is clocked with its neighbours. In run 11
this cost 20 ``BUFx16f_ASAP7_75t_L`` (6.42 um2) and no hold buffer. The SRAM
has a typical view only, so the margins at its pins are estimates.

The dequeue outputs carry a minimum output delay of 0 against the mean clock
arrival, so every output path must last longer than the spread between the
early clock arrival at its output register (``u_read.deq_*``) and the late
arrival at the register that stands for the mean, plus the hold uncertainty.
The repair padded these outputs with 1,290 buffers in run 11 (1,859 in run
09), for shift mode, where the mean is the core_clk tree's (run 14). Release
1.1 closes that gap in the clock tree (see Clock trees) and leaves the output
paths out of the hold repairs (see Repair), so in run 16 no dequeue output
carries a hold buffer, and the hold report counts 856 port buffers (0.38%),
all on other ports, and 5,597 in all (2.24%). The dequeue port also binds
setup. In sign-off's slack check of run 11
the worst setup of the block is the input path from ``deq_channel[0]`` to
``u_read.deq_ready[0]`` at SS (+1.3 ps), the worst output setup is
``deq_data[47]`` (+15.1 ps at SS), and the dequeue outputs have a hold slack
of 44.6 ps at FF (``deq_data[55]``, shift). The short clock branches to these
registers that row S10 of the design review table once asked for were not
built.

In shift all three trees run from scan_clk through their muxes, with
insertions that differ by up to 92.4 ps in the tree repair's estimate and
67.4 ps at SS in the own clock report (run 11). The
chains are stitched within one domain each, so that no shift path crosses from
one tree to another, and within a chain the falling-edge flops come first.
The shift paths are flop to flop with no logic, so the skew inside each tree
still needs 3,688 buffers in run 11, the largest cause. The worst shift hold
is +16.6 ps at FF in the own report and in sign-off.

The clock report takes as the root of each tree the output of the one cell
that both the clock's port net and the scan_clk port net enter, and finds the
sinks by walking each tree to the register and SRAM clock pins. Each port net
is followed through its port buffer first. It takes the derates of the constraints off and measures the arrival at each
sink at the edge that the sink uses, from the clock's edge at the port.
Insertion is the latest arrival and skew the spread between the earliest and
the latest. A sink that no edge of its clock reaches fails the report. The
skew of scan_clk over all three trees and the derated skew of the timer are
printed for information and are not judged.

The cell report reads ``final.def`` with the LEFs. It counts the standard
cells by flavour from the suffix of their names, leaves fill, decap and taps
out of the count, and fails on a cell without a flavour suffix or a master of
another class. Utilization counts cells, taps and SRAMs over the core, which is
the die less the margin of 2.16 um.

The scan shift check traces every chain of the routed netlist with
``scripts/scan_chains.py``, from ``scan_in[k]`` through buffers and inverters
to ``scan_out[k]``. It fails on a chain that stops, forks, reaches the wrong
``scan_out`` or runs into another chain, on a scan flop on no chain, and on a
length, head or tail that differs from ``chains.rpt``. From each chain's
elements it computes the cycles from ``scan_in`` to ``scan_out`` and the
inversion, and the testbench ``tests/scan/ilrx_scan_tb.sv`` then shifts a
pseudo-random pattern through all 16 chains at 100 MHz in shift mode, on the
netlist without timing, with the kit's RVT models standing in for the LVT
cells that have none. Every chain must return at least 64 bits, each equal to
the bit sent, with no unknown. ``make scan-shift-fault`` ties one chain's
enable low, which the simulation must find on that chain alone, and exchanges
two scan inputs, which the trace must find.

Each report fails when it cannot run: a missing database, SPEF or corner, a raw
report not written to the end, a line it cannot read, a missing section, a
database written again between the corners, or hold buffers that differ
between the corners. ``make test-reports`` runs each report on good raw
reports and on bad ones.

=================================  =========  ================  ================  ================  ================
figure                             limit      run 08 (first     run 09            run 11            run 16 (release
                                              routed layout)                                        1.1)
=================================  =========  ================  ================  ================  ================
hold-buffer area                   8%         3.09%             3.47%             2.85%             2.24%
worst hold slack at FF             0 ps       +12.9 ps          +7.6 ps           +16.6 ps          +4.2 ps
clock skew, SS                     80 ps      41.7 ps at most   41.5 ps at most   24.7 ps at most   27.9 ps at most
insertion, SS                      350 ps     333.9 ps at most  351.6 ps          336.7 ps          342.5 ps
                                                                (missed)
SLVT share                         28%        0%                0%                0%                0%
utilization                        60%        56.52%            56.70%            56.54%            56.42%
scan shift                         all bits   not recorded      16 chains pass    16 chains pass    16 chains pass
dequeue port in the views          10 ps      n/a               n/a               -24.9 ps          +21.4 ps
=================================  =========  ================  ================  ================  ================

The figures of run 16 (commit de0a33c) come from the own checks of its
``make signoff``, on its layout and sign-off's parasitics. Its worst hold is a
scan link from ``deq_data[242]`` to ``deq_data[243]``: the link starts on the
output register's own output net, which is part of the output path and so is
left out of the hold repairs with it. The dequeue port figure of run 11 is
that of its views before the correction of run 14 (-5.3 ps after it).

The figures of run 11 (commit 2578cde) come from the hold, clock and cell
reports run on its ``final.odb`` and ``final.def`` with the parasitics of
sign-off's slack check on the same layout, and ``make signoff`` of that
commit gave the same hold, clock and cell figures and shifted all 16 chains.
In run 11 the routed design
holds 118,214 standard cells, 31.2% LVT and 68.8% RVT
(``build/flow/reports/cells.rpt``).

The figures of run 09 come from the own reports run on ``final.def``,
``final.odb`` and ``final.v`` of the make signoff run of commit ec87857, with
the parasitics that its sign-off run extracted, and with the clock report of
commit d2cce89. The insertion of 351.6 ps is that of scan_clk in shift on the
core_clk tree at bank 6's ``wclk``. In func the core_clk tree stays within the
limit, so the 1.6 ps come from the scan_clk port buffer and the scan side of
the mux. The worst hold slack of +7.6 ps was timed before the reports took the
inputs of a gate one at a time; with that setting it reads +10.1 ps (table
above).

Hand-off views
--------------

``make views`` writes into ``build/views`` the views of the routed block that a
top level needs, from whatever layout ``build/flow/final.odb``, ``final.gds``
and the sign-off run's parasitics hold. Each file whose format has comments
begins with a line that names what it was made from and by which step. ILRX
integration describes the views for the chip and lists them with the corner
and mode that each models.

=======================================  ==============================================================
file                                     contents
=======================================  ==============================================================
``ilrx.gds``                             byte copy of ``final.gds``
``ilrx.lef``                             abstract: signal pins on M4 and M5, VDD and VSS on M7, M1 to
                                         M7 blocked over the die
``ilrx.v``                               routed netlist
``ilrx_func_SS.lib`` to ``_FF``,         timing model of cell ``ilrx`` of each mode and corner
``ilrx_shift_SS.lib`` to ``_FF``
``ilrx_SS.spef``, ``_TT``, ``_FF``       the sign-off run's parasitics of the corner
``ilrx_func_SS.sdc`` to ``_FF``,         hand-off constraints of each mode and corner, with no line
``ilrx_shift_SS.sdc`` to ``_FF``         that needs the sign-off installation
``hold_SS_func.rpt`` to ``_FF_shift``    the hold report of each corner and mode (see Own layout
                                         reports)
=======================================  ==============================================================

Each model is written in a router session of its own, one corner and one mode,
because with several corners loaded the fast model gets the slow
clock-to-output. The models are made from the constraints without
``set_driving_cell`` (``build/flow/views/ilrx_func_model.sdc`` and
``ilrx_shift_model.sdc``), because the model would count the clock port's
driver into every arc and the top adds its own. They carry no derates, since
the top applies its own, and the read-back below shows the top's 5% landing on
them once. Exceptions written with ``-to`` are left out of the models.

The hand-off constraints are written by ``scripts/handoff_sdc.py`` from
``constraints/ilrx_func.sdc`` and ``ilrx_shift.sdc``. In the corner's session
the constraints without drivers are read on the sign-off parasitics, and for
every clock the register that ``at_mean_arrival`` takes is recorded with the
early and late arrival of its rising edge. As the session's last step the
derates are taken off and that register's arrival is measured again
(``build/flow/views/reference_*.raw`` holds all three). The script then drops
the sign-off helper and the drivers, makes the clocks propagated without
condition, and writes each port delay against the clock at the block's pin:

=================  ======================================================
delay              plain value
=================  ======================================================
input, max, min    delay + arrival of the reference register, no derates
output, max, min   delay - arrival of the reference register, no derates
=================  ======================================================

The outside thus gets exactly its budget from the reference's edge and
derates its own paths. Sign-off adds the reference's derated arrivals for a
``-reference_pin``: an output's setup counts from the late arrival and its
hold from the early one, an input launches from the late arrival for setup and
from the early one for hold. Up to release 1.0 the script took the early
arrival for an output's maximum delay and the late one for its minimum, which
differed from sign-off by the whole spread of the reference (40.0 ps at SS)
and gave the outside 540 ps. On release 1.0's layout the dequeue outputs read
-24.9 ps at SS that way and -5.3 ps counted without derates (run 14), against
+15.1 ps in sign-off. On release 1.1's layout (run 16) they read +21.5 ps in
the views and +45.5 ps in sign-off. The script rejects a reference without
the arrival without derates or with one outside the derated pair.

``scripts/check_views.py`` holds the LEF pins, the netlist ports and each
model's pins to the ports of the routed netlist, checks the header line of
every file, the SPEF header and the GDS header, refuses a hand-off constraint
file with a ``source``, ``at_mean_arrival``, ``-reference_pin`` or
``set_driving_cell`` line or a port delay that is no number against a clock,
and requires the late clock-to-output of ``deq_valid`` to fall from SS to TT to
FF in each mode. Each model must carry the library name and first line of its
mode and corner (``ilrx_shift_SS`` in ``ilrx_shift_SS.lib``), and a Liberty
file of any other name in the folder, such as a model of an earlier naming,
fails the check. It writes ``build/flow/reports/views.rpt``.
``make test-views`` runs it on good and bad files, and also runs the read-back
and layout checks below on small cases.

The figures below were read from the views of the layouts of run 09 and run 11
(``make views`` on each database and its sign-off parasitics), at 20 ps
transition and 4 fF. The least period was not read from the views of run 11.

==========================================  ===========================  ===========================
figure                                      run 09, SS / TT / FF         run 11, SS / TT / FF
==========================================  ===========================  ===========================
``deq_valid``, late clock-to-output         493.4 / 347.7 / 265.3 ps     478.9 / 342.6 / 266.3 ps
``deq_valid``, early clock-to-output        455.6 / 326.0 / 251.2        446.8 / 322.4 / 252.0
``pcs_data``, setup                         -175.4 / -142.2 / -118.6     -110.0 / -104.5 / -95.7
``pcs_data``, hold                          285.9 / 221.8 / 185.7        270.2 / 208.0 / 174.4
least core_clk period                       771.4 / 584.5 / 490.5        not read
==========================================  ===========================  ===========================

The setup and hold figures are in ps, at the block's clock pin, without the
top's derates. At SS the least core_clk period is set by a register path of
the write side's plan logic that passes no SRAM. The paths that set it at TT
and FF were not traced, and where they end at an SRAM pin the figure rests on
the SRAM's typical view and is an estimate.

Least period of the model
~~~~~~~~~~~~~~~~~~~~~~~~~

The SS model gave 924.2 ps as the least core_clk period on the first routed
layout, and 872.2 ps on the layout of run 09 with the views flow as it stood,
above the period of 833.3 ps at which the block signs off. The model's least period
is that of the block's own paths within the clock as the model's session times
them, which is why the figure moved with the session. The session read one
corner, its constraints had no driver, ``report_clock_min_period`` gave the
same 872.2 ps with and without the port paths, and the shift constraints were
not read, so the corners, the drivers, the port budgets and the shift mode
were not the cause. The binding path,
``u_write.u_plan.slot_start_resv[50]`` through the tracker's chain of AND
gates to ``u_write.u_tracker.w_start_seg[6]``, passes no SRAM.

The router times the inputs of a gate as switching together where they carry
the same event, and sign-off's timer takes them one at a time. On that path
this made the AND gates about 120 ps slower (arrival 1,153.3 against
1,031.2 ps on sign-off's parasitics). The router's own extraction, which the
views used, added about 9 ps on top, since it gave 147.2 pF of wire
capacitance at SS where sign-off's extraction gave 135.4 pF. The views now
time the inputs one by one (``tools/signoff_timing.tcl``) and take sign-off's
parasitics.

=====================================================  ===================
session on the layout of run 09, SS                    least core_clk period
=====================================================  ===================
earlier views: joint inputs, router's extraction       872.2 ps
joint inputs, sign-off's parasitics                    862.9 ps
inputs one by one, sign-off's parasitics (the views)   771.4 ps
sign-off's timer, sign-off's parasitics                771.3 ps
=====================================================  ===================

The last row was timed in OpenROAD with the same constraints on the database
that sign-off built from ``final.def``. The figure of the first routed layout
was not measured again.

Read-back of the views
~~~~~~~~~~~~~~~~~~~~~~

``make views-readback`` times the block in each mode at SS and FF twice, both
times with the hand-off constraints of the mode and corner: flat, on the routed
database with the corner's SPEF, and as the model ``ilrx_<mode>_<corner>.lib``
inside the top ``tests/readback/ilrx_readback.v``, which instantiates the block
with every port wired to a top port of the same name and reads the block's LEF
with the kit's technology LEF (``flow/readback.tcl``). For each group of ports
it compares the worst setup and hold slack of the paths from the inputs or to
the outputs. With the same constraints on both sides, a difference in slack is
a difference in the boundary arc (input setup and hold, clock-to-output). In
shift the resets, ``scan_in`` and ``scan_out`` are compared as well. In func
they are left out, because the resets and ``scan_out`` are bounded by
``set_max_delay -ignore_clock_latency`` alone, which the model cannot hold
since its arcs start at the clock port, and ``scan_in`` is held at 0.
``scripts/readback.py`` pairs the sessions by mode and corner, and fails when a
group differs by more than 5 ps, is timed on one side only, a session did not
write its report to the end, or a flat session has no model session of its mode
and corner.

The tolerance of 5 ps allows for what the model cannot hold: its tables are
read by interpolation between their points, and the flat timing sees the
wires of the port nets where the model has a pin capacitance and a table. Both
are below 1 ps here. The tolerance is half the hold uncertainty of 10 ps, the
smallest margin that the block's constraints keep, so that a model error that
passes it stays small against every margin of the block.

======  ===============  ========  ========  ========  ========
corner  ports            setup,    setup,    hold,     hold,
                         flat      model     flat      model
======  ===============  ========  ========  ========  ========
SS      ``pcs_*`` in     225.2     225.2     29.9      29.9
SS      ``deq_*`` in     18.0      17.9      27.9      27.9
SS      ``ring_*`` in    2552.4    2552.4    28.4      28.4
SS      ``xoff``         208.3     207.9     69.2      69.2
SS      ``deq_*`` out    -24.9     -25.1     103.8     103.7
SS      ``ring_*`` out   2561.4    2561.2    133.1     133.1
FF      ``pcs_*`` in     336.4     336.4     21.7      21.7
FF      ``deq_*`` in     120.4     120.4     25.5      25.5
FF      ``ring_*`` in    2699.4    2699.4    20.7      20.7
FF      ``xoff``         323.9     323.7     24.4      24.4
FF      ``deq_*`` out    114.5     114.3     44.8      44.7
FF      ``ring_*`` out   2710.7    2710.6    53.0      52.8
======  ===============  ========  ========  ========  ========

The slacks are in ps, from ``build/flow/reports/readback.rpt`` of the views of
run 11 (commit 2578cde). The largest difference that the report computes from
the unrounded slacks is 0.3 ps (``xoff`` and the ring outputs at SS, setup).
On the views of run 09 it was 0.4 ps (dequeue outputs, setup), with -33.6 ps
on the dequeue outputs at SS. ``make views-readback-fault`` reads the SS model
of each mode in place of the FF one, which must fail on the slacks. On the
views of run 11 it did in func, with differences of up to 245 ps.

``make views-layout`` reads the LEF and the GDS together
(``scripts/lef_gds.py``). It checks that the GDS cell spans the LEF outline,
that every signal pin of the LEF has a label of its name on its layer inside
its shape in the GDS, that the supply pins lie on M7 only and that the GDS has
as many M7 pin shapes as the LEF has supply straps, and it lists the pins by
edge and layer and the obstruction layers. On the views of run 09 and of run
11 alike it found the
outline of 157.68 by 235.44 um, 530 pins on the west edge and 675 on the east
(M4), 114 on the south and 41 on the north (M5), 29 supply straps, and
obstructions on M1 to M7 and on the four threshold-voltage implant layers.
``make test-views`` runs it on a small LEF and GDS, once good and twice bad.

Not done
--------

- Sections that name run 09 were not remade on the layout of run 11, whose
  whole sign-off run (SIGNOFF PASS) and own checks are recorded in the runs
  folder.
- The insertion is 342.0 ps at SS in run 29 (scan_clk in shift on the
  sw_clk tree), within the limit of
  350 ps but over the aim of 330 ps.
- The worst setup slack of the block is +11.3 ps at SS (``deq_channel[1]`` to
  ``u_read.deq_ready[0]``, run 29; +7.4 ps in run 26, +4.0 ps in run 16),
  1.3 ps over the aim of +10 ps, on two late clock stages. The logic of that
  path is mapped anew by synthesis with each change of the RTL (run 27a).
- The worst hold slack of the block is +8.1 ps at TT in shift (run 29,
  ``ring_rst_n`` to its synchronizer).
- core_clk misses the placement target (-74.2 ps against -41.7 ps in run 09).
  The repairs of the later stages close it.
- The tree builder does not balance scan_clk across the three trees; the
  root stages of the sw_clk tree do it for sw_clk against core_clk (31.1 ps
  of scan_clk skew over all trees at SS in run 16, 67.4 ps in run 11). The
  short clock branches to the east-edge output registers that row S10 of the
  design review table once asked for are not built, since an earlier branch
  would widen the gap to the scan_clk reference (rows P3 and P4).
- The figures of the SRAM's timing, power and drop rest on its typical view
  and are estimates.
- The descriptor queues do not guard against starts on channels whose packets
  are still open, which lie outside the Interlaken packet rules (row S14 of the
  design review table, open). Three packet ends in one cycle (row S1) and the
  rows S13, S15 and S16 that its change raised are settled in the RTL of
  run 11.
- The placement, repair, route and GDS figures were not made again on the RTL
  of run 11.
- The open items of verification are listed in the README and in the test
  plan.
