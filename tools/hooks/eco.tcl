# Routed repair at the top: the router's own rounds of setup and hold repair on extracted
# wires, each routed and kept only where it gains
source $::env(REPAIR_HOOK)
repair_routed_timing -setup_margin 10 -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(EXTRACTION_RULES)] \
  -route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]
