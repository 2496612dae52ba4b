# Detailed route on the global routes' guides
source $::env(FLOW_DIR)/corners.tcl
read_db $::env(RESULTS_DIR)/grt.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set_dont_use $::env(PLACE_DONT_USE)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {$::env(LINK_HOOK) ne ""} {
  source $::env(LINK_HOOK)
}
detailed_route -output_drc $::env(RESULTS_DIR)/route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

write_db $::env(RESULTS_DIR)/route.odb
write_def $::env(RESULTS_DIR)/route.def

# Timing on extracted wires
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(RESULTS_DIR)/route.spef
read_spef $::env(RESULTS_DIR)/route.spef
set stage_result route
source $::env(FLOW_DIR)/stage_report.tcl
