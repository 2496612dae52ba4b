# Slack of named paths in one mode at the slow corner: on the synthesized netlist without wires,
# on the placed design with estimated wires and ideal clocks, and from the clock tree on with the
# tree's clocks, on estimated wires after the tree and on extracted ones once routed
set stage $::env(NAMED_PATHS_STAGE)
if {$stage in {floorplan place}} {
  source $::env(FLOW_DIR)/setup.tcl
  read_db $::env(RESULTS_DIR)/$stage.odb
  read_sdc $::env(MODE_SDC)
  source $::env(SET_RC_TCL)
  if {$stage eq "place"} {
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
    estimate_parasitics -placement
  }
} else {
  source $::env(FLOW_DIR)/corners.tcl
  read_db $::env(RESULTS_DIR)/$stage.odb
  if {$stage eq "cts"} {
    source $::env(SET_RC_TCL)
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
    estimate_parasitics -placement
  } else {
    read_spef $::env(RESULTS_DIR)/$stage.spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(MODE_SDC)
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(TIMING_HOOK)] && $::env(TIMING_HOOK) ne ""} {
  source $::env(TIMING_HOOK)
}

set report [open $::env(NAMED_PATHS_REPORT) w]
foreach {from to} $::env(NAMED_PATHS) {
  set paths [find_timing_paths -from [get_pins $from] -to [get_pins $to] -path_delay max]
  if {[llength $paths] == 0} {
    error "no path from $from to $to"
  }
  set path [lindex $paths 0]
  set arrival [get_property $path arrival]
  puts $report [format "%9.1f ps slack, %7.1f ps arrival  %s -> %s" [get_property $path slack] $arrival $from $to]
}
close $report

# Worst paths into and out of each region
if {[info exists ::env(NAMED_REGIONS)] && $::env(NAMED_REGIONS) ne ""} {
  set out [open $::env(NAMED_PATHS_REPORT).regions w]
  foreach {region patterns} $::env(NAMED_REGIONS) {
    set cells {}
    foreach pattern $patterns {
      lappend cells {*}[get_cells $pattern]
    }
    if {[llength $cells] == 0} {
      error "region $region matches no cell"
    }
    foreach {side option} {to -to from -from} {
      set paths [find_timing_paths $option $cells -path_delay max -sort_by_slack]
      if {[llength $paths] == 0} {
        error "no path $side region $region"
      }
      set path [lindex $paths 0]
      puts $out [format "%-14s %-4s %9.1f ps  %s -> %s" $region $side [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  close $out
}
foreach {from to} $::env(NAMED_PATHS) {
  report_checks -from [get_pins $from] -to [get_pins $to] -path_delay max -fields {input_pins fanout cap slew} -digits 1 \
    >> $::env(NAMED_PATHS_REPORT)
}

# Worst slack by kind of path
set macro_names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_names [$inst getName]
  }
}
set macros [get_cells $macro_names]
set macro_full_names [lmap cell $macros {get_full_name $cell}]
set flops [lmap cell [all_registers -cells] {
  if {[get_full_name $cell] in $macro_full_names} continue
  set cell
}]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
set groups [list \
  "register to register" [list -from $flops -to $flops] \
  "register to macro" [list -from $flops -to $macro_inputs] \
  "macro to register" [list -from $macros -to $flops] \
  "input to register or macro" [list -from [all_inputs]] \
  "to output" [list -to [all_outputs]]]
set out [open $::env(NAMED_PATHS_REPORT).groups w]
foreach {name options} $groups {
  set paths [find_timing_paths {*}$options -path_delay max -sort_by_slack]
  if {[llength $paths] == 0} {
    error "no path of kind $name"
  }
  set path [lindex $paths 0]
  puts $out [format "%-28s %9.1f ps  %s -> %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $out

# Worst path of the stage, with its wires apart from its gates
report_checks -path_delay max -fields {input_pins fanout cap slew} -digits 1 > $::env(NAMED_PATHS_REPORT).worst
