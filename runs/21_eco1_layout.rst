Run 21: the functional ECO on release 1.1's layout
==================================================

The ECO stage (``make eco1-gds`` at 8 threads, commit 8ec3df7) took release
1.1's routed database from run 20 and the patched synthesis of
``eco/eco1_rtl.patch`` (one close a cycle, the second pick's registers held
at 0). It ran in about 4 minutes:

- The cone comparison found 15 changed end points, the bits 1 to 15 of
  ``u_write.u_tracker.pick_second`` (bit 0 was already 0), proved them, and
  wrote a patch of one tie cell driving their D pins and 47 removed gates.
- A delay cell (``HB1xp67``) went in front of the scan input of the link
  from ``deq_data[242]`` to ``deq_data[243]`` and of each other scan link
  under 12 ps of hold at FF by the stage's extraction, 99 in all. Release
  1.1's sign-off already had several dequeue scan links under +10 ps
  besides +4.2 ps, so one cell could not give +10 ps everywhere.
- Every other cell stayed locked; 235 nets were routed again with no
  violation; no repair was needed by the stage's timing.

Sign-off, ``--only frozen,equiv,placement,slack,goals -j 4`` (28 min), and
``--only structure,crossings`` in a second run that was then stopped to save
memory for the first:

::

    PASS  placement    4 of 4 items passed, 138 s
    PASS  frozen       7 of 7 items passed, 545 s
    PASS  equiv        6 of 6 items passed, 981 s
    PASS  slack        45 of 45 items passed, 1693 s
    FAIL  goals        4 of 7 items passed, 0 s
            fail setup_slack_ns: 0.003958 (at least 0.004)
    PASS  structure    6 of 6 items passed, 181 s
    PASS  crossings    10 of 10 items passed, 396 s

The goals check also lists the two bench figures of the limits as not
measured, since the bench was not part of these runs.

==============================  ==================  ==================
figure                          release 1.1         ECO 1 (run 21)
==============================  ==================  ==================
worst setup at SS (sign-off)    +4.001 ps           +3.958 ps
worst hold at FF (sign-off)     +4.176 ps           +11.766 ps
worst hold at SS, TT            n/a                 +25.9, +19.6 ps
cells added, removed            n/a                 100, 47
cells resized, moved            n/a                 0, 0
nets rerouted (frozen check)    n/a                 283
cell area                       17,024.5 um2        17,026.4 um2
utilization                     56.42%              56.42%
hold buffer area (stage)        382.20 um2          387.97 um2
==============================  ==================  ==================

Hold at FF is now at least +11.8 ps in both modes (worst: the scan link
from ``deq_data[46]`` to ``deq_data[285]``). The worst setup path is release
1.1's, ``deq_channel[0]`` to ``deq_ready[0]``, with unchanged logic; it lost
0.04 ps in sign-off's extraction of the rerouted nets beside the dequeue
registers, while the stage's extraction reads +4.5 ps before and after. The
goal of no worse than release 1.1's +4.0 ps is therefore missed by 0.04 ps.

Two attempts followed, each a full stage run in a separate build. The stage
repaired setup below 6 ps to 8 ps on its own extraction: the router found the
one path (+4.54 ps) and changed no cell (RSZ-0062, "further steps gained less
than they cost"). With the router's area weight raised to 20 through a hook
(``tools/eco1_repair.tcl``) it again changed no cell. The stage then stops on
its own miss, so its floor was set back to 4 ps, which gives run 21's layout.
A layout with fewer delay cells beside the dequeue registers, which would
reroute fewer nets there, was not tried.

The routing check passed in a run of its own (``--only routing,antenna``,
6 of 6 items, 2,087 s; antenna is not applicable, the kit has no antenna
rules). The same layout was built again from a separate build at commit
d1005c8, with the stage's settings moved into ``eco/eco1_settings.mk``, and
its DEF, netlist and database are byte for byte those of run 21.

The project's own checks (``make own-checks-eco1``, with sign-off's
parasitics of this layout) all passed:

==============================  ==================================================
check                           ECO 1 (run 21)
==============================  ==================================================
hold report                     worst at FF +11.8 ps (func), +9.6 ps (shift);
                                hold buffers 382.16 um2, 2.24% (shift 1.43%,
                                ports 0.38%, functional paths 0.43%)
clock report                    insertion 342.5 ps at most (sw_clk, shift, SS),
                                skew 27.9 ps at most, as in release 1.1
cell report                     utilization 56.42%, SLVT 0%
port report                     dequeue port in the views' timing +21.5 ps or
                                more at SS and FF in both modes
scan shift                      16 chains shifted through 1,707 scan_clk cycles
four-state reset                control outputs known, on the patched sources
==============================  ==================================================

The own hold report reads the worst shift link at FF 2.2 ps worse than
sign-off's slack check (+9.6 against +11.8 ps); the cause of the difference
was not traced. Sign-off's figure is the one that the goal judges, and the
own report's +9.6 ps is below the +10 ps target. Its hold buffer area counts the cells
named by the hold repairs only: the ECO's 99 delay cells (eco1_delay*, about
5.8 um2, 0.03%) are not in it.

Two more partial runs on the same layout, started after the first, gave::

    PASS  grid         7 of 7 items passed, 260 s
    PASS  macros       7 of 7 items passed, 1852 s
    PASS  power        6 of 6 items passed, 2808 s
    PASS  electrical   13 of 13 items passed, 3514 s
    PASS  parasitics   3 of 3 items passed, 3519 s
    PASS  corners      11 of 11 items passed, 3522 s
    PASS  ir           2 of 2 items passed, 3725 s
    PASS  lvs          7 of 7 items passed, 498 s
    PASS  rtl          6 of 6 items passed, 1874 s
    PASS  drc          3 of 3 items passed, 3328 s

The clocks, sdc, constrained and exceptions checks of the second of these
runs had not ended when the work stopped, and have no result here.

Not run on this layout: gatesim, the bench, coverage and mutants through the
whole configuration (they ran on the patched copy in CI), the record, the
views and the read-back, and ``make signoff`` from a clean checkout.
