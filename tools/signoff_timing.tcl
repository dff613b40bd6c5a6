# the router times the inputs of a gate as switching together, which sign-off's timer does not:
# on the frozen layout that made a core_clk path through the tracker's and-chain about 120 ps
# slower at SS, and the model's least core_clk period 862.9 ps against 771.4 ps, so inputs are
# timed one by one
set_joint_inputs 0
