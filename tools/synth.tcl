# Synthesis of one level, driven by tools/tools.mk
set design $::env(DESIGN_NAME)
set results $::env(SYNTH_DIR)
set_thread_count $::env(SYNTH_THREADS)

# Libraries, standard cells first for the units, macros last
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIB_FILES) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)

# Registers stay one for one with the RTL, so that the register check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
set rtl_options [list -top $design]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $module
}
foreach folder $::env(SYNTH_INCLUDE_DIRS) {
  lappend rtl_options -include $folder
}
foreach define $::env(SYNTH_DEFINES) {
  lappend rtl_options -define $define
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_FILES)
link_design $design

# Instantiated cells that no output reads, such as the revision cells' unused ties
foreach pattern $::env(SYNTH_DONT_TOUCH) {
  set_dont_touch [get_cells -hierarchical $pattern]
}

# Constraints
foreach sdc $::env(SYNTH_SDC_FILES) {
  read_sdc -read_dir $::env(SDC_HELPER_DIR) $sdc
}

# The stages guide the equivalence check and leave the netlist as it is.
synthesize -effort $::env(SYNTH_EFFORT) -stages $results/stages

# Results
write_netlist $results/synth.v
report_results
report_cell_usage > $results/cell_usage.rpt
report_checks -path_count 20 -group_path_count 20 -fields {fanout} > $results/synth_paths.rpt
report_wns > $results/synth_wns.rpt
report_tns >> $results/synth_wns.rpt

# Threshold mix, against the specification's limit of 32% SLVT
set total 0
set slvt 0
set usage [open $results/cell_usage.rpt r]
foreach line [split [read $usage] "\n"] {
  if {[regexp {^\s*(\d+)\s+[\d.]+\s+(\S+_ASAP7_75t_(R|L|SL))\s*$} $line -> count cell vt]} {
    incr total $count
    if {$vt eq "SL"} {
      incr slvt $count
    }
  }
}
close $usage
if {$total == 0} {
  error "no standard cells counted in $results/cell_usage.rpt"
}
set share [expr {100.0 * $slvt / $total}]
set summary [open $results/synth_summary.txt w]
puts $summary [format "standard cells %d, SLVT %d (%.1f%%)" $total $slvt $share]
close $summary
puts [format "threshold mix: %d standard cells, %d SLVT (%.1f%%)" $total $slvt $share]
if {$share > $::env(SLVT_MAX_PERCENT)} {
  error [format "SLVT share %.1f%% over %s%%" $share $::env(SLVT_MAX_PERCENT)]
}
