# Repair of the last timing misses on the routed layout, with extracted wires, under the
# constraints of one mode
source $::env(FLOW_DIR)/corners.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_FROM).odb
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set_dont_use $::env(PLACE_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {$::env(LINK_HOOK) ne ""} {
  source $::env(LINK_HOOK)
}

# The repair rounds, each resizing or buffering, routing and extracting again
if {$::env(ECO_HOOK) ne ""} {
  source $::env(ECO_HOOK)
}

write_db $::env(RESULTS_DIR)/$::env(ECO_RESULT).odb
write_def $::env(RESULTS_DIR)/$::env(ECO_RESULT).def

# Timing on extracted wires
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_RESULT).spef
read_spef $::env(RESULTS_DIR)/$::env(ECO_RESULT).spef
set stage_result $::env(ECO_RESULT)
source $::env(FLOW_DIR)/stage_report.tcl
