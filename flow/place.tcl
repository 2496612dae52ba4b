# Global placement of a level, before and after the scan chains are stitched
source $::env(FLOW_DIR)/setup.tcl
set step $::env(PLACE_STEP)
if {$step eq "first"} {
  read_db $::env(RESULTS_DIR)/pdn.odb
} else {
  read_db $::env(RESULTS_DIR)/stitch.odb
}
read_sdc $::env(FLOW_SDC)
source $::env(SET_RC_TCL)
set_dont_use $::env(PLACE_DONT_USE)

# Clock wires run on M5, far below the platform's default clock resistance.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# The first placement gives the places that the scan chains are ordered by.
if {$step eq "first"} {
  global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)
  write_db $::env(RESULTS_DIR)/$::env(PLACE_RESULT).odb
  write_def $::env(RESULTS_DIR)/$::env(PLACE_RESULT).def
  exit
}

global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)
source $::env(FLOW_DIR)/spares.tcl

# Legal rows, so that keep-outs and the checks after this stage see the real places
detailed_placement
check_placement
global_connect
write_db $::env(RESULTS_DIR)/$::env(PLACE_RESULT).odb
write_def $::env(RESULTS_DIR)/$::env(PLACE_RESULT).def
write_verilog $::env(RESULTS_DIR)/$::env(PLACE_RESULT).v

# Placed timing at the slow corner, ideal clocks
estimate_parasitics -placement
source $::env(FLOW_DIR)/timing_report.tcl

# Congestion estimate
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -allow_congestion -verbose -congestion_report_file $::env(RESULTS_DIR)/congestion.rpt
