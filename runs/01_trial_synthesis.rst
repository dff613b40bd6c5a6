Run 01: trial synthesis of the write side
=========================================

The first synthesis of the whole design gave 96,543 cells and 18,840
registers, and missed core_clk by 761 ps at SS. Synthesis then relaxed every
clock and reported sw_clk 19 ps short as well, although the read side alone met
700 ps.

The worst paths ran through the burst tracker: the write pointer of a channel,
the sums of the word counts of up to three fragments, the reservation and the
line crossing were formed in one cycle from the decoder's register.

Fix: a plan stage (C2) was added in front of the tracker. It registers the
word counts and their sums of every fragment as one-hot amounts and reads the
state of the channels involved, so the loop in C3 only selects among
candidate positions. The results of the previous cycle replace the state read
in C2 where the channel was just updated.

===========================  ==================  ==================
figure                       before              after
===========================  ==================  ==================
write side cells             (in 96,543 total)   83,537
write side registers         (in 18,840 total)   14,202
core_clk slack (estimate)    -761 ps             +1 ps
===========================  ==================  ==================

The write latency grew by the plan stage to 8 core cycles from the input
register (9 from the PCS launch edge). The margin of 1 ps is an estimate
before placement, far from the 100 ps aimed at.
