# Placed timing of one mode at the slow corner, ideal clocks
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(RESULTS_DIR)/place.odb
read_sdc $::env(MODE_SDC)
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

source $::env(FLOW_DIR)/timing_report.tcl
