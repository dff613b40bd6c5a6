# the router's own repair on extracted wires: it repairs, routes and extracts again, and
# takes back a round that made timing worse
repair_routed_timing -rounds $::env(ROUTE_REPAIR_ROUNDS) -setup_margin $::env(SETUP_MARGIN) \
  -hold_margin $::env(HOLD_MARGIN) -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
