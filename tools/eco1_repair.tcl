# the router weighs the area of each upsizing against the slack it gains and, at its default,
# left the dequeue input path of the functional ECO unrepaired (RSZ-9933); cell area counts for
# little in an ECO of a few cells, so each 1% of the period may cost up to this share of area
set_opt_config -area_per_period $::env(ECO_AREA_PER_PERIOD)
