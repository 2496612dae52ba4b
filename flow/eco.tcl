# Repair of the last timing misses on the routed layout, with extracted wires
source $::env(FLOW_DIR)/corners.tcl
read_db $::env(RESULTS_DIR)/route.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set_dont_use $::env(PLACE_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The repair rounds, each resizing or buffering, routing and extracting again
if {$::env(ECO_HOOK) ne ""} {
  source $::env(ECO_HOOK)
}

write_db $::env(RESULTS_DIR)/eco.odb
write_def $::env(RESULTS_DIR)/eco.def

# Timing on extracted wires
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(RESULTS_DIR)/eco.spef
read_spef $::env(RESULTS_DIR)/eco.spef
set stage_result eco
source $::env(FLOW_DIR)/stage_report.tcl
