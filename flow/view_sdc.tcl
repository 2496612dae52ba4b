# One mode's constraints as plain SDC, for the hand-off views
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(RESULTS_DIR)/final.odb
source $::env(SET_RC_TCL)
read_spef $::env(VIEW_SPEF)

# The port budgets are taken against the routed tree, so that each comes out with its reference pin.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

set written $::env(VIEW_SDC_FILE).written
write_sdc $written

# Header naming the source
set handle [open $written r]
set body [read $handle]
close $handle
set handle [open $::env(VIEW_SDC_FILE) w]
puts $handle "# $::env(DESIGN_NAME) in $::env(TIMING_MODE) mode, written on the final layout [file tail $::env(RESULTS_DIR)]\
  from flow/sdc/[file tail $::env(MODE_SDC)]"
puts -nonewline $handle $body
close $handle
file delete $written
