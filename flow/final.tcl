# Fillers, supplies and the checks of the routed layout
source $::env(FLOW_DIR)/corners.tcl
read_db $::env(RESULTS_DIR)/eco_test.odb

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Antennas
set antennas [check_antennas -report_file $::env(RESULTS_DIR)/final_antenna.rpt]
puts "antenna violations: $antennas"

write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog $::env(RESULTS_DIR)/final.v

# Timing on extracted wires
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(RESULTS_DIR)/final.spef
read_spef $::env(RESULTS_DIR)/final.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set stage_result final
source $::env(FLOW_DIR)/stage_report.tcl
