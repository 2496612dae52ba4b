# Worst paths into and out of each region of the synthesized top, in synthesis's timer with
# the netlist's cells as they stand and ideal clocks; the partitions by a given slow view
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(SYNTH_DIR)/synth.v
link_design -as_written $::env(DESIGN_NAME)
foreach sdc $::env(SYNTH_SDC_FILES) {
  read_sdc -read_dir $::env(SDC_HELPER_DIR) $sdc
}

foreach {region patterns} $::env(SYNTH_REGIONS) {
  set cells {}
  foreach pattern $patterns {
    lappend cells {*}[get_cells $pattern]
  }
  if {[llength $cells] == 0} {
    error "region $region matches no cell"
  }
  puts "== $region ([llength $cells] cells), worst path to its cells"
  report_checks -to $cells -path_count 1
  puts "== $region, worst path from its cells"
  report_checks -from $cells -path_count 1
}
