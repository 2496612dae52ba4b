# Routed timing of one sign-off mode at the slow and fast corners
source $::env(FLOW_DIR)/corners.tcl
read_db $::env(RESULTS_DIR)/final.odb
read_spef $::env(RESULTS_DIR)/final.spef

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
set stage_result final_$::env(TIMING_MODE)
source $::env(FLOW_DIR)/stage_report.tcl
