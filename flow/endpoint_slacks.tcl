# Worst path to every endpoint of the partition alone, one mode and corner, from the netlist and
# parasitics of its sign-off run, for the comparison with flat timing
foreach lib $::env(ALONE_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(ALONE_NETLIST)
link_design $::env(DESIGN_NAME)
if {$::env(TIMING_HOOK) ne ""} {
  source $::env(TIMING_HOOK)
}
read_spef $::env(ALONE_SPEF)

set ::clock_tree_built 1
set timing_mode $::env(TIMING_MODE)
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

report_checks -path_delay max -group_path_count 10000000 -endpoint_path_count 1 -format summary > $::env(ALONE_REPORT).setup_endpoints
report_checks -path_delay min -group_path_count 10000000 -endpoint_path_count 1 -format summary > $::env(ALONE_REPORT).hold_endpoints

# One path stage by stage, where asked for
if {[info exists ::env(TRACE_TO)]} {
  set trace_delay [expr {[info exists ::env(TRACE_DELAY)] ? $::env(TRACE_DELAY) : "max"}]
  report_checks -path_delay $trace_delay -from $::env(TRACE_FROM) -to $::env(TRACE_TO) -fields {slew cap input_pins fanout nets} \
    -digits 2 -format full_clock_expanded > $::env(TRACE_REPORT)
}

# Worst slacks of the test controls that this mode times as data
if {[info exists ::env(CONTROL_REPORT)]} {
  source [file join [file dirname [info script]] control_slacks.tcl]
}
