# Flat timing of the top with each partition's own netlist and parasitics, one mode and corner
# The partitions are read as netlists, not as their timing views, so that paths that cross a
# partition's edge are timed through its cells and wires.
foreach lib $::env(FLAT_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(FLAT_PART_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(DESIGN_NAME)
if {$::env(TIMING_HOOK) ne ""} {
  source $::env(TIMING_HOOK)
}

# Top wires, then each partition's under its instance
# FLAT_SKIP_SPEF leaves one instance's wires out, only to show that the checks below catch it.
read_spef $::env(FLAT_TOP_SPEF)
set skipped [expr {[info exists ::env(FLAT_SKIP_SPEF)] ? $::env(FLAT_SKIP_SPEF) : ""}]
foreach inst $::env(PARTITION_INSTANCES) {
  if {$inst ne $skipped} {
    read_spef -path $inst $::env(FLAT_PART_SPEF)
  }
}

# Drivers without parasitics
# Only a net without a wire can lack them, so each such driver must drive nothing and match a
# listed pattern, whose reason stands in the list.
set open_patterns {}
set list_file [open $::env(FLAT_OPEN_OUTPUTS)]
foreach line [split [read $list_file] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lappend open_patterns [lindex $line 0]
}
close $list_file
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set drivers {}
set missing {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line]} {
    continue
  }
  if {[regexp {^ (\S+)$} $line -> name]} {
    lappend drivers $name
    continue
  }
  if {[string trim $line] ne ""} {
    lappend missing "unread line of the annotation report: $line"
  }
}
set listed 0
foreach name $drivers {
  set loads 0
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {[llength $net]} {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  }
  set matched 0
  foreach pattern $open_patterns {
    if {[string match $pattern $name]} {
      set matched 1
      break
    }
  }
  if {$matched && $loads == 0} {
    incr listed
  } else {
    lappend missing "$name drives $loads loads without parasitics"
  }
}
set parasitics_report [open $::env(FLAT_REPORT).parasitics w]
puts $parasitics_report "drivers without parasitics: [llength $drivers], listed open outputs: $listed, faults: [llength $missing]"
foreach fault $missing {
  puts $parasitics_report "FAULT $fault"
}
close $parasitics_report

# The mode's constraints on the built trees, then each partition's own derates and held registers
set ::clock_tree_built 1
set timing_mode $::env(TIMING_MODE)
read_sdc $::env(MODE_SDC)
if {$timing_mode in $::env(PARTITION_MODES)} {
  foreach inst $::env(PARTITION_INSTANCES) {
    set partition_prefix $inst/
    source $::env(PARTITION_CELLS_SDC)
  }
}
set_propagated_clock [all_clocks]

# tdo changes on the falling edge of tck and keeps its budget before the rising one, so no tdo
# path can meet it. Its slack goes on a line of its own, and the worst setup is that of the rest.
set setup ""
set tdo_setup ""
foreach path_end [find_timing_paths -path_delay max -group_path_count 2 -endpoint_path_count 1 -sort_by_slack] {
  set slack [$path_end slack]
  if {[get_full_name [$path_end pin]] eq "tdo"} {
    if {$tdo_setup eq ""} {
      set tdo_setup $slack
    }
  } elseif {$setup eq "" || $slack < $setup} {
    set setup $slack
  }
}
set hold [sta::worst_slack_cmd min]
set report [open $::env(FLAT_REPORT) w]
puts $report [format "%s %s setup %.1f ps hold %.1f ps" $::env(TIMING_MODE) $::env(FLAT_CORNER) \
  [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
if {$tdo_setup ne ""} {
  puts $report [format "%s %s tdo setup %.1f ps" $::env(TIMING_MODE) $::env(FLAT_CORNER) [expr {$tdo_setup * 1e12}]]
}
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(FLAT_REPORT).setup
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(FLAT_REPORT).hold

# Worst path to every endpoint, for the comparison with each partition alone
report_checks -path_delay max -group_path_count 10000000 -endpoint_path_count 1 -format summary > $::env(FLAT_REPORT).setup_endpoints
report_checks -path_delay min -group_path_count 10000000 -endpoint_path_count 1 -format summary > $::env(FLAT_REPORT).hold_endpoints

# One path stage by stage, where asked for
if {[info exists ::env(TRACE_TO)]} {
  set trace_delay [expr {[info exists ::env(TRACE_DELAY)] ? $::env(TRACE_DELAY) : "max"}]
  report_checks -path_delay $trace_delay -from $::env(TRACE_FROM) -to $::env(TRACE_TO) -fields {slew cap input_pins fanout nets} \
    -digits 2 -format full_clock_expanded > $::env(TRACE_REPORT)
}

# Clock latency at the partitions' port registers and the top's registers
if {[info exists ::env(FLAT_LATENCY_REPORT)]} {
  source [file join [file dirname [info script]] clock_latency.tcl]
}

# Worst slacks of the test controls that this mode times as data
if {[info exists ::env(CONTROL_REPORT)]} {
  source [file join [file dirname [info script]] control_slacks.tcl]
}

if {[llength $missing]} {
  error "[llength $missing] drivers have no parasitics (first: [lindex $missing 0]), see $::env(FLAT_REPORT).parasitics"
}
