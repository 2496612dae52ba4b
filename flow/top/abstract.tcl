# Top abstract and the timing view of one corner, for the chip
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(RESULTS_DIR)/final.odb
source $::env(SET_RC_TCL)
read_spef $::env(VIEW_SPEF)

# The view carries the routed tree's latency, and the port budgets follow it.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

set corner $::env(VIEW_CORNER)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib

# Every layer from M1 to M9 carries the top's wires or straps, so the chip sees them all closed.
if {$corner eq [lindex $::env(VIEW_CORNERS) 0]} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
