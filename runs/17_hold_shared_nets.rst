Run 17: hold repair on the output registers' shared nets (trial)
================================================================

Release 1.1's worst hold in sign-off is +4.2 ps at FF, on the scan link from
``deq_data[242]`` to ``deq_data[243]`` (run 16). The link starts on the
register's own output net (``QN``), which also drives the inverter of the
output path, and ``flow::output_path_nets`` puts that net into the set that
the hold repairs must not touch, so the link was never padded.

Run 17 is a trial on top of commit 7425148 (release 1.1's flow). The walk back
from each dequeue output stops before a net that has more than one load and
no port, so that such a shared net stays open to the hold repair::

  while {$net ne ""} {
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 1 && \
        [llength [get_ports -quiet -of_objects $net]] == 0} break
    lappend found $net

The flow ran from synthesis to the ECO stage at 8 threads. Placement is byte
for byte that of run 16. The figures are on the router's extraction
(``7_route.spef``), not sign-off's, and sign-off was not run.

=====================================  ====================  ====================
figure                                 run 15e (= run 16)    run 17
=====================================  ====================  ====================
worst hold at FF, own hold report      +4.9                  +13.6
hold buffers (shift / ports /          5,597, 2.24%          4,430, 1.75%
functional)                            (1.43/0.38/0.43%)     (0.82/0.37/0.56%)
router, dequeue input setup at SS      +4.6                  +2.9
router, worst setup at SS (ECO)        +4.6                  +2.8
views, outputs setup at SS             +20.3                 +21.5
views, inputs setup at SS              +43.7                 +40.9
views, outputs hold at FF, shift       +25.4                 +28.0
=====================================  ====================  ====================

The change restores the hold margin, and the repairs placed 1,167 fewer hold
buffers, most of the difference in shift; the cause of that difference was
not traced. The dequeue input path lost 1.7 ps in the router's timing with the
same placement, so the repairs' other choices moved it, and the views stay
above +10 ps everywhere.

The change is not in the flow of release 1.1, whose sign-off run (run 16) it
would have to repeat, and it is not committed to the flow. It is the first
candidate for the next release.
