# the tree is evened out again with the sram clock pins on its leaves
repair_clock_tree -max_skew $::env(CLOCK_MAX_SKEW)

# the repairs also buffer nets against crosstalk, which no limit asks for, so that is turned off
set_signoff_parts -noise_cures 0
