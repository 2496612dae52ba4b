# Flat timing of the top with each partition's own netlist and parasitics, one mode and corner
# The partitions are read as netlists, not as their timing views, so that paths that cross a
# partition's edge are timed through its cells and wires.
foreach lib $::env(FLAT_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(FLAT_PART_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(DESIGN_NAME)

# Top wires, then each partition's under its instance
read_spef $::env(FLAT_TOP_SPEF)
foreach inst $::env(PARTITION_INSTANCES) {
  read_spef -path $inst $::env(FLAT_PART_SPEF)
}

# The mode's constraints on the built trees
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set report [open $::env(FLAT_REPORT) w]
puts $report [format "%s %s setup %.1f ps hold %.1f ps" $::env(TIMING_MODE) $::env(FLAT_CORNER) \
  [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(FLAT_REPORT).setup
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(FLAT_REPORT).hold

# Clock latency at the partitions' port registers and the top's registers
if {[info exists ::env(FLAT_LATENCY_REPORT)]} {
  source [file join [file dirname [info script]] clock_latency.tcl]
}
