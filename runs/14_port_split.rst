Run 14: the dequeue port of release 1.0, split
==============================================

Run 14 times release 1.0's layout (run 12, commit d25ae88, final DEF byte for
byte that of run 11) again, with no layout change. It covers two changes of
the hand-off views and the new port report, on the parasitics of run 12's
sign-off run.

Hand-off constraints from the reference without derates
-------------------------------------------------------

The hand-off constraints of release 1.0 wrote an output's maximum delay as
520 ps less the reference register's early arrival, and its minimum delay
less the late arrival. Sign-off's timer measures output setup from the
reference's late arrival and output hold from its early one. The two views
therefore differed by the reference's own spread, 272.6 - 232.6 = 40.0 ps at
SS, and the outside got 540 ps instead of 520 ps. From commit 1775dd4 the
views session measures the reference register once more without derates, as
its last step, and every port delay of both modes counts from that arrival.
The outside then gets exactly 520 ps (375 ps, 2 ns) and derates its own
launch and capture paths. The raw reference files keep the derated arrivals
beside it, and the script rejects a reference without that figure or with a
figure outside the derated range (tests, six of which failed against the old
script).

======================  ===========  ==========  ===========
sw_clk reference        early        late        no derates
======================  ===========  ==========  ===========
SS, ``desc_r3[122]``    232.6 ps     272.6 ps    252.2 ps
FF, ``desc_r3[90]``     139.1 ps     162.9 ps    150.8 ps
======================  ===========  ==========  ===========

``make views`` on release 1.0's layout, func mode (flat / model, ps):

=========================  =============  =============  ===========
dequeue port               release 1.0    run 14         sign-off
=========================  =============  =============  ===========
outputs, setup at SS       -24.9 / -25.1  -5.3 / -5.5    +15.1
outputs, hold at FF        +44.8 / +44.7  +56.9 / +56.8  n/a
inputs, setup at SS        +18.0 / +17.9  +38.4 / +38.3  +1.3
inputs, hold at FF         +25.5 / +25.5  +37.2 / +37.2  n/a
=========================  =============  =============  ===========

The sign-off column is run 12's report (``output_setup/func/SS`` and
``setup/func/SS``). From commit 64996ca the views also hold timing models of
shift mode, and the read-back covers both modes. In shift mode at FF the
dequeue outputs read +31.0 / +30.9 ps of hold and the inputs +61.4 / +61.4 ps,
against +44.6 ps of output hold in run 12's sign-off. Every flat and model
pair agreed within 0.6 ps, so the read-back passed with its tolerance of 5 ps.

Sign-off and the views differ by the reference's arrival. Sign-off counts an
output's setup from the reference's late arrival and its hold from the early
one, which is the most lenient pair, and the views count both from the arrival
without derates. At SS the outputs' setup thus reads 20.4 ps worse in the
views than in sign-off, and at FF in shift their hold reads about 9 ps worse.
For the inputs it is the other way round. The router's own timer takes the
reference at its early arrival with reconvergence credit for setup and at its
late arrival for hold, so the flow judges the outputs more strictly than
either.

The split
---------

``make port-report`` (commit 87efe8d) splits the worst dequeue paths. The
lines below are its ``view`` rows for release 1.0 (ps). ``launch`` is the
launch register's clock arrival, or the input delay for an input, and
``capture`` is the capturing register's clock or, for an output, the external
delay that holds the reference. ``logic`` includes the inverter and the port
buffer behind each output register.

==========================  ======  =======  ======  ========  =====  ====  =======
path                        slack   launch   clk-Q   hold      logic  wire  capture
==========================  ======  =======  ======  ========  =====  ====  =======
func SS setup, deq_data     -5.3    270.0    69.1    3, 133.0  40.0   1.4   -267.8
func SS setup, deq_ready    +3.4    269.5    84.3    2, 83.3   65.3   2.4   -267.8
func SS setup, deq_channel  +38.4   772.2    n/a     0         178.6  4.6   240.3
shift FF hold, deq_data     +31.0   143.0    29.7    2, 27.4   15.5   0.9   175.0
shift FF hold, deq_ready    +41.8   133.8    36.1    2, 39.3   17.1   0.5   175.0
==========================  ======  =======  ======  ========  =====  ====  =======

The dequeue outputs miss setup because of their hold buffers, not their clock
or wire. Every output path carries two or three hold buffers (1,290 in all on
the dequeue outputs), 133 ps of the 243 ps from the clock pin to the port at
SS, while the wire to the pin is under 2 ps. Without them the worst output
would have about +128 ps.

The hold buffers come from shift mode. There every tree carries scan_clk, and
the outputs' minimum delay of 0 counts from scan_clk's reference register,
which the core_clk tree holds since 15,188 of the 18,964 registers are on it.
The sw_clk tree ends about 42 ps earlier than the core_clk tree at SS and
about 30 ps earlier at FF:

=============================  ======  ======  ======  ======
mean clock arrival (ps)        SS      FF      shift   shift
                               func    func    SS      FF
=============================  ======  ======  ======  ======
core_clk domain                306.7   187.7   n/a     n/a
sw_clk domain                  264.1   157.1   n/a     n/a
sw_clk port registers (675)    263.9   157.2   263.1   156.4
deq_ready registers (16)       260.5   155.2   259.7   154.4
scan_clk domain (all trees)    n/a     n/a     297.9   181.3
scan_clk reference, late       n/a     n/a     324.4   196.4
=============================  ======  ======  ======  ======

An output register clocked at 148.3 ps at FF drives its pin in 45.7 ps
(clock-to-output 29.3, inverter, port buffer). In the router's timing the
reference captures at 196.4 ps, its late arrival, with 10 ps of uncertainty,
so the output needs about 10 ps more. The repair gives it two buffers with its hold margin of 10 ps, 27.4 ps
at FF, which are 77 to 133 ps at SS in func mode. In func mode itself the
output registers are clocked with the reference (263.9 against 264.1 ps
mean), so they need no hold buffer there.

The ``deq_ready`` registers capture the worst input path and drive the
``deq_ready`` outputs. Their inputs come through seven gates (178.6 ps at
SS) with under 5 ps of wire, so pin order and placement already hold them
together. Their only other paths are the scan chain into their scan inputs
(over 600 ps of setup slack) and the register paths into their data inputs
(+35.6 ps at least, at SS).

The port registers are a third of sw_clk's registers (675 of 2,131), so a
clock branch of their own would move the reference about 0.3 of its offset.
An earlier branch for the outputs would also widen the gap to the scan_clk
reference in shift mode and call for more hold buffers there. The fix
therefore starts from the gap between the trees (see run 15).

What was not run
----------------

The port report's ``signoff`` rows are the router's timer with sign-off's
constraints, which takes the reference as described above, so they are not
sign-off's own figures. Sign-off itself was not run again on this layout; its
figures are run 12's.
