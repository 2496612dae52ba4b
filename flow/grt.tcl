# Global route, with setup and hold repaired on its wires
source $::env(FLOW_DIR)/corners.tcl
read_db $::env(RESULTS_DIR)/cts.odb
if {$::env(REPAIR_HOOK) ne ""} {
  source $::env(REPAIR_HOOK)
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set_dont_use $::env(PLACE_DONT_USE)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {$::env(LINK_HOOK) ne ""} {
  source $::env(LINK_HOOK)
}
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -verbose -congestion_report_file $::env(RESULTS_DIR)/grt_congestion.rpt

# Repair on the routes, then legal rows and the routes of the moved cells
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/grt_congestion.rpt

# Decaps go in once the tree and its repair have placed their cells, and before the
# detailed router, which then sees their rails.
source $::env(FLOW_DIR)/decaps.tcl
check_placement
global_connect

write_db $::env(RESULTS_DIR)/grt.odb
write_def $::env(RESULTS_DIR)/grt.def

estimate_parasitics -global_routing
set stage_result grt
source $::env(FLOW_DIR)/stage_report.tcl
