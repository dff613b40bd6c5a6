Run 08: first whole sign-off run on the routed layout
=====================================================

``signoff run signoff/ilrx.toml -j 4`` ran once on the routed layout of run 07
(RTL of commit 5946933, layout of commit 6924edf with the GDS merge of
commit 6dd9f7e), in both modes at SS, TT and FF. It ran for 94 minutes
and took up to 28 GB, with the layout and testbench runs of other work beside it.

=============  =======  ======================================================
check          verdict  note
=============  =======  ======================================================
lock, design   pass
size           pass
structure      pass
placement      pass
grid           pass
crossings      pass     10 entries, after the first run on the placed DEF
                        found 16,209 unlisted crossings
lvs            pass     the SRAMs are black boxes
bench          pass     18 items
macros         pass
equiv, rtl     pass     routed netlist against the synthesized one and the RTL
coverage       pass
electrical     fail     ``port_buffers``: core_clk, ring_clk, scan_clk and
                        sw_clk meet logic with no buffer
parasitics     pass
slack          pass     45 items, both modes at SS, TT and FF
corners        pass
power, ir      pass
gatesim        pass     24 items
drc            pass
=============  =======  ======================================================

The mutant check ended OPEN (24 of 30 caught, the pending row of that
time). The kernel then ended the run for lack of memory (28 GB), when the
sign-off run of run 09 started beside it, before its timing audits (clocks,
sdc, constrained, exceptions) and the goals had ended. Those checks are judged
in run 09.

The clock ports drove the clock muxes directly. The clock tree stage now
inserts a BUFx4 at each clock port ahead of its mux (commit a88b890).

The DRC deck's own marker files also held 140 GCUT.AUX.1 markers (a gate cut
with no gate) where a decap cell abutted some logic cells, for example
NAND3xp33 beside DECAPx6 at x = 20.30 um, and a few dozen minimum-area and
width markers on M2 to M5. The drc check of the sign-off command passed with
them, so it does not count them against this layout. The fill was changed to
plain filler cells all the same (commit cc617c6), since a decap beside a
cell edge is the cause of the gate-cut markers.

The own layout reports ran on this layout and on the parasitics that the run
extracted: hold-buffer area 3.09% of standard-cell area (limit 8%), worst hold
slack +12.9 ps at FF, clock skew at most 41.7 ps and insertion at most
333.9 ps at SS, SLVT 0%, utilization 56.52%. All passed.
