Run 09: make signoff from a clean checkout at the RTL freeze
============================================================

``make signoff`` ran once on a fresh clone of commit ec87857 with ``build``
linked to an empty folder, on 8 threads for the flow and ``-j 4`` for the
sign-off command. It rebuilt synthesis, floorplan, scan, placement, clock
trees, global and detailed routing, fill and the GDS in 15 minutes (13:04 to
13:19), then ran the whole sign-off in both modes at SS, TT and FF, and then
the own checks. The layout is byte for byte that of the same commit built
in the working tree.

Sign-off
--------

=============  =======  ======================================================
check          verdict  note
=============  =======  ======================================================
lock, design   pass
size           pass     100,535 cells synthesized
structure      pass
crossings      pass     10 entries
bench          pass     18 items, 76.80 GB/s, dequeue latency 4 cycles
equiv, rtl     pass     routed netlist against the synthesized one and the RTL
grid, macros   pass
lvs            pass     the SRAMs are black boxes
coverage       pass     11 points not reached
placement      pass
power          pass
gatesim        pass     24 items, synthesized and routed netlists
electrical     pass     13 items, the clock ports now buffered
parasitics     pass
slack          pass     45 items, setup and hold in both modes at SS, TT, FF
corners        pass
ir             pass     1.67% on VDD, 1.78% on VSS (limit 3%)
drc            pass
mutants        open     25 of 30 over all modules (26 needed), control met
exceptions     pass
clocks         pass     16 items
constrained    pass
sdc            pass
routing        pass     6 items; 819,136 um of wire, 1,349,784 vias
goals          pass     4 goals: throughput, dequeue latency, core and die area
record         error    runs/signoff.csv has no row for ilrx: the run was not
                        made with --record
=============  =======  ======================================================

The verdict was SIGNOFF FAIL: 27 checks passed, record failed, mutants was
open. ``make signoff`` took 3 h 3 min (13:04 to 16:07) and at most 28.6 GB.
The timing audits (exceptions, clocks, constrained, sdc) ended at 8,775 s of
the sign-off run, and routing at 9,831 s.

=================================  ===========================================
figure                             value
=================================  ===========================================
setup slack, SS / TT / FF (func)   +5.6 / +87.8 / +121.1 ps
setup slack, SS (shift)            +1,454 ps
hold slack, SS / TT / FF           +33.8 / +21.0 / +12.5 ps (func), FF shift
                                   +12.5 ps
clock skew, port skew              85.7 ps, 62.4 ps (sign-off's figures)
clock slew at typical              28.4 ps (limit 60)
power at TT                        139.1 mW, SRAMs 87.5 mW
static IR drop                     1.78% (12.5 mV)
coverage, lines and branches       99.49%, 97.74%
mutants, all and control           83.3%, 85.0%
drc markers beyond stock           0 (44,342 in stock rules)
cells, utilization                 118,823 placed, 56.70%
=================================  ===========================================

Own checks
----------

The own checks of ``make signoff`` ran with the scripts of commit ec87857.
Its clock report stopped with "clock core_clk enters 0 clock muxes", because
the clock ports are buffered since this commit and the report looked for the
muxes on the ports' own nets (fixed in commit d2cce89). The own checks were
then run again by hand on the same layout and parasitics with the scripts of
commit d2cce89.

=======================  ==========================================  =======
check                    figure                                      result
=======================  ==========================================  =======
hold report              3.47% of 17,125 um2 (8,230 buffers): shift  pass
                         1.53%, ports 1.36%, functional 0.58%,
                         macro pins 0; worst hold +7.6 ps (FF,
                         shift), no end under 0 at SS, TT, FF
clock report             skew at most 41.5 ps; insertion 351.6 ps    fail
                         at SS (scan_clk in shift on the core_clk
                         tree, bank 6 ``wclk``), 347.5 ps for
                         core_clk in func
cell report              SLVT 0%, LVT 26.6%, RVT 73.4% of 118,823;   pass
                         utilization 56.70%
scan shift               16 chains, 19,608 flops                     pass
scan shift with faults   both planted faults seen                    pass
four-state reset         control outputs known after reset           pass
=======================  ==========================================  =======

The clock insertion miss comes from the buffers that the clock tree stage
puts at the clock ports since run 08, which the electrical check asked for.
It is listed in ``signoff/pending``.
